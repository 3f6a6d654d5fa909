# ============================================================================
# eco.tcl  repair round on a level's routed database
# ============================================================================

# Sourced by each level's eco stage, which sets build_dir, opens its routed
# database before fill with its corners, and may set:
#   eco_input        the database opened, without .odb (route_unfilled)
#   eco_output       the stage's name, which its databases (NAME_unfilled.odb,
#                    NAME.odb) and reports take (eco)
#   eco_setup_margin setup margin of the repair, in ps (25)
#   eco_reroute      all: every signal net is routed again on its guides;
#                    changed: only the nets whose pins changed or are new
#   eco_max_wire     longest unbuffered wire for repair_design, 0 for none
#   eco_hold_margin  hold margin of the repair, in ps
#   eco_hold_setup_margin  setup slack that hold repair keeps, in ps (25)
#   eco_mend_hold    {hold_margin cells}: one delay cell for each endpoint
#                    below hold_margin, ahead of the repairs (none)
# and may define three procedures: eco_edits_before_routing, which edits the
# netlist after the wires' signatures are taken and before the incremental
# global route starts, eco_edits, which runs once it has started and before
# repair, and eco_after_hold, which runs after hold repair.
#
# One round of repair on extracted parasitics: slew and capacitance, setup
# with scan_en and test_mode held low, a later clock for registers that still
# miss, hold in every mode. The changed nets get new guides, and the design
# is routed again on them.

if {![info exists eco_reroute]} {
  set eco_reroute all
}
if {![info exists eco_max_wire]} {
  set eco_max_wire 0
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 5
}
if {![info exists eco_input]} {
  set eco_input route_unfilled
}
if {![info exists eco_output]} {
  set eco_output eco
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 25
}
if {![info exists eco_hold_setup_margin]} {
  set eco_hold_setup_margin 25
}
if {$eco_reroute ni {all changed}} {
  error "eco_reroute is $eco_reroute, not all or changed"
}
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 8}]
set block [ord::get_db_block]

proc thread_count {} {
  expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}
}
set_thread_count [thread_count]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# Extraction reorders every wire in place and drops the router's patches
# (97,393 on this slice), and the router then takes the stripped wires of
# the untouched nets as they stand. Each database is therefore extracted in
# a session of its own, from its saved file.
proc read_routed_parasitics {database spef} {
  set script [open $spef.tcl w]
  puts $script "source [file join $::repo_dir flow common.tcl]"
  puts $script "set_thread_count [thread_count]"
  puts $script "read_kit_liberty SS"
  puts $script "read_db $database"
  puts $script "extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]"
  puts $script "write_spef $spef"
  close $script
  exec openroad -no_init -no_splash -exit $spef.tcl >& $spef.log
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc report_eco_state {label report} {
  puts "== $label"
  report_corner_timing $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
  set count 0
  set file [open $report.electrical]
  while {[gets $file line] >= 0} {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $file
  puts "$label: $count electrical violations"
}

read_routed_parasitics $build_dir/$eco_input.odb $build_dir/${eco_output}_before.spef
report_eco_state "before repair" $build_dir/${eco_output}_before.rpt

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------

# A net's pins with their cell, master and place; a net whose signature
# changes has wires that no longer fit
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A level may edit the netlist before the incremental global route starts,
# in a procedure eco_edits_before_routing. Removing a buffer while it runs
# merges the routes of the buffer's two nets, and on a detail-routed
# database, whose routes end at the pins' access points and not at the
# buffer's pin positions, the merge stops with GRT-0703.
if {[info procs eco_edits_before_routing] ne ""} {
  eco_edits_before_routing
}

global_route -start_incremental

# A level may edit the database before repair, in a procedure eco_edits
if {[info procs eco_edits] ne ""} {
  eco_edits
}

# With eco_mend_hold set to {hold_margin cells}, each endpoint below that
# hold margin first gets one delay cell on its fastest path, where setup
# keeps eco_hold_setup_margin (flow/mend_hold.tcl). It runs ahead of the
# repairs, while the extracted parasitics still fit the netlist.
if {[info exists eco_mend_hold]} {
  source [file join $::repo_dir flow mend_hold.tcl]
  lassign $eco_mend_hold mend_margin mend_cells
  mend_hold $mend_margin $eco_hold_setup_margin $mend_cells $build_dir/${eco_output}_before.spef
}

# As in the earlier stages, the slew limit stands 20% below sign-off's, since
# the round routes every net again: without the margin, a net of the fifth
# run came out at 360 ps after the round
if {$eco_max_wire > 0} {
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $eco_max_wire
} else {
  repair_design -slew_margin 20 -cap_margin 20
}

# Setup is repaired to eco_setup_margin above zero, 25 ps unless the level
# sets it. The feedthroughs of the fifth run
# met their bound at global route and missed it by 2.9 ps after this round.
# The port budgets count from a register at the mean clock arrival, which
# sign-off chose 26 ps later than the flow's view in the seventh run, so
# input paths that met in the flow missed by up to 22.7 ps at sign-off.
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

# A register that still misses setup after repair, and whose outputs and
# hold have room to spare, is clocked later: two buffers in series stand
# between its clock net and its clock pin, about 80 ps at SS. The stream
# credit registers, which missed by 37.5 ps, gained setup so but lost 33.7 ps
# of hold at SS against their input's zero minimum delay, so a register needs
# 100 ps of hold slack first.
proc delay_missed_captures {buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set delayed 0
  foreach register [all_registers -edge_triggered] {
    set data [get_pins -of_objects $register -filter "name == D"]
    if {[llength $data] != 1} {
      continue
    }
    set missed [get_property $data slack_max]
    if {$missed eq "INF" || $missed >= 0} {
      continue
    }
    set room INF
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "INF" && ($room eq "INF" || $slack < $room)} {
        set room $slack
      }
    }
    set hold [get_property $data slack_min]
    if {($room ne "INF" && $room < 3 * abs($missed) + 100) || $hold eq "INF" || $hold < 100} {
      puts [format "eco: %s misses %.1f ps with %.1f ps after it and %s ps of hold, left as it is" \
        [get_full_name $register] $missed $room $hold]
      continue
    }
    set inst [sta::sta_to_db_inst $register]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    foreach stage {0 1} {
      set name "clock_delay_${delayed}_$stage"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set net $output
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "eco: %s misses %.1f ps with %.1f ps after it, clocked later" \
      [get_full_name $register] $missed $room]
    incr delayed
  }
  puts "eco: $delayed registers clocked later"
}

delay_missed_captures BUFx4_ASAP7_75t_R

# An input that still misses setup gets its port buffer beside its pin, so
# that the buffer drives the wire into the slice instead of the outside
# driver. The stream credit input of the sixth run had its buffer 40 um from
# the pin (8.8 fF on the port, 61 ps to the buffer's output at SS) and missed
# by 9.0 ps after repair.
# A clock port is left out: its slack is the worst of every path that its
# clock launches, and its first buffer is the clock tree's root (in the top's
# round of this pass, clk read -211.6 ps and its entry buffer was moved).
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set moved_buffers [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} {
    continue
  }
  set slack [get_property $port slack_max]
  if {$slack eq "INF" || $slack >= 0} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  dict set moved_buffers [$buffer getName] 1
  puts [format "eco: %s misses %.1f ps, %s moved beside its pin" [get_full_name $port] $slack [$buffer getName]]
}
unset_case_analysis [get_ports {test_mode scan_en}]

# Hold repair keeps eco_hold_setup_margin of setup slack, 25 ps unless the
# level sets it, for the same reason: in the seventh run two delay cells on
# an ingest input met hold in the flow and broke its setup at sign-off.
# Hold repair stops at its buffer limit with an error (RSZ-0060) and keeps
# what it inserted, so the round goes on to routing
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}

# A level may repair again after hold repair, in a procedure eco_after_hold
if {[info procs eco_after_hold] ne ""} {
  eco_after_hold
}

# Only new and resized cells move in legalisation, so that the wires of the
# rest stay valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] \
      && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
      && ![dict exists $moved_buffers $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set after [net_signatures]
set changed 0
set added 0
dict for {name pins} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco: $changed nets changed their pins, $added nets are new"

global_route -end_incremental

# With eco_reroute all, every signal net loses its wires and is routed again
# on its guides: on the slice, with only the changed nets routed again, the
# router stopped at pins of untouched nets whose access points it had not
# computed (DRT-1231), and a second attempt in the same session began with
# 22,905 markers. With eco_reroute changed, only the nets whose pins changed
# lose their wires, and the rest keep theirs.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {$eco_reroute eq "changed" && [dict exists $before $name] \
      && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed nets lost their wires ($eco_reroute)"

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

# Should the router still stop at a pin with no access point (DRT-1231),
# that pin's net loses its wires too, and the router starts again, at most
# three times.
proc route_changed_nets {build_dir passes drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -droute_end_iter $passes \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || [llength $pins] == 0} {
      error "detailed routing of the round failed: $message"
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "pin $pin of DRT-1231 not found"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: $pin had no access point, [$net getName] loses its wires (attempt $attempt)"
    }
    global_route -start_incremental
    global_route -end_incremental
  }
}

route_changed_nets $build_dir $eco_passes $build_dir/${eco_output}_drc.rpt

save_stage $build_dir/${eco_output}_unfilled.odb

filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage $build_dir/$eco_output.odb

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------

read_routed_parasitics $build_dir/${eco_output}_unfilled.odb $build_dir/${eco_output}_after.spef
report_eco_state "after repair" $build_dir/${eco_output}_after.rpt
