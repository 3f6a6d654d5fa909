// ============================================================================
// ses_ahb_regs.sv  AHB-Lite registers and their crossings to clk
// ============================================================================

module ses_ahb_regs
  import ses_pkg::*;
(
  // AHB-Lite, hclk domain
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Core, clk domain
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_pin,
  output logic         ctrl_enable,
  output logic         flush_request,
  input  logic         flush_taken,
  input  logic [31:0]  tags_in,
  input  logic [31:0]  tags_out,
  input  logic [31:0]  runs_out,
  input  logic         link_up,
  input  logic         credit_error,
  input  logic [95:0]  seal_max,
  input  logic [95:0]  seal_wait_max,
  input  logic [7:0]   slice_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h5E50_0100;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_TAGS_IN       = 10'h004;
  localparam logic [9:0] ADDR_TAGS_OUT      = 10'h005;
  localparam logic [9:0] ADDR_RUNS_OUT      = 10'h006;
  localparam logic [9:0] ADDR_SEAL_MAX      = 10'h008;
  localparam logic [9:0] ADDR_SEAL_WAIT_MAX = 10'h009;

  // Snapshot word: {slice_busy, credit_error, busy, link_up, seal_wait_max, seal_max, runs_out, tags_out, tags_in}
  localparam int SNAPSHOT_BITS = 3 * 32 + 2 * SEAL_BITS + 3 + 8;

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  // hresetn is released on an hclk edge, so it resets these registers
  // directly and the first address phase after it is taken.
  logic       transfer;
  logic       write_q;
  logic [9:0] address_q;
  logic       unused_bus_bits;

  assign transfer      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // Byte lanes, SEQ and upper write data are not used by this slave
  assign unused_bus_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:2]};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q   <= 1'b0;
      address_q <= '0;
    end else begin
      write_q <= transfer & ahb_hwrite & (ahb_hsize == 3'b010);
      if (transfer) begin
        address_q <= ahb_haddr[11:2];
      end
    end
  end

  // Control register
  logic enable_q;
  logic flush_write;

  assign flush_write = write_q & (address_q == ADDR_CTRL) & ahb_hwdata[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable_q <= 1'b0;
    end else if (write_q && (address_q == ADDR_CTRL)) begin
      enable_q <= ahb_hwdata[0];
    end
  end

  // ==========================================================================
  // Enable to clk
  // ==========================================================================

  // Not cleared by core reset, so ingest can resume in the first cycle after it
  ses_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (enable_q),
    .sync_out (ctrl_enable)
  );

  // ==========================================================================
  // Flush request, four-phase handshake
  // ==========================================================================

  logic flush_pending_q;
  logic flush_again_q;
  logic flush_req_q;
  logic flush_ack_hclk;
  logic flush_req_clk;
  logic flush_ack_q;

  // A write while the request is up may have come after the marker, so it
  // starts another flush rather than joining this one.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      flush_pending_q <= 1'b0;
      flush_again_q   <= 1'b0;
      flush_req_q     <= 1'b0;
    end else if (flush_req_q && flush_ack_hclk) begin
      flush_req_q     <= 1'b0;
      flush_pending_q <= flush_again_q | flush_write;
      flush_again_q   <= 1'b0;
    end else begin
      if (flush_write) begin
        flush_pending_q <= 1'b1;
      end
      if (flush_write && flush_req_q) begin
        flush_again_q <= 1'b1;
      end
      if (flush_pending_q && !flush_req_q && !flush_ack_hclk) begin
        flush_req_q <= 1'b1;
      end
    end
  end

  // Each side of a handshake takes only its own domain's reset at most, so
  // that neither side sees the other's state change when it resets. A
  // request seen during core reset is carried out once the reset ends, and
  // one already acknowledged is not taken again.
  ses_sync u_flush_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (flush_req_q),
    .sync_out (flush_req_clk)
  );

  always_ff @(posedge clk) begin
    flush_ack_q <= flush_req_clk & (flush_ack_q | flush_taken);
  end

  assign flush_request = flush_req_clk & ~flush_ack_q;

  ses_sync u_flush_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (flush_ack_q),
    .sync_out (flush_ack_hclk)
  );

  // ==========================================================================
  // Seal maxima, clk domain
  // ==========================================================================

  // The slice outputs come from across the die, so they are registered on
  // arrival, and the compare tree of the maxima then takes one level per cycle.
  logic [95:0]          seal_in_q;
  logic [95:0]          seal_wait_in_q;
  logic [SEAL_BITS-1:0] seal_pair_q      [4];
  logic [SEAL_BITS-1:0] seal_wait_pair_q [4];
  logic [SEAL_BITS-1:0] seal_quad_q      [2];
  logic [SEAL_BITS-1:0] seal_wait_quad_q [2];
  logic [SEAL_BITS-1:0] seal_max_q;
  logic [SEAL_BITS-1:0] seal_wait_max_q;
  logic [7:0]           slice_busy_q;

  function automatic logic [SEAL_BITS-1:0] larger(input logic [SEAL_BITS-1:0] a, input logic [SEAL_BITS-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // The slices reset their outputs a cycle ahead of this block
  always_ff @(posedge clk) begin
    seal_in_q      <= seal_max;
    seal_wait_in_q <= seal_wait_max;
    slice_busy_q   <= slice_busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 4; pair++) begin
        seal_pair_q[pair]      <= '0;
        seal_wait_pair_q[pair] <= '0;
      end
      for (int quad = 0; quad < 2; quad++) begin
        seal_quad_q[quad]      <= '0;
        seal_wait_quad_q[quad] <= '0;
      end
      seal_max_q      <= '0;
      seal_wait_max_q <= '0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        seal_pair_q[pair]      <= larger(seal_in_q[24*pair +: 12], seal_in_q[24*pair+12 +: 12]);
        seal_wait_pair_q[pair] <= larger(seal_wait_in_q[24*pair +: 12], seal_wait_in_q[24*pair+12 +: 12]);
      end
      for (int quad = 0; quad < 2; quad++) begin
        seal_quad_q[quad]      <= larger(seal_pair_q[2*quad], seal_pair_q[2*quad+1]);
        seal_wait_quad_q[quad] <= larger(seal_wait_pair_q[2*quad], seal_wait_pair_q[2*quad+1]);
      end
      seal_max_q      <= larger(seal_quad_q[0], seal_quad_q[1]);
      seal_wait_max_q <= larger(seal_wait_quad_q[0], seal_wait_quad_q[1]);
    end
  end

  // ==========================================================================
  // Status snapshot, clk to hclk
  // ==========================================================================

  // hclk raises a request, clk captures its values and acknowledges, and hclk
  // copies them while the acknowledge is up. The clk copy changes only on a
  // new request, so it is stable whenever hclk reads it. The loop keeps
  // running through a core reset, so values taken in reset are zero, and
  // through hresetn, so the first read after it returns the running core's
  // values. Only a reset of both domains, as at power-up, clears it: hresetn
  // low while hclk sees the rst_n pin low. At power-up both are low together
  // across at least three hclk edges (integration notes 3.2), so the clear
  // starts at the third.
  logic                     snapshot_req_q;
  logic                     snapshot_ack_hclk;
  logic                     snapshot_req_clk;
  logic                     snapshot_ack_q;
  logic [SNAPSHOT_BITS-1:0] snapshot_clk_q;
  logic [SNAPSHOT_BITS-1:0] snapshot_hclk_q;
  logic                     busy;

  // The tag and run counts, the credit error and link_up come from the
  // ingest unit at the west end of the die and the egress unit at the east
  // end. They are registered on arrival, so that the busy compare and the
  // snapshot select stand in a cycle of their own. The units reset them a
  // cycle ahead of this block, as the slices do their seal times.
  logic [31:0]              tags_in_q;
  logic [31:0]              tags_out_q;
  logic [31:0]              runs_out_q;
  logic                     credit_error_q;
  logic                     link_up_q;

  always_ff @(posedge clk) begin
    tags_in_q      <= tags_in;
    tags_out_q     <= tags_out;
    runs_out_q     <= runs_out;
    credit_error_q <= credit_error;
    link_up_q      <= link_up;
  end

  assign busy = (tags_in_q != tags_out_q);

  // Core reset as seen from hclk
  // The rst_n pin is synchronized on its own, since the core reset comes
  // three clk edges after it and holds its power-up value until then. A
  // reset of both domains also clears CORE_READY, which then follows the
  // core reset.
  logic core_ready;
  logic pin_ready;
  logic both_reset;

  ses_sync u_pin_ready_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (rst_n_pin),
    .sync_out (pin_ready)
  );

  assign both_reset = ~hresetn & ~pin_ready;

  // The clear holds for seven hclk cycles after the reset of both domains.
  // With a clk period of at most twice the hclk period, the clk side has by
  // then followed the cleared request through its three flops, and the core
  // reset, which holds its power-up value for three clk edges, has reached
  // u_core_ready_sync. hresetn therefore needs no more than the three edges
  // in which hclk sees rst_n low.
  //
  // The two synchronizers that hclk reads from the clk side clear on the
  // reset of both domains alone, so that no hclk register acts between their
  // stages. Their outputs are masked instead, for the seven cycles of the
  // clear and the two after it in which their stages still hold values
  // sampled during the clear: CORE_READY reads zero and the acknowledge reads
  // high, as if the stages had been cleared with the loop.
  logic [3:0] clear_hold_q;
  logic       loop_clear;
  logic       sync_mask;

  always_ff @(posedge hclk) begin
    if (both_reset) begin
      clear_hold_q <= 4'd9;
    end else if (clear_hold_q != 4'd0) begin
      clear_hold_q <= clear_hold_q - 4'd1;
    end
  end

  assign loop_clear = both_reset | (clear_hold_q > 4'd2);
  assign sync_mask  = (clear_hold_q != 4'd0);

  logic core_ready_sync;

  ses_sync u_core_ready_sync (
    .clk      (hclk),
    .rst_n    (~both_reset),
    .async_in (rst_n),
    .sync_out (core_ready_sync)
  );

  assign core_ready = core_ready_sync & ~sync_mask;

  always_ff @(posedge hclk) begin
    if (loop_clear) begin
      snapshot_req_q <= 1'b0;
    end else if (snapshot_req_q == snapshot_ack_hclk) begin
      snapshot_req_q <= ~snapshot_req_q;
    end
  end

  ses_sync u_snapshot_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (snapshot_req_q),
    .sync_out (snapshot_req_clk)
  );

  always_ff @(posedge clk) begin
    snapshot_ack_q <= snapshot_req_clk;
  end

  always_ff @(posedge clk) begin
    if (snapshot_req_clk && !snapshot_ack_q) begin
      snapshot_clk_q <= {slice_busy_q, credit_error_q, busy, link_up_q, seal_wait_max_q, seal_max_q, runs_out_q,
                         tags_out_q, tags_in_q};
    end
  end

  // The acknowledge clears high, so after a reset of both domains hclk waits
  // until it has seen the clk side's acknowledge low, and so never takes an
  // acknowledge left from power-up, or from before the reset, as the answer
  // to its first request.
  logic [1:0] snapshot_ack_sync_q;

  always_ff @(posedge hclk) begin
    if (both_reset) begin
      snapshot_ack_sync_q <= 2'b11;
    end else begin
      snapshot_ack_sync_q <= {snapshot_ack_sync_q[0], snapshot_ack_q};
    end
  end

  assign snapshot_ack_hclk = snapshot_ack_sync_q[1] | sync_mask;

  always_ff @(posedge hclk) begin
    if (loop_clear) begin
      snapshot_hclk_q <= '0;
    end else if (snapshot_req_q && snapshot_ack_hclk) begin
      snapshot_hclk_q <= snapshot_clk_q;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [SNAPSHOT_BITS-1:0] core_values;
  logic [31:0]              tags_in_hclk;
  logic [31:0]              tags_out_hclk;
  logic [31:0]              runs_out_hclk;
  logic [SEAL_BITS-1:0]     seal_max_hclk;
  logic [SEAL_BITS-1:0]     seal_wait_max_hclk;
  logic                     link_up_hclk;
  logic                     busy_hclk;
  logic                     credit_error_hclk;
  logic [7:0]               slice_busy_hclk;

  // clk-domain values read as zero while the core is in reset
  assign core_values = snapshot_hclk_q & {SNAPSHOT_BITS{core_ready}};

  assign {slice_busy_hclk, credit_error_hclk, busy_hclk, link_up_hclk, seal_wait_max_hclk, seal_max_hclk,
          runs_out_hclk, tags_out_hclk, tags_in_hclk} = core_values;

  always_comb begin
    case (address_q)
      ADDR_ID:            ahb_hrdata = BLOCK_ID;
      ADDR_CTRL:          ahb_hrdata = {31'd0, enable_q};
      ADDR_STATUS:        ahb_hrdata = {16'd0, slice_busy_hclk, 3'd0, credit_error_hclk, busy_hclk, flush_pending_q,
                                        link_up_hclk, core_ready};
      ADDR_TAGS_IN:       ahb_hrdata = tags_in_hclk;
      ADDR_TAGS_OUT:      ahb_hrdata = tags_out_hclk;
      ADDR_RUNS_OUT:      ahb_hrdata = runs_out_hclk;
      ADDR_SEAL_MAX:      ahb_hrdata = {20'd0, seal_max_hclk};
      ADDR_SEAL_WAIT_MAX: ahb_hrdata = {20'd0, seal_wait_max_hclk};
      default:            ahb_hrdata = 32'd0;
    endcase
  end

endmodule
