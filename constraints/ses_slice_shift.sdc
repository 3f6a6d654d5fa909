# ============================================================================
# ses_slice_shift.sdc  scan shift mode of the sort slice
# ============================================================================

set clk_period         10000
set scan_input_budget  4000
set scan_output_budget 4000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift runs at 100 MHz on the clk pin with every scanned register in its
# chain, so test_mode and scan_en are held high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The banks stay with the slice logic during shift. The select is held at the
# port only, so that the chain links through its registers stay timed.
set_case_analysis 0 [get_ports bist_select]

source [file join [file dirname [info script]] ses_slice_common.sdc]
