// ============================================================================
// ses_reset_sync.sv  core reset synchronizer with test bypass
// ============================================================================

module ses_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Both edges of the port reset are synchronized, so assertion reaches
  // every register on a clock edge and the reset tree is timed as a clk path.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan controls the reset from its port through the first stage, so that
  // in the test modes the reset leaves a register near the port, as it does
  // in functional mode. Straight from the port, its way to the eight slices
  // missed capture timing by 682.8 ps at SS after the 40% port budget
  // (runs/top_route.rst).
  assign rst_n_out = test_mode ? stage1 : stage2;

endmodule
