# ============================================================================
# touchup.tcl  second slice repair round, on the first round's routed database
# ============================================================================

# The first round (eco.tcl) routes every net again, so its last misses come
# from the new wires: in the tenth run one feedthrough missed its bound by
# 1.2 ps and one bank read register's hold by 0.24 ps at sign-off, each the
# only miss of its kind. This round repairs them on the extracted wires of
# that database, and only the nets whose pins change lose their wires, so
# the rest of the routing stands. Setup is repaired to 10 ps above zero,
# since the flow's extraction gave the feedthrough's sign-off slack to the
# picosecond.
#
# In the eleventh run the stream credit input missed hold at FF by 1.25 ps
# at sign-off (4.0 ps in the flow) with 24.8 ps of setup slack at SS (28.4
# in the flow), and hold repair put no delay cell on it (RSZ-0064), with a
# setup margin of 25 ps and again with 8. A delay cell costs about twice as
# much at SS as it gains at FF. The round therefore first gives each
# endpoint below 2 ps of hold one delay cell on its fastest path
# (flow/mend_hold.tcl), where setup keeps 8 ps; on that database a BUFx2 of
# the low threshold ahead of the register's D was estimated at +5.3 ps of
# hold and 9.1 ps of setup. Hold repair then keeps 8 ps of setup as well.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corners.tcl]

set build_dir $::env(SLICE_BUILD)

set clock_tree_built 1
set repair_all_modes 1
open_stage_corners $build_dir/eco_unfilled.odb $::env(SLICE_SDC) {SS FF}

# scan_en is timed in shift alone, as an input on clk. Its hold to the scan
# enables of registers on late leaves missed by up to 28.0 ps at SS (30
# endpoints) on the first database built with it timed, so this round
# repairs that hold as well. Its setup stays to the shift mode.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

set eco_input        eco_unfilled
set eco_output       touchup
set eco_reroute      changed
set eco_max_wire     0
set eco_setup_margin 10
set eco_hold_margin  5
set eco_hold_setup_margin 8
set eco_mend_hold    {2 {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}}
source [file join [file dirname [info script]] .. eco.tcl]
