// ============================================================================
// ses_bist_seq.sv  MBIST start and status between TAP and slices
// ============================================================================

module ses_bist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        tap_tck,
  input  logic        tap_trst_n,

  // TAP side, tck domain
  input  logic        tap_select,
  input  logic        tap_start,
  output logic        status_done,
  output logic [47:0] status_fail,

  // Slice side, clk domain
  output logic        bist_select,
  output logic        bist_claimed,
  output logic        bist_start,
  input  logic [7:0]  bist_done,
  input  logic [47:0] bist_fail
);

  logic select_sync;
  logic start_sync;
  logic start_delayed;
  logic start_prev;
  logic claimed_q;
  logic all_done;

  // SELECT and START into clk
  // They follow the TAP's registers alone. A core reset leaves the TAP as it
  // is, so clearing these would show the core a falling SELECT and then a
  // new rising START.
  ses_sync u_select_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (tap_select),
    .sync_out (select_sync)
  );

  ses_sync u_start_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (tap_start),
    .sync_out (start_sync)
  );

  assign bist_select = select_sync;

  // Start pulse
  // START is delayed one more cycle than SELECT, so a write that sets both
  // at once still finds SELECT high when the edge is seen. The edge
  // registers take no core reset either, for the reason above.
  always_ff @(posedge clk) begin
    start_delayed <= start_sync;
    start_prev    <= start_delayed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_delayed & ~start_prev & select_sync;
    end
  end

  // Banks claimed since the last core reset
  // Once the BIST has had the banks, the stored runs are not trusted until
  // the next core reset, so the link stays down until then. The claim takes
  // the port reset, one cycle ahead of the core reset, as the link flop that
  // it holds down does: the egress registers the claim on arrival, so the
  // copy that the link flop reads at the edge at which the ports leave reset
  // is then already cleared, also after a reset of two edges.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      claimed_q <= select_sync;
    end else begin
      claimed_q <= claimed_q | select_sync;
    end
  end

  assign bist_claimed = claimed_q | select_sync;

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
  // TRST clears only this side. A status read needs an IR scan first, which
  // takes longer than DONE and the fail bits take to come back.
  logic done_sync;

  ses_sync u_done_sync (
    .clk      (tap_tck),
    .rst_n    (tap_trst_n),
    .async_in (all_done),
    .sync_out (done_sync)
  );

  // Fail bits held in tck
  // The slices clear their fail bits at a core reset or a new start, two TCK
  // edges before the synchronized DONE can fall. The bits are therefore
  // copied in the first cycle of the synchronized DONE and held while it
  // stays high. DONE is shown only after three more edges: a core reset or
  // start that cleared the bits before the copy has by then taken DONE low
  // through the synchronizer, so DONE never qualifies a cleared copy.
  localparam int DONE_CONFIRM_EDGES = 3;

  logic [1:0]  done_edges_q;
  logic [47:0] fail_held_q;

  always_ff @(posedge tap_tck) begin
    if (!tap_trst_n || !done_sync) begin
      done_edges_q <= 2'd0;
      fail_held_q  <= 48'd0;
      status_done  <= 1'b0;
    end else begin
      if (done_edges_q == 2'd0) begin
        fail_held_q <= bist_fail;
      end
      if (done_edges_q != 2'(DONE_CONFIRM_EDGES)) begin
        done_edges_q <= done_edges_q + 2'd1;
      end
      status_done <= (done_edges_q == 2'(DONE_CONFIRM_EDGES));
    end
  end

  assign status_fail = fail_held_q & {48{status_done}};

endmodule
