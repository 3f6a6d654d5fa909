# ============================================================================
# place.tcl  repair at the slow corner and detailed placement of the top
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# Repair also sees the nets that the sign-off modes hold, scan_en above all
set ::repair_all_modes 1

read_liberty $::env(SLICE_LIB_SS)
open_stage $build_dir/global.odb $::env(TOP_SDC) SS

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Timing repair keeps the AHB registers on hclk alone, as in placement, and
# the shift paths at their own period
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_worst_slack -max
report_tns

# The slices fill most of the core, so no utilization cap is given
repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The partial blockages of the floorplan steer global placement only. The
# legaliser takes the rows under them as blocked (DPL-0004 on their taps and
# end caps), so they are removed first.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/place_$net.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing $build_dir/place_timing.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $build_dir/place.odb
