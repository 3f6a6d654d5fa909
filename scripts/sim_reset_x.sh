#!/usr/bin/env bash
# ============================================================================
# sim_reset_x.sh  four-state reset run of the RTL top in Icarus
# ============================================================================

# sim_reset_x.sh NAME OUT_DIR [REPLACEMENT_FILES...]
# A replacement file stands in for the RTL file of the same name. With
# RESET_X_NETLISTS="TOP SLICE" the run takes those netlists instead of the RTL.

set -o pipefail
name=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)

verdict() {
  echo "$name $1 ($(( $(date +%s) - start )) s)"
  [ "$1" != "FAIL" ] || exit 1
  exit 0
}

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

if [ -n "${RESET_X_NETLISTS:-}" ]; then
  read -r top_netlist slice_netlist <<< "$RESET_X_NETLISTS"
  for netlist in "$top_netlist" "$slice_netlist"; do
    [ -f "$netlist" ] || { echo "no netlist $netlist"; verdict FAIL; }
  done
  python3 "$root/scripts/sim_cells.py" "$root/tb/gate/asap7_seq_cells.v" "$out/cells.v" || verdict FAIL
  python3 "$root/scripts/sim_netlist_names.py" "$slice_netlist" "$out/slice.v" || verdict FAIL
  python3 "$root/scripts/sim_netlist_names.py" "$top_netlist" "$out/top.v" || verdict FAIL
  echo "netlists $top_netlist and $slice_netlist"
  iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "$out/cells.v" "$out/slice.v" "$out/top.v" \
    "$root/tb/gate/fakeram_256x64.v" "$root/tb/gate/reset_x_tb.sv" > "$out/icarus.log" 2>&1 \
    || { tail -20 "$out/icarus.log"; verdict FAIL; }
  vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1
  grep -v "finish called" "$out/run.log"
  grep -q "^RESET X PASS" "$out/run.log" || verdict FAIL
  verdict PASS
fi

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

files=""
for file in $(python3 -c "import json;print(' '.join(json.load(open('$root/designs/ses_top.json'))['files']))"); do
  chosen="$root/$file"
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      chosen=$(realpath "$replacement")
      echo "replaced $file by $replacement"
    fi
  done
  [ -f "$chosen" ] || { echo "no RTL file $chosen"; verdict FAIL; }
  files="$files $chosen"
done

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Icarus is tried on the RTL first. It refuses it today, so the run goes on
# with the RTL as elaborated by Yosys.
if iverilog -g2012 -o "$out/rtl.vvp" -s ses_top $files "$root/tb/gate/fakeram_256x64.v" \
     > "$out/icarus_rtl.log" 2>&1; then
  design="$files"
  echo "Icarus reads the RTL directly"
else
  echo "Icarus cannot read the RTL:"
  grep -v "^$" "$out/icarus_rtl.log" | head -5 | sed 's/^/  /'
  SIM_TOP=ses_top SIM_FILES="$files" SIM_OUT="$out/ses_top_elaborated.v" \
    yosys -q -l "$out/elaborate.log" -c "$root/scripts/sim_elaborate.tcl" > /dev/null 2>&1 \
    || { tail -20 "$out/elaborate.log"; verdict FAIL; }
  design="$out/ses_top_elaborated.v"
  echo "using the RTL elaborated by Yosys"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb $design "$root/tb/gate/fakeram_256x64.v" \
  "$root/tb/gate/reset_x_tb.sv" > "$out/icarus.log" 2>&1 || { tail -20 "$out/icarus.log"; verdict FAIL; }
vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1
grep -v "finish called" "$out/run.log"
grep -q "^RESET X PASS" "$out/run.log" || verdict FAIL
verdict PASS
