# ============================================================================
# ses_slice_shift.sdc  scan shift mode of the sort slice
# ============================================================================

set clk_period         10000
set scan_input_budget  4000
set scan_output_budget 4000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift runs at 100 MHz on the clk pin with test_mode held high. scan_en is
# not held: it is an input on clk with the scan ports' budget, so that its
# paths to the scan enables, the clock gates' test enables and the scan_out
# gates are timed.
set_case_analysis 1 [get_ports test_mode]

# The banks stay with the slice logic during shift. The select is held at the
# port only, so that the chain links through its registers stay timed.
set_case_analysis 0 [get_ports bist_select]

source [file join [file dirname [info script]] ses_slice_common.sdc]

# scan_en gets the 4 ns budget of the scan ports
set_input_delay {*}$clk_outside -max $scan_input_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0                  [get_ports scan_en]
