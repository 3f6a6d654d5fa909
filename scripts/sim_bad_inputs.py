#!/usr/bin/env python3
# ============================================================================
# sim_bad_inputs.py  faulty copies of a netlist or RTL file
# ============================================================================

# Each simulation check must be seen to fail. These faults are made in copies
# under build/sim, never in the sources.

import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+\s|\w+)\s*\(")


def flop_blocks(lines):
    """Line spans of the scan flop instances, in file order."""
    blocks = []
    index = 0
    while index < len(lines):
        if SCAN_FLOP.match(lines[index]):
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            blocks.append((index, end))
            index = end + 1
        else:
            index += 1
    return blocks


def pin_net(lines, block, pin):
    for number in range(block[0], block[1] + 1):
        match = re.search(r"\." + pin + r"\(([^()]*)\)", lines[number])
        if match:
            return number, match
    sys.exit(f"sim_bad_inputs: no pin {pin} in instance at line {block[0] + 1}")


# Two scan flops far apart in the file swap their SI nets
def swap_scan_inputs(lines):
    blocks = flop_blocks(lines)
    if len(blocks) < 2000:
        sys.exit("sim_bad_inputs: fewer than 2000 scan flops")
    first = pin_net(lines, blocks[100], "SI")
    second = pin_net(lines, blocks[1900], "SI")
    net_first = first[1].group(1)
    net_second = second[1].group(1)
    lines[first[0]] = lines[first[0]].replace(first[1].group(0), f".SI({net_second})")
    lines[second[0]] = lines[second[0]].replace(second[1].group(0), f".SI({net_first})")
    return f"SI of scan flops at lines {blocks[100][0] + 1} and {blocks[1900][0] + 1} swapped " \
           f"({net_first.strip()} and {net_second.strip()})"


# One scan flop loses its scan enable, so it captures D during shift
def scan_enable_low(lines):
    blocks = flop_blocks(lines)
    number, match = pin_net(lines, blocks[500], "SE")
    lines[number] = lines[number].replace(match.group(0), ".SE(1'b0)")
    return f"SE of the scan flop at line {blocks[500][0] + 1} tied low"


# The stream FIFO pointers of the egress lose their reset
def remove_egress_reset(lines):
    for number in range(len(lines) - 1):
        if "if (!stream_rst_n[s])" in lines[number] and "write_position_q[s] <=" in lines[number + 1]:
            lines[number] = lines[number].replace("if (!stream_rst_n[s])", "if (1'b0)")
            return f"reset of the stream FIFO pointers removed at line {number + 1}"
    sys.exit("sim_bad_inputs: stream FIFO reset not found")


# The egress link register of the top netlist takes a floating data input
def float_link_register(lines):
    for number, line in enumerate(lines):
        if re.match(r"^\s*\w+\s+\\u_egress\.link_up_q\S*\s*\(", line):
            end = number
            while not lines[end].rstrip().endswith(");"):
                end += 1
            data_line, match = pin_net(lines, (number, end), "D")
            lines[data_line] = lines[data_line].replace(match.group(0), ".D(1'bz)")
            return f"data input of the egress link register at line {number + 1} left floating"
    sys.exit("sim_bad_inputs: egress link register not found")


FAULTS = {
    "si-swap": swap_scan_inputs,
    "se-low": scan_enable_low,
    "egress-reset": remove_egress_reset,
    "link-float": float_link_register,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: sim_bad_inputs.py {'|'.join(FAULTS)} INPUT OUTPUT")
    lines = open(sys.argv[2]).read().split("\n")
    note = FAULTS[sys.argv[1]](lines)
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines))
    print(f"bad input {sys.argv[3]}: {note}")


if __name__ == "__main__":
    main()
