# ============================================================================
# pdn.tcl  top power grid, M7 straps to an M8 and M9 mesh
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)

set_thread_count 8
read_kit_liberty SS
read_liberty $::env(SLICE_LIB_SS)
read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The strips and channels have the slice's own grid: M1 and M2 rails, M5
# straps every 2.7 um and M6 straps every 5.4 um, which stop at the slices.
# With rails alone, taken to M7 by via stacks, the east strip's drop was
# 2.53% of VDD (runs/top_fourth_pass.rst). M7 straps run north over every
# slice, and the M8 and M9 mesh above them is fed from the bumps. The kit's
# V6 spacing is wider than pdngen's default via arrays (V6.S.1, 53,980
# markers), so the M6 to M7 arrays are spread. M8 and M9 carry only the
# supply, and M9 reads 0.4 ohm a square: with straps of 1.6 um on the 25 um
# pitch, the drop was 2.21% of VDD at the east strip against the top's 1.8%
# (runs/outline_pass.rst). The kit's widest M8 and M9 wire is 2.0 um. The
# sign-off drop check feeds each slice's current at the middle of its M6
# pin straps, so the drop lies on the M6, V6 and M7 path to the mesh: with
# M7 every 10.8 um and M8 and M9 every 12.5 um the drop was 3.34% of VDD and
# 2.57% of VSS, and the grid study (scripts/grid_study.sh,
# runs/closure_pass.rst, section 8) gave 1.64% and 1.52% with M7 every
# 5.4 um, which doubles the V6 crossings with the slices' M6 straps, and M8
# and M9 every 6.25 um. M7 is the top's only signal layer over the slices,
# and its straps now take about a third of its tracks there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.768 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# A slice brings its supply up on M6 straps, which the M7 straps cross. The
# via arrays are spread, because the kit's V6 spacing is wider than the
# default array.
# The grid's halo round a slice is 0.27 um at its north and south edges,
# half the rows' 0.54 um. With 0.54 the M5 straps of the channel between the
# slice rows ended on the centre line of the channel's outer VSS rails
# (y = 164.70 and 175.50 um), which then took M2 to M5 via stacks only at the
# 27 straps between the slices, against 239 on every other rail; in the
# sign-off run on the final database of 546a0f9 (runs/closure_pass.rst,
# section 12) VSS dropped 4.60% on the lower one, and 1.52% or less
# elsewhere. With 0.27 the straps pass both rails, which then take 239 via
# stacks each, like the other rails (counted on the grid stage's database
# of this change).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ses_slice \
  -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are open"
}

save_stage $build_dir/pdn.odb
