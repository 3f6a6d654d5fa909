# ============================================================================
# touchup.tcl  top: detailed routing again on the repair round's database
# ============================================================================

# The repair round (eco.tcl) routes again only the nets whose pins changed,
# and every net between slices: on the top of this pass about 9,000 nets.
# Its eight passes ended with 13,717 violations, the last two passes within
# 24 of each other, most of them shorts and end-of-line spacing between
# signal nets on M2 to M5 in the east strip, where the egress unit takes
# the eight slices' streams and where the round's repair put most of its
# cells. The routing stage, from no wires on the same guides, had ended
# with 9. This stage therefore takes every signal net's wires off the
# round's database, keeps the guides (the routing stage's, and the round's
# new ones for the nets it changed), routes the whole top again and fills
# the rows. A round that ends with no violation is kept as it is.

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# A round that routed clean leaves nothing to do: its database is kept
set eco_markers 0
set report [open $build_dir/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr eco_markers
  }
}
close $report
if {$eco_markers == 0} {
  puts "touchup: the repair round left no violation, its wires are kept"
  file copy -force $build_dir/eco_unfilled.odb $build_dir/touchup_unfilled.odb
  file copy -force $build_dir/eco_drc.rpt $build_dir/touchup_drc.rpt
  file copy -force $build_dir/eco.odb $build_dir/touchup.odb.tmp
  file rename -force $build_dir/touchup.odb.tmp $build_dir/touchup.odb
  exit
}
puts "touchup: the repair round left $eco_markers violations"

read_kit_liberty SS
read_liberty $::env(SLICE_LIB_SS)
read_db $build_dir/eco_unfilled.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "touchup: $destroyed nets lost their wires"

set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 8}]
detailed_route \
  -output_drc $build_dir/touchup_drc.rpt \
  -droute_end_iter $passes \
  -verbose 1

save_stage $build_dir/touchup_unfilled.odb

filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage $build_dir/touchup.odb
