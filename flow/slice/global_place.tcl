# ============================================================================
# global_place.tcl  timing-driven global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(SLICE_BUILD)
open_stage $build_dir/pdn.odb $::env(SLICE_SDC) SS

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Port buffers first, so that placement sees the cells next to the pins
buffer_ports -inputs -outputs

global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing $build_dir/global_timing.rpt

save_stage $build_dir/global.odb
