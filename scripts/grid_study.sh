#!/usr/bin/env bash
# ============================================================================
# grid_study.sh  static drop of top grid variants, slices' current alone
# ============================================================================
#
# Usage: scripts/grid_study.sh OUT_DIR
# Builds each variant below from flow/top/pdn.tcl (base: as it stands;
# wide: the grid before the study; m7, m8, m8m9: the wide grid with only
# those layers at the narrow pitch) on build/ses_top/floorplan.odb,
# writes its bumps with scripts/bump_sources.tcl and reports its drop on VDD
# and VSS with scripts/grid_whatif.tcl. A variant is a list of sed edits of
# the strap commands. Needs the top's floorplan stage and the slice's views.

set -euo pipefail

out=${1:?usage: $0 OUT_DIR}
mkdir -p "$out"
repo=$(cd "$(dirname "$0")/.." && pwd)
cpus=${GRID_STUDY_CPUS:-8-11}
slice_mw=${GRID_STUDY_SLICE_MW:-55.2}

# The strap lines of flow/top/pdn.tcl as they stand (M7 every 5.4 um, M8 and
# M9 every 6.25 um) and as they stood before the study (10.8 and 12.5 um)
m7='-layer M7 -width 0.544 -spacing 0.768 -pitch 5.4  -offset 1.0'
m8='-layer M8 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 3.0'
m9='-layer M9 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 3.0'
m7_wide='-layer M7 -width 0.544 -spacing 0.768 -pitch 10.8 -offset 1.0'
m8_wide='-layer M8 -width 2.0   -spacing 1.6   -pitch 12.5 -offset 6.0'
m9_wide='-layer M9 -width 2.0   -spacing 1.6   -pitch 12.5 -offset 6.0'

declare -A variants=(
  [base]=""
  [wide]="s/$m7/$m7_wide/;s/$m8/$m8_wide/;s/$m9/$m9_wide/"
  [m7]="s/$m8/$m8_wide/;s/$m9/$m9_wide/"
  [m8]="s/$m7/$m7_wide/;s/$m9/$m9_wide/"
  [m8m9]="s/$m7/$m7_wide/"
)

for name in wide m7 m8 m8m9 base; do
  script="$out/pdn_$name.tcl"
  sed -e "${variants[$name]}" \
      -e "s|\[file join \[file dirname \[info script\]\] .. common.tcl\]|$repo/flow/common.tcl|" \
      -e "s|\$build_dir/floorplan.odb|$repo/build/ses_top/floorplan.odb|" \
      -e "s|\$build_dir/pdn.odb|$out/$name.odb|" \
      -e "s|\$build_dir/pdn_\$net.rpt|$out/${name}_\$net.rpt|" \
      "$repo/flow/top/pdn.tcl" > "$script"
  if [ -n "${variants[$name]}" ] && \
     [ "$(grep add_pdn_stripe "$script")" = "$(grep add_pdn_stripe "$repo/flow/top/pdn.tcl")" ]; then
    echo "$name: the edits changed nothing in flow/top/pdn.tcl" >&2
    exit 1
  fi
  (cd "$repo" && TOP_BUILD=build/ses_top SLICE_LIB_SS=build/ses_slice/views/ses_slice_SS.lib \
    taskset -c "$cpus" openroad -no_init -no_splash -exit "$script" > "$out/pdn_$name.log" 2>&1) \
    || { tail -5 "$out/pdn_$name.log"; exit 1; }
  (cd "$repo" && BUMP_DB="$out/$name.odb" BUMP_TOML="$out/bumps_$name.toml" \
    openroad -no_init -no_splash -exit scripts/bump_sources.tcl > "$out/bumps_$name.log" 2>&1) \
    || { tail -5 "$out/bumps_$name.log"; exit 1; }
  for net in VDD VSS; do
    (cd "$repo" && WHATIF_DB="$out/$name.odb" WHATIF_BUMPS="$out/bumps_$name.toml" WHATIF_NET=$net \
      WHATIF_SLICE_MW=$slice_mw taskset -c "$cpus" openroad -no_init -no_splash -exit scripts/grid_whatif.tcl \
      > "$out/drop_${name}_$net.log" 2>&1) || { tail -5 "$out/drop_${name}_$net.log"; exit 1; }
    drop=$(sed -n 's/^Percentage drop *: *//p' "$out/drop_${name}_$net.log")
    if [ -z "$drop" ]; then
      echo "$name $net: no drop in $out/drop_${name}_$net.log" >&2
      exit 1
    fi
    echo "$name $net $drop"
  done
done
