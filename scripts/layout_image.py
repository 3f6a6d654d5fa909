# ============================================================================
# layout_image.py  placement picture of a DEF, coloured by unit
# ============================================================================

import re
import struct
import sys
import zlib

WIDTH = 800

# Instance name prefix and colour, first match wins
UNITS = [
    ("g_bank", (60, 60, 60)),
    ("g_row", (60, 60, 60)),
    ("u_presorter", (46, 134, 193)),
    ("u_merger", (203, 67, 53)),
    ("u_run_table", (142, 68, 173)),
    ("u_bank_sched", (142, 68, 173)),
    ("u_ingest", (39, 174, 96)),
    ("u_router", (30, 132, 73)),
    ("u_egress", (230, 126, 34)),
    ("u_seal_monitor", (241, 196, 15)),
    ("u_mbist", (127, 140, 141)),
    ("u_bist_seq", (127, 140, 141)),
    ("u_tap", (93, 109, 126)),
    ("u_ahb_regs", (22, 160, 133)),
    ("scan_", (0, 0, 0)),
]
OTHER = (170, 170, 170)
BACKGROUND = (255, 255, 255)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x) / units, int(y) / units, orient))
    die = tuple(value / units for value in die)
    return die, components


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", header))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    sizes = read_sizes(sys.argv[3:])
    die, components = read_def(def_file)
    scale = WIDTH / (die[2] - die[0])
    height = max(1, int(round((die[3] - die[1]) * scale)))
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    # Macros first, so that cells in their channels stay visible
    ordered = sorted(components, key=lambda item: sizes.get(item[1], (0, 0))[0] < 5.0)
    for name, master, x, y, orient in ordered:
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        colour = colour_of(name)
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - max(1, int((y + tall - die[1]) * scale))
        bottom = height - int((y - die[1]) * scale)
        for row in range(max(0, top), min(height, bottom)):
            start = (row * WIDTH + max(0, left)) * 3
            stop = (row * WIDTH + min(WIDTH, right)) * 3
            pixels[start:stop] = bytes(colour) * ((stop - start) // 3)

    write_png(png_file, WIDTH, height, pixels)
    print(f"{png_file}: {WIDTH} x {height} pixels, {len(components)} placed instances")


if __name__ == "__main__":
    main()
