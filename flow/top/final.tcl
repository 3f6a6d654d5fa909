# ============================================================================
# final.tcl  top final database, netlist and DEF
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)
set final_source touchup
source [file join [file dirname [info script]] .. final.tcl]
