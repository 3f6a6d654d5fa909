# ============================================================================
# ses_top_shift.sdc  scan shift mode of the sender top
# ============================================================================

set clk_period   10000
set in_test_mode 1
set in_shift_mode 1

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift runs at 100 MHz on the clk pin with test_mode held high. scan_en is
# not held: it is an input on clk with the scan ports' budget, so that its
# paths to the scan enables, the clock gates' test enables and the scan_out
# gates are timed.
set_case_analysis 1 [get_ports test_mode]

# Shift leaves the banks with the slices. The select is held at the slice
# pins only, so that the chain link through its synchronizer stays timed.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name == ses_slice" *] -filter "name == bist_select"]

source [file join [file dirname [info script]] ses_top_common.sdc]

# scan_en gets the 4 ns budget of the scan ports
set_input_delay {*}$clk_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0            [get_ports scan_en]
