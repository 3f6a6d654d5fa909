# ============================================================================
# touchup.tcl  top: hold on the routed extraction, detailed routing again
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
# the rows. A round that ends with no violation and no hold miss is kept as
# it is.
#
# Hold first. The round repairs hold on the extraction of the routing
# stage's wires; the nets that it routes again then change their
# neighbours' coupling. On the build of 546a0f9 (runs/closure_pass.rst,
# section 12) the round's hold repair ended at +1.2 ps, and its own
# extraction after routing read -38.6 ps at FF, on 191 endpoints: the wire
# of slice_trunk_feed_0, which the round did not touch, went from 22.1 to
# 33.8 fF beside new wires, and the slices' clock came 40 ps later. So each
# endpoint that misses hold_margin on the round's own extraction, at any of
# SS, TT and FF and in any mode, gets a chain of delay cells right in front
# of its pin, where the chain's output drives only that pin: the shortest
# chain that meets the margin and keeps setup_margin of setup at that pin.
# Each trial takes the pin off its net and puts it back first, since the
# timer then drops that net's extraction, and counts only its change
# against that state, as flow/mend_hold.tcl does.
#
# Tried on the repair round's database of that build with a margin of 10 ps
# (275 endpoints delayed), then routed and extracted by the final stage and
# timed in func one corner a session: hold went from -38.6 ps on 191
# endpoints to -11.4 ps on 10 at FF (the ten late ingest handle registers,
# which the repair round now moves to other leaves), from -20.7 ps to no
# miss at TT, and from -27.2 ps to +17.7 ps at SS. The full route after the
# cells moved some endpoints by up to 25 ps against the estimate
# (u_ingest.input_handle_q[11]: +16.1 ps estimated, -9.6 ps routed), so the
# margin is 15 ps. That route ended with 2 violations, where the stage had
# ended with none before.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] route_gaps.tcl]

set build_dir $::env(TOP_BUILD)

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

set hold_margin  15
set setup_margin 25
# On the build of b3a076c (runs/closure_pass.rst, section 15) no chain kept
# 25 ps of setup at u_egress.link_credit_q (hold -7.7 ps here), which then
# missed hold by 17.5 ps at FF in sign-off; a pin that misses hold outright
# may give its setup down to this floor
set setup_floor  10
set chains {
  {HB1xp67_ASAP7_75t_R}
  {HB2xp67_ASAP7_75t_R}
  {HB3xp67_ASAP7_75t_R}
  {HB4xp67_ASAP7_75t_R}
  {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

set clock_tree_built 1
set repair_all_modes 1
open_stage_corners $build_dir/eco_unfilled.odb $::env(TOP_SDC) {SS TT FF} \
  [dict create SS $::env(SLICE_LIB_SS) TT $::env(SLICE_LIB_TT) FF $::env(SLICE_LIB_FF)]

# scan_en is timed in shift alone, as an input on clk, and the slice's
# first database with it timed missed its hold to the scan enables by up to
# 28.0 ps at SS. This round repairs that hold as well; its setup stays to
# the shift mode.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# The session times rst_n on clk, as the test modes do, without the func
# mode's bound from the pin (constraints/ses_top_common.sdc). Its input delay,
# counted from the reference register, then also meets the clk-to-hclk bound
# at u_ahb_regs.u_pin_ready_sync, a pairing that no mode has (func bounds
# the pin alone, and in the test modes hclk is no clock): -253.1 ps at global
# route, which kept hold repair off the pin's net, where the test modes miss
# hold at that synchronizer (-93.1 ps) and at the core reset synchronizer
# (-47.6 ps) at SS. That setup pairing is cut here.
set_false_path -setup -from [get_ports rst_n] -to [get_clocks hclk]
set_thread_count $route_threads
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/eco_after.spef
}
set block [ord::get_db_block]

# A chain of cells in front of iterm, placed at the pin; returns its cells
proc insert_chain {iterm cells prefix} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set made {}
  set index 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "touchup: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${index}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
    lappend made $inst
    incr index
  }
  $iterm disconnect
  $iterm connect $net
  return $made
}

proc remove_chain {iterm made} {
  set first [[lindex $made 0] findITerm A]
  set net [$first getNet]
  $iterm disconnect
  foreach inst $made {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $iterm connect $net
}

# A path with no setup check outside shift (scan_en into a slice) has
# infinite slack, which expr cannot subtract
proc finite_slack {slack} {
  return [expr {$slack eq "INF" ? 1.0e9 : $slack}]
}

proc delay_hold_endpoints {hold_margin setup_margin chains} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.001}]] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      puts "touchup: output [get_full_name $pin] misses hold, left as it is"
      continue
    }
    lappend ends [get_full_name $pin]
  }
  puts "touchup: [llength $ends] endpoints below $hold_margin ps of hold"
  set mended 0
  set short 0
  set scan_enables 0
  foreach end_name $ends {
    set end_pin [get_pins $end_name]
    set hold_before [get_property $end_pin slack_min]
    set setup_before [finite_slack [get_property $end_pin slack_max]]
    if {$hold_before >= $hold_margin} {
      continue
    }
    set iterm [sta::sta_to_db_pin $end_pin]
    set net [$iterm getNet]
    # The repair round's hold repair delays scan_en on its shared branches
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr scan_enables
      continue
    }
    # The round holds the nets between slices as they are
    if {[$net isDoNotTouch]} {
      puts [format "touchup: %s, hold %.1f ps, on a net held as it is" $end_name $hold_before]
      continue
    }
    $iterm disconnect
    $iterm connect $net
    set hold_0 [get_property $end_pin slack_min]
    set setup_0 [finite_slack [get_property $end_pin slack_max]]
    set chosen {}
    set best_hold $hold_before
    set best {}
    foreach chain $chains {
      set made [insert_chain $iterm $chain touchup_try]
      set hold [expr {$hold_before + [get_property $end_pin slack_min] - $hold_0}]
      set setup [expr {$setup_before - ($setup_0 - [finite_slack [get_property $end_pin slack_max]])}]
      remove_chain $iterm $made
      # Below setup_margin, down to setup_floor, a chain is taken only for
      # a pin that misses hold outright and that no shorter chain has
      # brought to zero
      if {$setup < $::setup_floor || ($setup < $setup_margin && $best_hold >= 0)} {
        break
      }
      if {$hold > $best_hold} {
        set best $chain
        set best_hold $hold
      }
      if {$hold >= $hold_margin} {
        set chosen $chain
        break
      }
    }
    if {$chosen eq {}} {
      set chosen $best
      incr short
    }
    if {$chosen eq {}} {
      puts [format "touchup: %s, hold %.1f ps, setup %.1f ps: no chain keeps %s ps of setup (%s ps for a miss)" \
        $end_name $hold_before $setup_before $setup_margin $::setup_floor]
      continue
    }
    insert_chain $iterm $chosen touchup_hold_$mended
    puts [format "touchup: %s, hold %.1f ps, setup %.1f ps: %d cells (%s), hold %.1f ps (estimated)" \
      $end_name $hold_before $setup_before [llength $chosen] [lindex $chosen 0] $best_hold]
    incr mended
  }
  puts "touchup: $mended endpoints delayed, $short of them short of $hold_margin ps; $scan_enables scan enables left to the repair round"
  return $mended
}

puts "== hold before"
report_worst_slack -min

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
block_slice_gaps
global_route -start_incremental
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] 1
}
set mended [delay_hold_endpoints $hold_margin $setup_margin $chains]

puts "== hold after (the new nets have no parasitics)"
report_worst_slack -min
report_worst_slack -max

# Only the new cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# A round that routed clean and left no hold miss is kept as it is
set eco_markers 0
set report [open $build_dir/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr eco_markers
  }
}
close $report
if {$eco_markers == 0 && $mended == 0} {
  puts "touchup: the repair round left no violation and no hold miss, its wires are kept"
  file copy -force $build_dir/eco_unfilled.odb $build_dir/touchup_unfilled.odb
  file copy -force $build_dir/eco_drc.rpt $build_dir/touchup_drc.rpt
  file copy -force $build_dir/eco.odb $build_dir/touchup.odb.tmp
  file rename -force $build_dir/touchup.odb.tmp $build_dir/touchup.odb
  exit
}
puts "touchup: the repair round left $eco_markers violations; $mended endpoints delayed"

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
