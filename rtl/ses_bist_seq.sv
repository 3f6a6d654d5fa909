// ============================================================================
// ses_bist_seq.sv  MBIST start and status between TAP and slices
// ============================================================================

module ses_bist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_tck,
  input  logic        tap_trst_n,

  // TAP side, tck domain
  input  logic        tap_select,
  input  logic        tap_start,
  output logic        status_done,
  output logic [47:0] status_fail,

  // Slice side, clk domain
  output logic        bist_select,
  output logic        bist_start,
  input  logic [7:0]  bist_done,
  input  logic [47:0] bist_fail
);

  logic select_sync;
  logic start_sync;
  logic start_delayed;
  logic start_prev;
  logic all_done;

  // SELECT and START into clk
  ses_sync u_select_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_select),
    .sync_out (select_sync)
  );

  ses_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (tap_start),
    .sync_out (start_sync)
  );

  assign bist_select = select_sync;

  // Start pulse
  // START is delayed one more cycle than SELECT, so a write that sets both
  // at once still finds SELECT high when the edge is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      start_prev    <= 1'b0;
      bist_start    <= 1'b0;
    end else begin
      start_delayed <= start_sync;
      start_prev    <= start_delayed;
      bist_start    <= start_delayed & ~start_prev & select_sync;
    end
  end

  // All slices done
  // The done bits come from every slice across the die, so they are
  // registered here before they are combined.
  logic [7:0] slice_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done_q <= 8'b0;
      all_done     <= 1'b0;
    end else begin
      slice_done_q <= bist_done;
      all_done     <= &slice_done_q;
    end
  end

  // DONE into tck
  // DONE of an earlier run clears here within three TCK cycles of a new
  // START, sooner than an IR scan can select MBIST_STATUS again.
  ses_sync u_done_sync (
    .clk      (tap_tck),
    .rst_n    (tap_trst_n),
    .async_in (all_done),
    .sync_out (status_done)
  );

  // Fail bits are held while DONE is high, so DONE qualifies them
  assign status_fail = bist_fail & {48{status_done}};

endmodule
