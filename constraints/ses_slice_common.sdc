# ============================================================================
# ses_slice_common.sdc  clock, ports and derates of the sort slice
# ============================================================================

# Set by the mode file: clk_period, scan_input_budget, scan_output_budget (ps)

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram_256x64 has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# The abstract views are written without a driving cell, because the clock
# port's driver would otherwise be counted into every arc of the view.
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Registered ports, clk
# ----------------------------------------------------------------------------

# A registered port's path runs from the neighbour's register, across its own
# side of the neighbour and the channel, to this slice's register. Inputs get
# 520 ps outside and outputs 420 ps. The top derates the neighbour's clock to
# output by another 5%, and 35 ps remain for the channel.
set clk_outside [at_mean_arrival clk]

set registered_inputs [get_ports {ingest_in_* ingest_credit_in* slice_id* ctrl_enable bist_select bist_start rst_n}]
set registered_outputs [get_ports {ingest_out_* ingest_credit_out* stat_busy seal_max* seal_wait_max* bist_done bist_fail*}]

set_input_delay  {*}$clk_outside -max 520 $registered_inputs
set_input_delay  {*}$clk_outside -min 0   $registered_inputs
set_output_delay {*}$clk_outside -max 420 $registered_outputs
set_output_delay {*}$clk_outside -min 0   $registered_outputs

# ----------------------------------------------------------------------------
# Egress streams and credits, clk
# ----------------------------------------------------------------------------

# The own stream leaves through the feedthroughs of up to three slices to the
# east strip, and its credit returns the same way. Three feedthroughs of
# 160 ps and the east strip leave 230 ps inside this slice for each, and the
# top's own derate on the slice views still leaves the strip 136 ps.
set own_stream     [list]
set passed_streams [list]
foreach {field width} {valid 1 first 1 last 1 lanes 2 dest 3 key 64 handle 64} {
  for {set bit 0} {$bit < 4 * $width} {incr bit} {
    if {$bit < $width} {
      lappend own_stream [get_ports "egress_out_${field}\[$bit\]"]
    } else {
      lappend passed_streams [get_ports "egress_out_${field}\[$bit\]"]
    }
  }
}

set_input_delay  {*}$clk_outside -max 652 [get_ports {egress_credit_in[0]}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {egress_credit_in[0]}]
set_output_delay {*}$clk_outside -max 652 $own_stream
set_output_delay {*}$clk_outside -min 0   $own_stream

# The streams of the slices to the west and their credits cross this slice on
# buffers alone and are timed flat at the top, from a register in one slice to
# the east strip. Each slice may take 160 ps, so that three slices, the
# channels and the east strip close in one cycle.
set_max_delay 160 -from [get_ports egress_in_*] -to $passed_streams
set_max_delay 160 -from [get_ports {egress_credit_in[1] egress_credit_in[2] egress_credit_in[3]}] -to [get_ports egress_credit_out*]

# ----------------------------------------------------------------------------
# Scan, clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_outside -max $scan_input_budget  [get_ports scan_in*]
set_input_delay  {*}$clk_outside -min 0                   [get_ports scan_in*]
set_output_delay {*}$clk_outside -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0                   [get_ports scan_out*]
