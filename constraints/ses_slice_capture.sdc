# ============================================================================
# ses_slice_capture.sdc  at-speed scan capture mode of the sort slice
# ============================================================================

set clk_period         909
set scan_input_budget  520
set scan_output_budget 420

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture pulses clk at speed with every register in its functional path.
# The BIST select comes from scanned registers, so it is left free and the
# capture paths through the BIST muxes into the banks are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ses_slice_common.sdc]
