# ============================================================================
# global_route.tcl  top global routing
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] hold_loads.tcl]
source [file join [file dirname [info script]] route_gaps.tcl]

set build_dir $::env(TOP_BUILD)

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

set clock_tree_built 1
set repair_all_modes 1
open_stage_corners $build_dir/cts.odb $::env(TOP_SDC) {SS FF} \
  [dict create SS $::env(SLICE_LIB_SS) FF $::env(SLICE_LIB_FF)]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# M2 carries the cells' pin access and M5 to M7 the grid's straps, so those
# layers get less of their capacity
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
block_slice_gaps

# The top cannot route over a slice: in the pass without rows between the
# slice columns, every one of the 1,541 overflow regions of ten congestion
# iterations lay over a slice, on eight nets that ran straight across one
# (the scan outputs from the channel edge of slice (0,3) to their south pins,
# and wires from the channel between the rows to the south strip). Their
# way round through the channels is about 140 um longer, and the router
# takes it only after more iterations, so it gets the default fifty.
global_route \
  -guide_file $build_dir/route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $build_dir/congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_corner_timing $build_dir/global_route_before_repair.rpt

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------

# The resizer reroutes the nets that it changes. After the slew repair the
# whole top is routed again with the congestion iterations of the first
# route: on the build of 82233c0 the first route ended with no overflow and
# -157.8 ps of setup, and an incremental route of the 306 repaired nets and
# the moved cells, which keeps every other net where it lies, ended with
# congestion (GRT-0115) and setup at -1,565 ps at the egress input
# registers (u_egress.in_handle_q[81]), the nets from the column-3 slices'
# east edges (runs/closure_pass.rst, section 10).
#
# The nets from a slice's pin to the top's registers are kept from this
# repair. On that build it put long-wire repeaters on them (wire7460, a
# BUFx24, on an egress output of slice (0,3)), which legalising moved up to
# 142 um, as the rows beside the slices' edges are full: the slice pin then
# drove 130.6 fF and the repeater had 1,739 ps of slew. Their delay cells for
# hold go at their loads (hold_at_loads), and the cells that they drive
# were chosen at the tree stage.
proc keep_slice_nets {} {
  global block
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isBlock]} {
        $net setDoNotTouch 1
        lappend kept $net
        break
      }
    }
  }
  puts "nets from slices to top loads kept from the slew repair: [llength $kept]"
  return $kept
}
proc free_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
set kept_nets [keep_slice_nets]
repair_design -slew_margin 20 -cap_margin 20
free_nets $kept_nets
detailed_placement -max_displacement {3000 600}
global_route \
  -guide_file $build_dir/route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $build_dir/congestion_slew_repair.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports {test_mode scan_en}]

# With the egress registers of 685a84f the whole top routes in about two
# minutes, so every repair below is followed by a whole route and a new
# estimate; the incremental routes that stood here had not routed the setup
# repair's changes at all. The estimator keeps a list of the nets that
# changed since its last estimate, which the placement estimate empties and
# the global-route estimate does not: after hold_at_loads had edited the
# database, the next repair stopped on that list (EST-0104, "inconsistent
# parasitics state"), so a placement estimate goes first.
proc route_all {report} {
  global build_dir
  global_route \
    -guide_file $build_dir/route.guide \
    -congestion_iterations 50 \
    -congestion_report_file $build_dir/$report \
    -allow_congestion
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
route_all congestion_setup_repair.rpt

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
puts "hold cells before repair: [hold_cell_count]"
# One delay cell a load in each round, each round routed before the next
# one reads its timing
for {set round 0} {$round < 3} {incr round} {
  set added [hold_at_loads 10 150 1 none]
  if {$added == 0} {
    break
  }
  detailed_placement -max_displacement {3000 600}
  route_all congestion_hold_loads.rpt
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
puts "hold cells after repair: [hold_cell_count]"

# A delay cell goes in at the driver, ahead of every load that needs delay,
# and can take a whole long net (hold9483 drove 62.7 fF at 1.5 ns of slew at
# sign-off, runs/closure_pass.rst, section 7), so slew and capacitance are
# repaired again behind it; the nets from slices stay kept
set kept_nets [keep_slice_nets]
repair_design -slew_margin 20 -cap_margin 20
free_nets $kept_nets
detailed_placement -max_displacement {3000 600}
check_placement -verbose
global_connect
route_all congestion_repair.rpt

report_corner_timing $build_dir/global_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "functional mode:"
report_worst_slack -max
report_tns
unset_case_analysis [get_ports {test_mode scan_en}]

save_stage $build_dir/global_route.odb
