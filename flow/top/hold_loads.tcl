# ============================================================================
# hold_loads.tcl  delay cells at the top's loads of the slices' outputs
# ============================================================================

# repair_timing -hold puts its delay cells at the driver. For a net that a
# slice drives, the driver is the slice's edge pin, and the egress inputs
# leave the column-3 slices through 512 pins each on their east edges: the
# 551 cells that hold repair put there at global route crowded those edges,
# and the incremental global route sent 324 nets round them, with 64.5 mm of
# extra wire and -3,763 ps of setup (runs/closure_pass.rst, section 9).
# hold_at_loads puts the delay cells at the load instead, in the strips,
# where the registers are: in each round, every load pin of a slice-driven
# net that misses the hold margin, and whose setup slack allows it, gets
# one delay cell placed on its own cell, and the timing is then updated.
# repair_timing -hold mends what is left. The caller routes and legalises.

# Input pins of the top's cells on nets driven by a slice output
proc slice_driven_loads {} {
  set loads {}
  set slices [get_cells -filter "ref_name == ses_slice" *]
  foreach output [get_pins -of_objects $slices -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "ses_slice"} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# margin: hold slack to reach, ps; setup_floor: setup slack a load must keep
# before a cell goes in, ps; parasitics: placement, global_routing, or none
# for the first round to take the parasitics that the timer holds
proc hold_at_loads {margin setup_floor rounds parasitics} {
  set block [ord::get_db_block]
  set loads [slice_driven_loads]
  puts "hold_at_loads: [llength $loads] top load pins on slice-driven nets"
  set added 0
  # Names go on from the last call's: the tree stage's cells stay in the
  # database, and a second hold_load_0 would not be created
  set index 0
  while {[$block findInst hold_load_$index] ne "NULL"} {
    incr index
  }
  for {set round 0} {$round < $rounds} {incr round} {
    if {$parasitics ne "none" || $round > 0} {
      if {$parasitics eq "none"} {
        error "hold_at_loads: a second round needs an estimate, and none was named"
      }
      estimate_parasitics -$parasitics
    }
    set failing {}
    set kept 0
    set worst INF
    foreach load $loads {
      set hold [get_property $load slack_min]
      if {$hold eq "INF" || $hold >= $margin} {
        continue
      }
      if {$worst eq "INF" || $hold < $worst} {
        set worst $hold
      }
      set setup [get_property $load slack_max]
      if {$setup ne "INF" && $setup < $setup_floor} {
        incr kept
        continue
      }
      lappend failing [list $load $hold]
    }
    puts [format "hold_at_loads: round %d, %d pins below %s ps of hold (worst %s ps), %d of them kept for their setup" \
      $round [expr {[llength $failing] + $kept}] $margin $worst $kept]
    if {[llength $failing] == 0} {
      break
    }
    foreach entry $failing {
      lassign $entry load hold
      set iterm [sta::sta_to_db_pin $load]
      set net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      set cell [expr {$hold < $margin - 25 ? "HB4xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
      set name "hold_load_$index"
      incr index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      incr added
    }
  }
  puts "hold_at_loads: $added delay cells"
  return $added
}
