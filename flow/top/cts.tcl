# ============================================================================
# cts.tcl  top clock trees, hold and setup repair
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] .. clock_leaves.tcl]
source [file join [file dirname [info script]] hold_loads.tcl]

set build_dir $::env(TOP_BUILD)
set top_sdc   $::env(TOP_SDC)

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# The shift paths stay timed in the flow, so that hold repair reaches them
set repair_all_modes 1
open_stage_corners $build_dir/place.odb $top_sdc {SS FF} \
  [dict create SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The slices get a trunk of their own in the channel between the rows, so
# their clock pins leave the register tree first. The test clock mux leaves
# it too, and joins a leaf of the register tree once that is built.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ses_slice"} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend slice_pins $iterm
  }
}
set mux_pins [detach_clock_loads $clock_net {[SDI][DLC]*}]

# A clock buffer of the given master at (x, y) between a net and some of its
# loads; returns the buffer
proc insert_clock_buffer {master_name name x y input_net loads} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

# ----------------------------------------------------------------------------
# Regional taps
# ----------------------------------------------------------------------------

# Built as one tree, the registers of the west, east and south strips got
# branches of very different length: one branch's first five levels stood in
# the channel at x = 305 um and three long-wire buffers then took 234 ps to
# the east strip, so two egress registers 2 um apart were clocked 159 ps
# apart and hold repair put delay cells on their setup paths. Each region
# now gets a tap of its own at the centre of its registers, a tree below the
# tap, and a repeated wire from the clock entry, and the regions are then
# balanced at their taps.
set dbu [$block getDbUnitsPerMicron]
set array_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ses_slice"} {
    set box [$inst getBBox]
    if {$array_box eq ""} {
      set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $array_box x0 y0 x1 y1
      set array_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $array_box array_x0 array_y0 array_x1 array_y1

proc clock_region {x y} {
  global array_x0 array_y0 array_x1 array_y1
  if {$x < $array_x0} {
    return west
  } elseif {$x > $array_x1} {
    return east
  } elseif {$y < $array_y0} {
    return south
  }
  return channel
}

set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend region_sinks [clock_region $x $y] $iterm
  }
}

set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set tap_nets {}
set region_taps [dict create]
dict for {region sinks} $region_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap [insert_clock_buffer BUFx16f_ASAP7_75t_R clock_tap_$region \
    [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}] $clock_net $sinks]
  lappend tap_nets [[$tap findITerm Y] getNet]
  dict set region_taps $region $tap
  puts [format "clock region %s: %d sinks, tap at (%.1f, %.1f) um" $region [llength $sinks] \
    [expr {$sum_x / [llength $sinks] / $dbu}] [expr {$sum_y / [llength $sinks] / $dbu}]]
}

# The TAP's clock and the AHB clock behind the test mux get their trees in
# the same call
set tree_nets [lmap net $tap_nets {$net getName}]
foreach name {tap_tck ahb_clk} {
  if {[$block findNet $name] eq "NULL"} {
    error "clock net $name not found"
  }
  lappend tree_nets $name
}

# Leaves of 24 sinks over 40 um left 230 clock pins over the 60 ps slew
# limit at TT (157.8 ps at the AHB snapshot registers, runs/closure_pass.rst,
# section 7); the slice met the limit with leaves of 16 sinks over 25 um
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx16f_ASAP7_75t_R \
  -apply_ndr none \
  -balance_levels \
  -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 25

# Repeaters every 60 um from the clock pin to each tap, along x and then y
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set repeater_step [expr {60 * $dbu}]
set repeater_count 0
dict for {region tap} $region_taps {
  lassign [$tap getLocation] tap_x tap_y
  set points {}
  set x $pin_x
  set y $pin_y
  while {abs($tap_x - $x) + abs($tap_y - $y) > $repeater_step} {
    set step $repeater_step
    if {$x != $tap_x} {
      set move [expr {min($step, abs($tap_x - $x))}]
      set x [expr {$x + ($tap_x > $x ? $move : -$move)}]
      set step [expr {$step - $move}]
    }
    if {$step > 0 && $y != $tap_y} {
      set move [expr {min($step, abs($tap_y - $y))}]
      set y [expr {$y + ($tap_y > $y ? $move : -$move)}]
    }
    lappend points [list $x $y]
  }
  set net $clock_net
  foreach point $points {
    set name "clock_repeater_$repeater_count"
    set repeater [odb::dbInst_create $block $tap_master $name]
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set net $output
    incr repeater_count
  }
  set tap_input [$tap findITerm A]
  $tap_input disconnect
  $tap_input connect $net
  puts "clock region $region: [llength $points] repeaters to its tap"
}

# The tree builder hangs dummy loads (clkload*, a BUFx4 with no output) on
# some leaves to even their loads. A leaf with one is no leaf to
# split_long_leaves and sinks_to_leaves, which look for buffers among a net's
# loads, so the south and channel regions kept leaves of 17 sinks over up to
# 215 um (22 leaves over 60 um in the tree of febd3d5). In the sign-off run
# on the final database of 685a84f (runs/closure_pass.rst, section 12), 97
# clock pins stood over the 60 ps slew limit at TT: 154.8 ps at
# u_ingest.g_entry[1].key_q[90], which the tree builder left on a net above
# its leaves, and 133.6 ps at u_ahb_regs.slice_busy_q[7] on a leaf of 207 um.
# The dummy loads come off, registers left between levels move to the
# nearest leaf of their net, and the leaves are split, all before the regions
# are balanced, so that the balance sees the split leaves.
set dummy_loads 0
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr dummy_loads
  }
}
puts "clock dummy loads removed: $dummy_loads"
sinks_to_leaves $block
split_long_leaves $block 50

# A BUFx4 between an input pin and the net that drove it
proc delay_ahead {input name x y} {
  insert_clock_buffer BUFx4_ASAP7_75t_R $name $x $y [$input getNet] [list $input]
}

# The regions are balanced at their taps: an earlier one gets delay buffers
# ahead of its tap while its mean arrival is more than 20 ps before the
# latest region's. A buffer adds about 33 ps at SS, so a tighter bound made
# the regions overtake each other in turn.
# A register counts for the region whose tap it reaches through buffers and
# clock gates, wherever it stands
proc tap_region {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_(.*)$} [$inst getName] -> region]} {
      return $region
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
set region_pins [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set region [tap_region $iterm]
  if {$region ne ""} {
    dict lappend region_pins $region $pin
  }
}
dict for {region pins} $region_pins {
  puts "clock region $region: [llength $pins] register clock pins behind its tap"
}
set region_delay 0
while 1 {
  estimate_parasitics -placement
  set means [dict create]
  dict for {region pins} $region_pins {
    if {[dict exists $region_taps $region]} {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      dict set means $region [expr {$sum / [llength $pins]}]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "clock regions: [dict map {region mean} $means {format %.1f $mean}], $region_delay delay buffers"
  set added 0
  dict for {region mean} $means {
    if {$latest - $mean > 20 && $region_delay < 40} {
      set tap [dict get $region_taps $region]
      lassign [$tap getLocation] x y
      delay_ahead [$tap findITerm A] clock_region_delay_$region_delay $x [expr {$y + 1000}]
      incr region_delay
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Test clock mux
# ----------------------------------------------------------------------------

# Hung on the nearest leaf, the mux clocked the AHB registers 665 ps after the
# tapped registers in the test modes, and capture-mode hold between the two
# missed by 360 ps. The mux's clk input is fed from the clock pin instead, with
# BUFx4 stages ahead of it until the AHB registers' mean clk arrival, with the
# mux held on clk, lies within 20 ps of the tapped registers'.
set mux_feed [odb::dbNet_create $block clock_mux_feed]
$mux_feed setSigType CLOCK
lassign [[lindex $mux_pins 0] getAvgXY] found mux_x mux_y
set feed_buffer [odb::dbInst_create $block $tap_master clock_mux_feed_buffer]
$feed_buffer setLocation [expr {round($mux_x)}] [expr {round($mux_y)}]
$feed_buffer setPlacementStatus PLACED
[$feed_buffer findITerm A] connect $clock_net
[$feed_buffer findITerm Y] connect $mux_feed
foreach iterm $mux_pins {
  $iterm connect $mux_feed
}

set tapped_pins [concat {*}[dict values $region_pins]]
set tapped [dict create]
foreach pin $tapped_pins {
  dict set tapped [get_full_name $pin] 1
}
set_case_analysis 1 [get_ports test_mode]
set mux_registers {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if {![dict exists $tapped [get_full_name $pin]] &&
      [get_property [get_cells -of_objects $pin] ref_name] ne "ses_slice"} {
    lappend mux_registers $pin
  }
}
set mux_delay 0
while {[llength $mux_registers] > 0} {
  estimate_parasitics -placement
  set tapped_mean 0.0
  foreach pin $tapped_pins {
    set tapped_mean [expr {$tapped_mean + [get_property $pin arrival_max_rise]}]
  }
  set tapped_mean [expr {$tapped_mean / [llength $tapped_pins]}]
  set mux_mean 0.0
  foreach pin $mux_registers {
    set mux_mean [expr {$mux_mean + [get_property $pin arrival_max_rise]}]
  }
  set mux_mean [expr {$mux_mean / [llength $mux_registers]}]
  puts [format "test clock mux: %d registers at %.1f ps, tapped registers at %.1f ps, %d delay buffers" \
    [llength $mux_registers] $mux_mean $tapped_mean $mux_delay]
  if {$tapped_mean - $mux_mean <= 20 || $mux_delay >= 40} {
    break
  }
  delay_ahead [$feed_buffer findITerm A] clock_mux_delay_$mux_delay \
    [expr {round($mux_x)}] [expr {round($mux_y) + 1000}]
  incr mux_delay
}
unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Slice trunk
# ----------------------------------------------------------------------------

# A balanced tree of three levels: the root at the middle of the channel, one
# buffer for each half of the array, and one for each column, which drives
# the clock pins of its two slices across the channel
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]

proc add_trunk_buffer {name x y input_net} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

set column_pins [dict create]
set channel_y {}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend column_pins [expr {round($x / 10000.0)}] $iterm
  lappend channel_y $y
}
if {[dict size $column_pins] != 4} {
  error "expected the slice clock pins in four columns"
}
set channel_y [expr {([tcl::mathfunc::min {*}$channel_y] + [tcl::mathfunc::max {*}$channel_y]) / 2.0}]

set column_x {}
dict for {key pins} $column_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  lappend column_x $x
}
set column_x [lsort -real $column_x]

# The port sees the outside driver, so a strong buffer at the pin takes the
# register tree and the trunk
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set entry_net [add_trunk_buffer clock_entry $port_x [expr {$port_y + 1000}] $clock_net]
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_entry" && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $entry_net
  }
}
set clock_net $entry_net

set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set root_net [add_trunk_buffer slice_trunk_root $root_x $channel_y $clock_net]

# The root is fed like the regions' taps, by repeaters every 60 um from the
# clock entry. A BUFx4 delay cell drove the 170 um from the entry to the
# root in the last build (42 fF, 171 ps of slew), and the trunk's delay then
# scaled 1.9 times from FF to SS, against 1.4 times for the regions' repeated
# wires, so a tree balanced at SS clocked the east strip's egress input
# registers 117 ps after the column-3 slices at FF, and hold repair put
# 1,516 delay cells in front of them (runs/closure_pass.rst, section 9).
set root_input [[$block findInst slice_trunk_root] findITerm A]
set feed_net $clock_net
set feed_count 0
set x $port_x
set y $port_y
set feed_x [expr {round($root_x)}]
set feed_y [expr {round($channel_y)}]
while {abs($feed_x - $x) + abs($feed_y - $y) > $repeater_step} {
  set step $repeater_step
  if {$y != $feed_y} {
    set move [expr {min($step, abs($feed_y - $y))}]
    set y [expr {$y + ($feed_y > $y ? $move : -$move)}]
    set step [expr {$step - $move}]
  }
  if {$step > 0 && $x != $feed_x} {
    set move [expr {min($step, abs($feed_x - $x))}]
    set x [expr {$x + ($feed_x > $x ? $move : -$move)}]
  }
  set feed_net [add_trunk_buffer slice_trunk_feed_$feed_count $x $y $feed_net]
  incr feed_count
}
$root_input disconnect
$root_input connect $feed_net
puts "slice trunk: $feed_count repeaters from the clock entry to its root"
foreach half {0 1} {
  set half_x [expr {([lindex $column_x [expr {2 * $half}]] + [lindex $column_x [expr {2 * $half + 1}]]) / 2.0}]
  set half_net [add_trunk_buffer slice_trunk_half_$half $half_x $channel_y $root_net]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [lindex $column_x $column]
    set column_net [add_trunk_buffer slice_trunk_column_$column $x $channel_y $half_net]
    dict for {key pins} $column_pins {
      lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
      if {abs($pin_x - $x) < 1} {
        foreach iterm $pins {
          $iterm connect $column_net
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Registers balanced to the slices' insertion delay
# ----------------------------------------------------------------------------

# Each slice's registers see the trunk's arrival plus the slice's own mean
# insertion delay. Buffers are added at the root of whichever side is early,
# the top's register tree or the trunk, until the means agree within 20 ps at
# the slow corner. A buffer adds about 33 ps, so a tighter bound lets the two
# sides overtake each other in turn.
set slice_latency [string trim [read [open $::env(SLICE_LATENCY_SS)]]]
set slice_latency_ff [string trim [read [open $::env(SLICE_LATENCY_FF)]]]
set_propagated_clock [all_clocks]

# Mean arrival of the late (SS) or early (FF) clock edge
proc mean_arrival {pins {kind max}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ses_slice"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Puts a buffer between net and the given loads, and returns its output net
proc delay_loads {net loads name} {
  global port_x port_y
  set inst [insert_clock_buffer BUFx4_ASAP7_75t_R $name $port_x [expr {$port_y + 2000}] $net $loads]
  return [[$inst findITerm Y] getNet]
}

set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == ses_slice" *] -filter "name == clk"]
# The trunk's head is the input on the top's clock net that leads to the
# trunk, which moves up as delay buffers go in ahead of the trunk
set trunk_head [[$block findInst [expr {$feed_count > 0 ? "slice_trunk_feed_0" : "slice_trunk_root"}]] findITerm A]
set top_net $clock_net
set delay_count 0

# The top's side is judged on the registers behind the regional taps. The
# others, behind the test clock mux, are reported apart.
set other_pins {}
foreach pin [top_register_pins] {
  if {![dict exists $tapped [get_full_name $pin]]} {
    lappend other_pins $pin
  }
}
estimate_parasitics -placement
puts [format "%d top registers behind the taps at %.1f ps, %d others at %.1f ps" \
  [llength $tapped_pins] [mean_arrival $tapped_pins] [llength $other_pins] [mean_arrival $other_pins]]

# The trunk side takes a repeater with 60 um of wire while it is more than
# 60 ps early, so that it scales with the corner as the regions' branches
# do, and a BUFx4 for the rest. The extra repeaters zigzag in the south
# strip beside the clock entry.
set trunk_hops 0
proc trunk_hop {name} {
  global block trunk_head trunk_hops port_x port_y dbu
  set x [expr {$port_x + ($trunk_hops % 2 == 0 ? 60 * $dbu : 0)}]
  set y [expr {$port_y + (4 + $trunk_hops % 2 * 2) * $dbu}]
  add_trunk_buffer $name $x $y [$trunk_head getNet]
  set new_net [[[$block findInst $name] findITerm Y] getNet]
  $trunk_head disconnect
  $trunk_head connect $new_net
  incr trunk_hops
  set trunk_head [[$block findInst $name] findITerm A]
}

while 1 {
  estimate_parasitics -placement
  set target [expr {[mean_arrival $slice_clock_pins] + $slice_latency}]
  set top_mean [mean_arrival $tapped_pins]
  set target_ff [expr {[mean_arrival $slice_clock_pins min] + $slice_latency_ff}]
  set top_ff [mean_arrival $tapped_pins min]
  puts [format "slice registers at %.1f ps (FF %.1f), top registers at %.1f ps (FF %.1f), %d delay buffers, %d trunk repeaters" \
    $target $target_ff $top_mean $top_ff $delay_count $trunk_hops]
  if {abs($top_mean - $target) <= 20 || $delay_count + $trunk_hops >= 40} {
    break
  }
  if {$top_mean - $target > 60} {
    trunk_hop slice_trunk_hop_$trunk_hops
    continue
  }

  if {$top_mean < $target} {
    set loads {}
    foreach iterm [$top_net getITerms] {
      if {$iterm ne $trunk_head && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set top_net [delay_loads $top_net $loads clock_delay_$delay_count]
  } else {
    delay_loads [$trunk_head getNet] [list $trunk_head] clock_delay_$delay_count
    set trunk_head [[$block findInst clock_delay_$delay_count] findITerm A]
  }
  incr delay_count
}

# Each side's mean clock arrival at SS and FF
estimate_parasitics -placement
dict for {region pins} $region_pins {
  puts [format "clock region %s: SS %.1f ps, FF %.1f ps" $region \
    [mean_arrival $pins max] [mean_arrival $pins min]]
}
puts [format "slice registers: SS %.1f ps, FF %.1f ps" \
  [expr {[mean_arrival $slice_clock_pins max] + $slice_latency}] \
  [expr {[mean_arrival $slice_clock_pins min] + $slice_latency_ff}]]
set column_clock_pins [dict create]
foreach pin $slice_clock_pins {
  if {[regexp {g_column\\?\[(\d)\\?\]} [get_full_name $pin] -> column]} {
    dict lappend column_clock_pins $column $pin
  }
}
foreach column [lsort [dict keys $column_clock_pins]] {
  set pins [dict get $column_clock_pins $column]
  puts [format "slice registers of column %d: SS %.1f ps, FF %.1f ps" $column \
    [expr {[mean_arrival $pins max] + $slice_latency}] [expr {[mean_arrival $pins min] + $slice_latency_ff}]]
}

# A study of the trees alone stops here
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Repair with the built trees
# ----------------------------------------------------------------------------

# A stream or credit passes from one slice's pin to the next one's across the
# channel between them. Hold repair here and at global route put delay cells
# on such nets, which legalising took out of the channel, and the repair
# round on the routed top then had to take 339 of them off again and route
# all 4,268 nets between slices anew (runs/closure_pass.rst, section 7): the
# nets are kept from repair from here on, as that round keeps them; with
# none of those cells left, sign-off found no hold miss between slices.
set slice_nets 0
foreach net [$block getNets] {
  set driven_by_slice 0
  set slice_loads 0
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven_by_slice [[$iterm getInst] isBlock]
    } elseif {[[$iterm getInst] isBlock]} {
      incr slice_loads
    } else {
      incr other_loads
    }
  }
  if {$driven_by_slice && $slice_loads > 0 && $other_loads == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
    incr slice_nets
  }
}
puts "nets between slices kept from repair: $slice_nets"

set clock_tree_built 1
read_sdc $top_sdc
estimate_parasitics -placement

report_clock_skew
report_corner_timing $build_dir/cts_before_repair.rpt

# The flow's slew limit stands 20% below sign-off's 320 ps
repair_design -slew_margin 20 -cap_margin 20

# Setup repair keeps the AHB registers on hclk alone, as in placement, and
# leaves the shift paths to their 10 ns period, where the functional budget
# of a chain end would only pull repair away from real paths
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Hold is repaired in every mode, the shift paths between the trees above all
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
puts "hold cells before repair: [hold_cell_count]"
hold_at_loads 10 150 4 placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
puts "hold cells after repair: [hold_cell_count]"

# A delay cell goes in at the driver, ahead of every load that needs delay,
# and can take a whole long net (hold9483 drove 62.7 fF at 1.5 ns of slew at
# sign-off, runs/closure_pass.rst, section 7), so slew and capacitance are
# repaired again behind it
repair_design -slew_margin 20 -cap_margin 20

# The tree builder can put a buffer over a slice, far from any free row
# (DPL-0036 on clkbuf_2_1_1_clk with the default reach)
detailed_placement -max_displacement {3000 600}
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_corner_timing $build_dir/cts_timing.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $build_dir/cts.odb
