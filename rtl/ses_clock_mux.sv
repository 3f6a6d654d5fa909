// ============================================================================
// ses_clock_mux.sv  static clock select for test mode
// ============================================================================

module ses_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so the mux needs no glitch protection
  assign clk_out = test_mode ? test_clk : func_clk;

endmodule
