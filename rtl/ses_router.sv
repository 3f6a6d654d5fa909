// ============================================================================
// ses_router.sv  slice credits and broadcast of routed beats
// ============================================================================

module ses_router
  import ses_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Buffer head from ingest
  input  logic         head_valid,
  input  logic         head_flush,
  input  logic [3:0]   head_lanes,
  input  logic [31:0]  head_slice,
  input  logic [5:0]   head_same_slice,
  input  logic [23:0]  head_dest,
  input  logic [127:0] head_key,
  input  logic [127:0] head_handle,
  output logic         head_pop,

  // Broadcast to column 0 of both rows
  output logic [3:0]   broadcast_valid,
  output logic         broadcast_flush,
  output logic [23:0]  broadcast_dest,
  output logic [127:0] broadcast_key,
  output logic [127:0] broadcast_handle,

  // Credits from column 0 of each row, two bits per column
  input  logic [7:0]   credit_row0,
  input  logic [7:0]   credit_row1
);

  // Counts 0 to SLICE_QUEUE_DEPTH
  localparam int CREDIT_BITS = 5;

  // ==========================================================================
  // Slice credits
  // ==========================================================================

  // Credits taken by the sends of one cycle are registered and subtracted in
  // the next, which keeps the lane selection off the counter's adder. The
  // comparisons the selection needs are registered with the count, so only a
  // small select by the registered use is left in front of it. Returned
  // credits come from column 0 late in the cycle, so they are registered at
  // the router and counted from the second cycle after they arrive.
  logic [CREDIT_BITS-1:0] credits_q   [SLICES];
  logic [CREDIT_BITS-1:0] credits_now [SLICES];
  logic [CREDIT_BITS-1:0] credits_next [SLICES];
  logic [4:1]             credits_at_least_q [SLICES];
  logic [1:0]             used_q      [SLICES];
  logic [1:0]             used        [SLICES];
  logic [15:0]            credit_returned;
  logic [SLICES-1:0]      has_one;
  logic [SLICES-1:0]      has_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= {credit_row1, credit_row0};
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credits_now[s]  = credits_q[s] - CREDIT_BITS'(used_q[s]);
      credits_next[s] = credits_now[s] + CREDIT_BITS'(credit_returned[2*s]) + CREDIT_BITS'(credit_returned[2*s+1]);
      case (used_q[s])
        2'd0: begin
          has_one[s] = credits_at_least_q[s][1];
          has_two[s] = credits_at_least_q[s][2];
        end
        2'd1: begin
          has_one[s] = credits_at_least_q[s][2];
          has_two[s] = credits_at_least_q[s][3];
        end
        default: begin
          has_one[s] = credits_at_least_q[s][3];
          has_two[s] = credits_at_least_q[s][4];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credits_q[s]          <= CREDIT_BITS'(SLICE_QUEUE_DEPTH);
        credits_at_least_q[s] <= 4'b1111;
        used_q[s]             <= 2'd0;
      end else begin
        credits_q[s] <= credits_next[s];
        for (int k = 1; k <= 4; k++) begin
          credits_at_least_q[s][k] <= (credits_next[s] >= CREDIT_BITS'(k));
        end
        used_q[s] <= used[s];
      end
    end
  end

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  // Lanes of the head beat already sent in earlier cycles
  logic [3:0] sent_q;
  logic [3:0] remaining;
  logic [3:0] send;
  logic       flush_go;

  // Bit of a lane pair in head_same_slice
  function automatic int pair_index(input int first, input int second);
    return (first == 0) ? second - 1 : first + second;
  endfunction

  assign remaining = (head_valid && !head_flush) ? (head_lanes & ~sent_q) : 4'b0000;

  // A lane goes when fewer earlier lanes of the same slice are still waiting
  // than the slice can take this cycle (two tags and its credits), so the
  // tags of one slice leave in lane order.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] rank;
      logic       under_limit;
      rank = 2'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (remaining[earlier] && head_same_slice[pair_index(earlier, lane)]) begin
          rank = rank + 2'd1;
        end
      end
      case (rank)
        2'd0:    under_limit = |(head_slice[8*lane +: 8] & has_one);
        2'd1:    under_limit = |(head_slice[8*lane +: 8] & has_two);
        default: under_limit = 1'b0;
      endcase
      send[lane] = remaining[lane] & under_limit;
    end
  end

  // The marker goes once every slice has a queue entry for it
  assign flush_go = head_valid & head_flush & (&has_one);

  assign head_pop = flush_go | (head_valid & ~head_flush & ((remaining & ~send) == 4'b0000));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 4'b0000;
    end else if (head_pop) begin
      sent_q <= 4'b0000;
    end else begin
      sent_q <= sent_q | send;
    end
  end

  // Credits used this cycle
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      used[s] = 2'(flush_go);
      for (int lane = 0; lane < LANES; lane++) begin
        if (send[lane] && head_slice[8*lane+s]) begin
          used[s] = used[s] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  logic [3:0]   broadcast_valid_q;
  logic         broadcast_flush_q;
  logic [23:0]  broadcast_dest_q;
  logic [127:0] broadcast_key_q;
  logic [127:0] broadcast_handle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid_q <= 4'b0000;
      broadcast_flush_q <= 1'b0;
    end else begin
      broadcast_valid_q <= send;
      broadcast_flush_q <= flush_go;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_dest_q   <= head_dest;
    broadcast_key_q    <= head_key;
    broadcast_handle_q <= head_handle;
  end

  assign broadcast_valid  = broadcast_valid_q;
  assign broadcast_flush  = broadcast_flush_q;
  assign broadcast_dest   = broadcast_dest_q;
  assign broadcast_key    = broadcast_key_q;
  assign broadcast_handle = broadcast_handle_q;

endmodule
