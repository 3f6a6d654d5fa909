# ============================================================================
# abstract.tcl  slice LEF and one Liberty view per corner
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(SLICE_BUILD)
set corner    $::env(SLICE_CORNER)

# The SDC leaves out set_driving_cell for the views, because the clock
# port's driver would otherwise be counted into every arc
set abstract_views 1
open_stage $build_dir/place.odb $::env(SLICE_SDC) $corner

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# Until the tree is built the clock is ideal, and the view carries no
# source latency
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ses_slice_$corner -cell_name ses_slice \
  $build_dir/views/ses_slice_$corner.lib

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/ses_slice.lef
}
