# ============================================================================
# ses_slice_mbist.sdc  memory BIST mode of the sort slice
# ============================================================================

set clk_period         909
set scan_input_budget  520
set scan_output_budget 420

source [file join [file dirname [info script]] ses_hold.tcl]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs in functional clocking, with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST runs with the core out of reset, which lets the select reach its
# port register without the reset term
set_case_analysis 1 [get_ports rst_n]

# The March C- controller drives every bank while bist_select is high, so it
# is held high at the port and at the registers that copy it
hold_with_copies [get_ports bist_select] 1

source [file join [file dirname [info script]] ses_slice_common.sdc]
