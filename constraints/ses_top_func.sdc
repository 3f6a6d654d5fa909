# ============================================================================
# ses_top_func.sdc  functional mode of the sender top
# ============================================================================

set clk_period   909
set in_test_mode 0
set in_shift_mode 0

source [file join [file dirname [info script]] ses_hold.tcl]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow sets repair_all_modes, so that repair also buffers the nets that
# the modes hold and keeps the shift paths timed. Sign-off holds them.
if {![info exists ::repair_all_modes] || !$::repair_all_modes} {

  # Functional use holds test_mode and scan_en low, as the interface states
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The banks stay with the slices, so the BIST select is held low where it
  # leaves its synchronizer
  set slice_select [get_pins -of_objects [get_cells -filter "ref_name == ses_slice" *] -filter "name == bist_select"]
  hold_at_register [lindex $slice_select 0] 0
}
# The scan ports' setup outside shift is cut in ses_top_common.sdc, for the
# flow too: a chain's far end against the functional budget had drawn repair
# away from real paths (-205.1 ps at scan_in[1] in placement).

source [file join [file dirname [info script]] ses_top_common.sdc]
