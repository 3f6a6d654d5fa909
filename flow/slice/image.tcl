# ============================================================================
# image.tcl  placed slice as DEF for the layout picture
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(SLICE_BUILD)
read_db $build_dir/place.odb
write_def $build_dir/place.def
