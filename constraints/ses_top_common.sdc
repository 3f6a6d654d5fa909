# ============================================================================
# ses_top_common.sdc  clocks, ports and crossings of the sender top
# ============================================================================

# Set by the mode file: clk_period (ps), in_test_mode and in_shift_mode (0 or 1)

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tap_tck]

# In the test modes the AHB registers run on clk through the test clock mux,
# so hclk is created only where it reaches them.
if {!$in_test_mode} {
  create_clock -name hclk -period 2000 [get_ports hclk]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ingest, clk
# ----------------------------------------------------------------------------

set clk_outside [at_mean_arrival clk]

set ingest_inputs  [get_ports {ingest_valid ingest_lanes* ingest_key* ingest_handle*}]
set ingest_outputs [get_ports ingest_ready]

set_input_delay  {*}$clk_outside -max 410 $ingest_inputs
set_input_delay  {*}$clk_outside -min 0   $ingest_inputs
set_output_delay {*}$clk_outside -max 410 $ingest_outputs
set_output_delay {*}$clk_outside -min 0   $ingest_outputs

# ----------------------------------------------------------------------------
# Egress, clk
# ----------------------------------------------------------------------------

set egress_inputs  [get_ports egress_credit]
set egress_outputs [get_ports {egress_valid egress_dest* egress_lanes* egress_first egress_last
                               egress_key* egress_handle* egress_link_up}]

set_input_delay  {*}$clk_outside -max 590 $egress_inputs
set_input_delay  {*}$clk_outside -min 0   $egress_inputs
set_output_delay {*}$clk_outside -max 590 $egress_outputs
set_output_delay {*}$clk_outside -min 0   $egress_outputs

# ----------------------------------------------------------------------------
# AHB-Lite, hclk (clk in the test modes)
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*
                            hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

if {$in_test_mode} {
  set ahb_outside $clk_outside
  set ahb_budget  [expr {0.4 * $clk_period}]
} else {
  set ahb_outside [at_mean_arrival hclk]
  set ahb_budget  800
}

set_input_delay  {*}$ahb_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0           $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0           $ahb_outputs

# The flow leaves test_mode free, so clk also reaches the AHB registers
# through the test clock mux and meets the hclk budgets of the ports under
# the crossing bound, an 800 ps input or output delay inside 909 ps. No mode
# has such a path: in functional mode the mux passes only hclk, and in the
# test modes hclk is no clock and the ports take their budget on clk. No AHB
# port reaches a clk register, or is reached from one, except through the
# mux, so the flow cuts exactly these pairings.
if {!$in_test_mode && [info exists ::repair_all_modes] && $::repair_all_modes} {
  set_false_path -from $ahb_inputs -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -to $ahb_outputs
}

# ----------------------------------------------------------------------------
# TAP, tck
# ----------------------------------------------------------------------------

set tck_outside [at_mean_arrival tck]

set_input_delay  {*}$tck_outside -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tck_outside -min 0     [get_ports {tap_tms tap_tdi}]

# TDO is launched on the falling edge of tck, and its budget counts from there
set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0     [get_ports tap_tdo]

# ----------------------------------------------------------------------------
# Scan, clk
# ----------------------------------------------------------------------------

set scan_budget [expr {0.4 * $clk_period}]

set_input_delay  {*}$clk_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$clk_outside -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0            [get_ports scan_out*]

# The hops between slices, and through the lockup latches, carry data only in
# shift: the chain file generator (scripts/write_scan_chains.py, its scan-only
# check) shows that a slice's scan_out and each lockup latch reach only scan
# inputs, latch data pins and scan_out ports. Outside shift scan_en is low, so
# no register takes these values, while a slice's scan_out, launched from its
# lockup latch on the falling edge, would be held to half a 909 ps cycle.
# Their setup is therefore timed in shift alone; hold stays timed everywhere.
if {!$in_shift_mode} {
  # The scan ports likewise: the chain file generator's scan-only check shows
  # that each scan_in reaches only SI pins, lockup latch data pins and slice
  # scan inputs, whose registers take them with scan_en high alone; each
  # scan_out is driven by a slice's scan_out, which the slice gates with
  # scan_en, through the port buffer. Timed against the functional budget, a
  # chain's far end missed by 592.1 ps at scan_in[1] and 526.4 ps at
  # scan_out[6] (runs/closure_pass.rst, section 7), on paths that carry no
  # data outside shift. Their hold stays timed.
  # Before the scan stitch the scan_in ports drive nothing
  set scan_in_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]
  if {[llength $scan_in_loads] > 0} {
    set_false_path -setup -from [get_ports scan_in*]
  }
  set_false_path -setup -to [get_ports scan_out*]
  # Slice scan inputs: the next slice's first scan flop, or its lockup latch
  set_false_path -setup -to [get_pins -of_objects [get_cells -filter "ref_name == ses_slice" *] \
                                       -filter "name =~ scan_in*"]
  # Top lockup latches between slice segments
  set scan_lockups [get_cells -quiet scan_lockup_*]
  if {[llength $scan_lockups] > 0} {
    # Their data pins take only a slice's scan_out or a top segment's last flop
    set_false_path -setup -to [get_pins -of_objects $scan_lockups -filter "name == D"]
  }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk and enters through the two-flop reset
# synchronizer, so it gets a bound instead of a budget, and no hold check. In
# the test modes the synchronizer is bypassed and the port is timed on clk.
# The flow times the port on clk as in the test modes, so that hold repair
# reaches it: left to the functional bound, which cuts hold, the path into
# the synchronizer's first stage missed hold by 153.1 ps in shift at sign-off
# (runs/closure_pass.rst, section 7).
if {$in_test_mode || ([info exists ::repair_all_modes] && $::repair_all_modes)} {
  set_input_delay {*}$clk_outside -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0            [get_ports rst_n]
} else {
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# tap_trst_n clears the TAP asynchronously and needs no tck edge. It is
# released while TMS is high, so the TAP stays in Test-Logic-Reset across the
# release. The path is bounded by half a tck period and its removal check cut.
set_max_delay -ignore_clock_latency 10000 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every signal between clk and tck passes a two-flop synchronizer, or is BIST
# fail data, which tck copies while it is held and the synchronized DONE is
# high. Wires into tck are bounded by half a tck period, since the fail bits
# come from every slice, and wires into clk by one clk period. Hold is not
# checked across.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Between clk and hclk every control bit passes a two-flop synchronizer, and
# the status snapshot is held while its synchronized acknowledge qualifies the
# copy. The wires are bounded by one clk period, without hold checks.
if {!$in_test_mode} {
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}
