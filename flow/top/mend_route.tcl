# ============================================================================
# mend_route.tcl  the touchup stage's routing markers routed again
# ============================================================================

# The touchup stage routes the whole top again and may end with markers.
# This script takes the wires off every net that a marker names, routes
# those nets again, globally and in detail, and can put delay cells in
# front of named data pins in the same session. It changes no other cell
# and no other connection. It is not a stage of the build; two trials:
#
# - On the touchup database of b3a076c (runs/closure_pass.rst, section 15;
#   4 threads, 46 min), with M6 blocked in the gaps beside the slice rows as
#   M3 and M5 already are (route_gaps.tcl): 28 markers, 2 of them shorts
#   between net2953 and net4638. The slices' pins on M4 are reached through
#   via pads on M5 and M6 inside the gaps, which the M6 blockage shorted.
# - On the released database of 7922875 (the touchup database with the gap
#   blockages taken off, as the final stage reads it; section 16; 8
#   threads, 28 min), with the markers against a slice's obstruction alone
#   (net4572, net421), no M6 blockage, and a delay cell in front of
#   u_egress.link_credit_q_reg/D: the router stopped once at a pin with no
#   access point (DRT-1231, the scan enable net2981), routed the whole top
#   again from its first pass, and ended at 9 markers, 7 of them shorts
#   between net2734 and net4572 on M7 above the gap east of slice (0,2),
#   against 8 on the final database without it.
#
# Run by hand: TOP_BUILD=build/ses_top openroad -exit flow/top/mend_route.tcl
# (the first trial), or with MEND_SOURCE=released MEND_SLICE_MARKERS=1
# MEND_BLOCK_M6=0 MEND_DELAY_PINS=PIN:CELL (the second). It writes
# mend_route.odb and mend_route_drc.rpt in TOP_BUILD.

source [file join [file dirname [info script]] .. common.tcl]

set build_dir $::env(TOP_BUILD)
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
# The database that it routes again (touchup, or released: the touchup
# database with the gap blockages taken off, as the final stage reads it),
# whether only the markers against a slice's obstruction count, and whether
# M6 is blocked in the gaps meanwhile
set source_stage  [expr {[info exists ::env(MEND_SOURCE)] ? $::env(MEND_SOURCE) : "touchup"}]
set slice_markers [expr {[info exists ::env(MEND_SLICE_MARKERS)] ? $::env(MEND_SLICE_MARKERS) : 0}]
set block_m6      [expr {[info exists ::env(MEND_BLOCK_M6)] ? $::env(MEND_BLOCK_M6) : 1}]
# Delay cells in front of named data pins, as PIN:CELL, for hold misses that
# sign-off finds after the touchup stage
set delay_pins    [expr {[info exists ::env(MEND_DELAY_PINS)] ? $::env(MEND_DELAY_PINS) : ""}]

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

set_thread_count $route_threads
read_db $build_dir/$source_stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Nets that the touchup stage's markers name
set nets [dict create]
set report [open $build_dir/touchup_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*srcs:*" $line] && (!$slice_markers || [string match "*inst:*u_slice*" $line])} {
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
if {[llength $mended] == 0 && $delay_pins eq ""} {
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
for {set i 1} {$block_m6 && $i < [llength $edges]} {incr i} {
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

# Each delay cell stands at its pin's cell, drives that pin alone, and is
# the only cell that legalisation moves; its two nets are routed again
if {$delay_pins ne ""} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set index 0
  foreach entry $delay_pins {
    lassign [split $entry :] pin_name cell
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "mend_route: no cell for the pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set master [[ord::get_db] findMaster $cell]
    if {$iterm eq "NULL" || $master eq "NULL"} {
      error "mend_route: no pin $pin_name or no cell $cell"
    }
    set net [$iterm getNet]
    set delay [odb::dbInst_create $block $master mend_hold_$index]
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set output [odb::dbNet_create $block mend_hold_${index}_net]
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $output
    $iterm connect $output
    lappend mended $net $output
    puts "mend_route: $cell in front of $pin_name"
    incr index
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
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

# A pin with no access point (DRT-1231) on a net that was not touched
# costs that net its wires too, and the router starts again, at most three
# times (as in the repair round, flow/eco.tcl)
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 8}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build_dir/mend_route_drc.rpt \
      -droute_end_iter $passes \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 4 || [llength $pins] == 0} {
    error "mend_route: detailed routing failed: $message"
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$split - 1}]]] \
                findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "mend_route: $pin had no access point, [$net getName] loses its wires (attempt $attempt)"
  }
  global_route -start_incremental
  global_route -end_incremental
}

foreach obstruction $blockages {
  odb::dbObstruction_destroy $obstruction
}
puts "mend_route: M6 blockages taken off"

if {$delay_pins ne ""} {
  filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L}
  global_connect
  check_placement -verbose
}

save_stage $build_dir/mend_route.odb
