# ============================================================================
# eco.tcl  top repair on the routed database
# ============================================================================

# The round itself is flow/eco.tcl. Detailed routing of the whole top takes
# about 40 minutes, so only the nets whose pins changed, and the new ones,
# are routed again, and the rest keep their wires. Hold is repaired to 10 ps,
# as at global route, since hold inside a slice reads a few ps worse in flat
# timing than in the slice's own view.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] route_gaps.tcl]

set build_dir $::env(TOP_BUILD)

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

set clock_tree_built 1
set repair_all_modes 1
open_stage_corners $build_dir/route_unfilled.odb $::env(TOP_SDC) {SS FF} \
  [dict create SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)]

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

# ----------------------------------------------------------------------------
# Nets between slices
# ----------------------------------------------------------------------------

# A stream or credit passes from one slice's pin to the next one's across a
# 4.32 um channel that has no rows. Hold repair at the tree and at global
# route still put delay cells on such nets, and legalising took them out of
# the channel into the channel between the rows: 220 of them in the pass
# that took the rows out, one of which drove 102.4 fF and made the path from
# slice (0,2) through slice (0,3) to the egress input register take 4.4 ns.
# The round takes every buffer off these nets, holds the nets as they are,
# and lets hold repair delay the path where it leaves the last slice.
proc slice_to_slice_chains {} {
  set chains {}
  foreach net [[ord::get_db_block] getNets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![[$driver getInst] isBlock]} {
      continue
    }
    # Follow single buffers from the slice's output to the next load
    set buffers {}
    set current $net
    while 1 {
      set loads {}
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$current getBTerms]] > 0} {
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[$inst isBlock]} {
        lappend chains [list [$net getName] $buffers]
        break
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      lappend buffers [$inst getName]
      set current [[$inst findITerm Y] getNet]
      if {$current eq "NULL"} {
        break
      }
    }
  }
  return $chains
}

# The buffers come off before the incremental global route starts (see
# flow/eco.tcl), and each net that had some then loses its wires, which
# ended at them. In the pass of 44f7f06 that was 339 buffers, and every one
# of the 4,268 nets between slices was routed again; the tree stage now keeps
# these nets from repair, so only nets that still carry a buffer are routed
# again. Once the global route has started, each of them has a load pin taken
# off and put back, so that the router counts it as changed and gives it
# new guides.
# Half perimeter of the box round a net's pins, in database units, or -1
# for a net with fewer than two placed pins
proc net_pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return -1
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set ::eco_merged_nets {}
set ::eco_detoured_nets {}

proc eco_edits_before_routing {} {
  set block [ord::get_db_block]
  # The round's global route keeps long wires out of the gaps between the
  # slice columns, as the global routing stage does (route_gaps.tcl)
  block_slice_gaps
  set removed {}
  set drivers {}
  foreach chain [slice_to_slice_chains] {
    if {[llength [lindex $chain 1]] > 0} {
      lappend removed {*}[lindex $chain 1]
      lappend drivers [[$block findNet [lindex $chain 0]] getFirstOutput]
    }
  }
  puts "eco: [llength $removed] buffers on [llength $drivers] nets between slices"
  # remove_buffers with a name that matches nothing strips every buffer, the
  # clock tree's too, so each name must find its one cell first
  foreach name $removed {
    if {![regexp {^[A-Za-z0-9_]+$} $name] || [llength [get_cells -quiet $name]] != 1} {
      error "buffer $name between slices is not found by its name"
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  foreach chain [slice_to_slice_chains] {
    if {[llength [lindex $chain 1]] > 0} {
      error "nets between slices still have buffers after their removal"
    }
  }
  set ::eco_merged_nets {}
  set unwired 0
  foreach driver $drivers {
    set net [$driver getNet]
    lappend ::eco_merged_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: [llength $::eco_merged_nets] nets between slices lost their buffers, $unwired of them their wires"

  # Nets that the global route of the routing stage sent round congestion
  # lose their wires too and are routed again. The tree stage's delay cells
  # at the egress inputs from column 3 crowd the east edge of those slices:
  # in the build of f9a62ea, global route after hold repair overflowed 17
  # cells there by one or two tracks, and 324 nets came out longer than
  # twice their pins' half perimeter plus 50 um, 64.5 mm of wire in excess;
  # g_row[0].g_column[3].egress_out_handle[28] took 860 um between pins
  # 48.8 um apart, and the round began at -4,048.5 ps.
  set ::eco_detoured_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy])}]
    }
    set span [net_pin_span $net]
    if {$span < 0} {
      continue
    }
    if {$length > 2 * $span + 50 * [$block getDbUnitsPerMicron]} {
      odb::dbWire_destroy [$net getWire]
      lappend ::eco_detoured_nets [$net getName]
    }
  }
  puts "eco: [llength $::eco_detoured_nets] detoured nets lost their wires"
}

# ----------------------------------------------------------------------------
# Test clock mux and AHB ports in the test modes
# ----------------------------------------------------------------------------

# The tree stage balances the AHB registers behind the test clock mux to the
# tapped registers with BUFx4 stages ahead of the mux, on the placement
# estimate. On the build of 685a84f that estimate put the tapped registers at
# 877.0 ps and the AHB registers at 890.2 ps (SS); routed and extracted they
# stood at 684.8 and 726.4 ps, since the estimate slows the long tapped trees
# more than the mux's short chain. In the sign-off run on that final database
# (runs/closure_pass.rst, section 12) the AHB registers, in the test modes,
# were clocked 138.6 ps after the reference register of the port budgets at
# SS, and two classes failed there that the flow had never timed: hold in
# shift and capture from the AHB inputs (-49.3 ps, ahb_haddr[8] to
# u_ahb_regs.address_q[6], 15 endpoints) and setup to the AHB outputs in
# capture (-166.1 ps, ahb_hrdata[15], 34 endpoints). With the routed
# extraction, the round takes stages off the end of the mux's delay chain
# until the AHB registers' mean arrival with the mux held on clk is within
# half a stage of the tapped registers', as the tree stage intended (one
# stage on that database); the port paths are then repaired as below.
proc mux_register_pins {} {
  set block [ord::get_db_block]
  set root [$block findNet ahb_clk]
  if {$root eq "NULL"} {
    error "net ahb_clk behind the test clock mux is not found"
  }
  set pins {}
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" \
              && ![dict exists $seen [[$output getNet] getName]]} {
            dict set seen [[$output getNet] getName] 1
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

proc mean_pin_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq ""} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

proc rebalance_test_mux {} {
  set block [ord::get_db_block]
  set mux_pins [mux_register_pins]
  set mux [dict create]
  foreach name $mux_pins {
    dict set mux $name 1
  }
  set_case_analysis 1 [get_ports test_mode]
  set tapped_pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set name [get_full_name $pin]
    if {![dict exists $mux $name] &&
        [get_property [get_cells -of_objects $pin] ref_name] ne "ses_slice"} {
      lappend tapped_pins $name
    }
  }
  set mux_mean [mean_pin_arrival $mux_pins]
  set tapped_mean [mean_pin_arrival $tapped_pins]
  unset_case_analysis [get_ports test_mode]
  set stages 0
  while {[$block findInst clock_mux_delay_$stages] ne "NULL"} {
    incr stages
  }
  # A stage takes 33 ps at SS
  set remove [expr {min($stages, max(0, int(($mux_mean - $tapped_mean) / 33.0 + 0.5)))}]
  puts [format "eco: test clock mux: %d AHB registers at %.1f ps, %d tapped registers at %.1f ps; %d of %d delay stages taken off" \
    [llength $mux_pins] $mux_mean [llength $tapped_pins] $tapped_mean $remove $stages]
  for {set index [expr {$stages - 1}]} {$index >= $stages - $remove} {incr index -1} {
    set inst [$block findInst clock_mux_delay_$index]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# The flow's session cuts the AHB ports from clk, since their hclk budgets
# cannot pair with clk captures (constraints/ses_top_common.sdc). The round
# times them on clk too, with the test modes' budgets (0.4 of the clk
# period against the mean clk arrival, as the capture and shift files set
# them), so that its setup and hold repairs see the paths above; hclk
# delays stay paired with hclk only.
proc time_ahb_ports_on_clk {} {
  set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*
                              hresetn}]
  set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
  set budget [expr {0.4 * [get_property [get_clocks clk] period]}]
  set reference [at_mean_arrival clk]
  unset_path_exceptions -from $ahb_inputs -to [get_clocks clk]
  unset_path_exceptions -from [get_clocks clk] -to $ahb_outputs
  set_input_delay  {*}$reference -add_delay -max $budget $ahb_inputs
  set_input_delay  {*}$reference -add_delay -min 0 $ahb_inputs
  set_output_delay {*}$reference -add_delay -max $budget $ahb_outputs
  set_output_delay {*}$reference -add_delay -min 0 $ahb_outputs
  set_false_path -from [get_clocks hclk] -through $ahb_inputs -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $ahb_inputs -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through $ahb_outputs -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $ahb_outputs -to [get_clocks hclk]
  puts "eco: AHB ports timed on clk with a budget of $budget ps against {$reference}"
}

# Port registers whose clock lies far from the mean of clk's registers
# break sign-off's port skew limit (5% of the period, 45.45 ps), and their
# port paths' budgets, which count from a register at that mean. In the
# sign-off run on the final database of 546a0f9 (runs/closure_pass.rst,
# section 12) ten ingest handle registers at the west end of the channel
# between the slice rows, on leaves of the channel region's tree, were
# clocked 49.0 to 66.6 ps after the mean at SS, and their inputs missed hold
# at TT by up to 20.7 ps; the west region's leaves 17.7 to 27.7 um away lay
# 23 to 38 ps before it. Each port register of the ingest and egress ports
# clocked more than limit_ps from the mean at SS or FF, on the round's
# extraction, moves to the nearest leaf within reach_um whose registers lie
# within target_ps of the mean at both corners (a dry run of this procedure
# on that final database moved all ten). The port registers are found as
# sign-off counts them: the ends of the paths from those inputs and the
# starts of the paths to those outputs (533 on that database). A leaf takes
# at most per_leaf of them: in the sign-off run on the final database of
# b3a076c (section 15) one west leaf took eleven, 32 to 58 um away, and the
# clock pin slew of its registers reached 70.2 ps at TT against 60. The
# round's setup and hold repairs follow.
proc rehang_skewed_port_registers {limit_ps target_ps reach_um per_leaf} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::clock_arrival::measure clk] name latencies means
  set corners [dict keys $means]
  set ports [get_ports {ingest_* egress_*}]
  set port_cells [dict create]
  foreach path [find_timing_paths -path_delay max -from [get_ports $ports -filter "direction == input"] \
                  -group_path_count 5000 -endpoint_path_count 1] {
    dict set port_cells [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName] 1
  }
  foreach path [find_timing_paths -path_delay max -to [get_ports $ports -filter "direction == output"] \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    dict set port_cells [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName] 1
  }
  puts "eco: [dict size $port_cells] port registers"
  # Latency of each register clock pin by its name, in ps
  set latency [dict create]
  dict for {pin values} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    dict set latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [dict map {corner seconds} $values {expr {$seconds * 1e12}}]
  }
  set mean [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
  # Leaves: clock nets driven by a buffer whose loads are all register clock pins
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sums [dict create]
    set count 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $latency $pin_name]} {
        set leaf 0
        break
      }
      foreach corner $corners {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + [dict get $latency $pin_name $corner]}]
      }
      incr count
    }
    if {!$leaf || $count == 0 || $count >= 24} {
      continue
    }
    set fits 1
    foreach corner $corners {
      if {abs([dict get $sums $corner] / $count - [dict get $mean $corner]) > $target_ps} {
        set fits 0
      }
    }
    if {$fits} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  set moved 0
  set skewed 0
  # Registers moved onto each leaf, by the leaf net's name
  set added [dict create]
  dict for {pin_name values} $latency {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {![dict exists $port_cells $inst_name]} {
      continue
    }
    set off 0.0
    foreach corner $corners {
      set d [expr {[dict get $values $corner] - [dict get $mean $corner]}]
      if {abs($d) > abs($off)} {
        set off $d
      }
    }
    if {abs($off) <= $limit_ps} {
      continue
    }
    incr skewed
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set best {}
    set best_distance [expr {$reach_um * $dbu}]
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      set full [expr {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $per_leaf}]
      if {$distance < $best_distance && $net ne [$iterm getNet] && !$full} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      puts [format "eco: port register %s clocked %+.1f ps from the mean, no leaf within %s um" $inst_name $off $reach_um]
      continue
    }
    puts [format "eco: port register %s clocked %+.1f ps from the mean, moved from %s to %s (%.1f um)" \
      $inst_name $off [[$iterm getNet] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    $iterm disconnect
    $iterm connect $best
    dict incr added [$best getName]
    incr moved
  }
  puts "eco: $skewed port registers clocked over $limit_ps ps from the mean, $moved moved to another leaf"
}

# The round's setup repair holds test_mode at 0, so the AHB registers run on
# hclk there and the clk budgets of the AHB ports meet no path. In the
# sign-off run on the final database of 546a0f9 (runs/closure_pass.rst,
# section 12) the AHB outputs then missed setup in capture by 79.8 ps
# (u_ahb_regs.address_q[4] to ahb_hrdata[11], 35 endpoints) while func
# passed. Setup is therefore repaired once in capture too, with the AHB
# registers on clk behind the test clock mux, ahead of the round's own
# repairs, so that its hold repair sees what this one changed. Its margin
# is the round's.
proc repair_capture_setup {} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: capture setup before its repair"
  report_worst_slack -max
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffer_removal
  report_worst_slack -max
  unset_case_analysis [get_ports {test_mode scan_en}]
}

proc eco_edits {} {
  set block [ord::get_db_block]
  rebalance_test_mux
  time_ahb_ports_on_clk
  rehang_skewed_port_registers 40 35 60 6
  repair_capture_setup
  set held 0
  foreach name $::eco_merged_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name between slices is not found"
    }
    # Taken off and put back, so that the global router routes it again
    set load NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$load eq "NULL"} {
      error "net $name between slices has no load"
    }
    $load disconnect
    $load connect $net
    $net setDoNotTouch 1
    incr held
  }
  puts "eco: $held nets between slices routed again and held as they are"

  # The detoured nets are marked the same way, and left free for repair
  foreach name $::eco_detoured_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  puts "eco: [llength $::eco_detoured_nets] detoured nets routed again"
}

# Hold repair puts its delay cell at the driver, ahead of every load that
# needs delay, so a cell can take a whole long net: hold9483, on the router's
# broadcast to slice (1,0), drove 62.7 fF with a 1.5 ns slew at sign-off
# (runs/closure_pass.rst, section 7). Slew and capacitance are repaired
# again after it, which buffers such a net behind the cell.
proc eco_after_hold {} {
  repair_design -slew_margin 20 -cap_margin 20
  size_new_buffers
}

# The round's repairs read the routed nets' extraction, but a net that they
# make has no parasitics (EST-0027: wire load models, of which the kit has
# none), so each new buffer is sized as if it drove no wire. In the build of
# 685a84f the round's slew repair put wire5111, a BUFx2, at the channel
# between the slice rows; routed, it drove 55.1 fF across slice (0,2) to
# u_ahb_regs.tags_in_q[30] with a 356.6 ps slew, and the path went from
# -62.8 ps before the round to -279.7 ps after it. wire5124, another BUFx2,
# drove 39.1 fF on the core reset to the egress output registers
# (runs/closure_pass.rst, section 12). Before legalising, each buffer that
# the round added is therefore sized by the span of the net it drives
# (wire5111's net spans 184 um: about 0.3 fF a micron with its pin).
proc size_new_buffers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set seen 0
  foreach inst [$block getInsts] {
    if {[dict exists $::masters_before [$inst getName]]} {
      continue
    }
    if {![regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive f vt]} {
      continue
    }
    incr seen
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set span [net_pin_span $net]
    if {$span < 0} {
      continue
    }
    set span [expr {double($span) / $dbu}]
    if {$span >= 150} {
      set target 16
    } elseif {$span >= 80} {
      set target 12
    } elseif {$span >= 25} {
      set target 6
    } else {
      continue
    }
    if {$drive >= $target} {
      continue
    }
    set master [$db findMaster "BUFx${target}f_ASAP7_75t_$vt"]
    if {$master eq "NULL"} {
      error "no BUFx${target}f_ASAP7_75t_$vt for [$inst getName]"
    }
    puts [format "eco: %s %s drives %.1f um of net span, now %s" \
      [$inst getName] [[$inst getMaster] getName] $span [$master getName]]
    $inst swapMaster $master
    incr resized
  }
  puts "eco: $resized of the round's $seen new buffers sized up for the span they drive"
}

set eco_reroute changed
set eco_max_wire 0
set eco_hold_margin 10
source [file join [file dirname [info script]] .. eco.tcl]
