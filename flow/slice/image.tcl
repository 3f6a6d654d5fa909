# ============================================================================
# image.tcl  picture of the placed slice
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(SLICE_BUILD)
read_db $build_dir/place.odb

# Cells and banks only: the grid would hide them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 800 {*}$options [file normalize $build_dir/ses_slice.png]
