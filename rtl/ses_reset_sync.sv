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

  // Scan controls the reset from its port
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
