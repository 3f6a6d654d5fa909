# ============================================================================
# mend_route.tcl  the touchup stage's routing markers routed again
# ============================================================================

# The touchup stage routes the whole top again and may end with markers.
# On the build of b3a076c it ended with 41 (runs/closure_pass.rst, section
# 15): 25 of them were wires of net4643 and net4638, from wire buffers in the
# channel between the slice rows down to the south strip, run on M6 in the
# 4.32 um gap east of slice (0,2), against that slice's M6 obstruction.
# This stage takes the wires off every net that a marker names, blocks M6
# in the gaps beside the slice rows as M3 and M5 already are
# (route_gaps.tcl), routes those nets again, globally and in detail, and
# takes the M6 blockages off. The slices' pins lie on M4, which stays open.
# It changes no cell and no connection. It is not a stage of the build:
# run on the touchup database of b3a076c (4 threads, 46 min) it ended at 28
# markers, 2 of them shorts between net2953 and net4638, so the final stage
# reads the touchup database as before. Run it by hand with
# TOP_BUILD=build/ses_top openroad -exit flow/top/mend_route.tcl; it writes
# build/ses_top/mend_route.odb and mend_route_drc.rpt.

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

set_thread_count $route_threads
read_db $build_dir/touchup.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Nets that the touchup stage's markers name
set nets [dict create]
set report [open $build_dir/touchup_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*srcs:*" $line]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
}
close $report
set mended {}
foreach name [dict keys $nets] {
  # Names come as the report writes them, with escaped brackets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "mend_route: net $name of a marker is not found"
  }
  if {[$net isSpecial]} {
    continue
  }
  lappend mended $net
}
puts "mend_route: [llength $mended] nets named by the touchup stage's markers"
if {[llength $mended] == 0} {
  save_stage $build_dir/mend_route.odb
  exit
}

# M6 blocked in the gaps beside the slice rows, for this stage only
set columns [dict create]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ses_slice"} {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    dict set rows [$box yMin] [$box yMax]
  }
}
set edges [lsort -integer [dict keys $columns]]
set m6 [$tech findLayer M6]
set blockages {}
for {set i 1} {$i < [llength $edges]} {incr i} {
  set x0 [dict get $columns [lindex $edges [expr {$i - 1}]]]
  set x1 [lindex $edges $i]
  dict for {y0 y1} $rows {
    lappend blockages [odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1]
  }
}
puts "mend_route: M6 blocked in [llength $blockages] gaps"

# Each net is taken off a load and put back, so that the incremental global
# route gives it new guides round the blockages; then its wires come off
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
foreach net $mended {
  # The nets between slices are held as they are; the hold is lifted for
  # the reconnection alone
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  $net setDoNotTouch $held
}
global_route -end_incremental
foreach net $mended {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "mend_route: [$net getName] routed again"
}

set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 8}]
detailed_route \
  -output_drc $build_dir/mend_route_drc.rpt \
  -droute_end_iter $passes \
  -verbose 1

foreach obstruction $blockages {
  odb::dbObstruction_destroy $obstruction
}
puts "mend_route: M6 blockages taken off"

save_stage $build_dir/mend_route.odb
