// ============================================================================
// ses_seal_monitor.sv  largest seal time and seal wait
// ============================================================================

module ses_seal_monitor
  import ses_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Seal queue events
  input  logic                 seal_push,
  input  logic [2:0]           seal_slot,
  input  logic [2:0]           take_slot,
  input  logic                 run_take,

  // Own stream
  input  logic                 stream_valid,
  input  logic                 stream_ready,
  input  logic                 stream_last,
  input  logic                 stream_stalled,

  output logic [SEAL_BITS-1:0] seal_max,
  output logic [SEAL_BITS-1:0] seal_wait_max
);

  localparam int SLOTS = 8;

  // ==========================================================================
  // Event register
  // ==========================================================================

  // Every event is taken one cycle late. Start and end move together, so the
  // counts are unchanged, and the seal and credit logic of the other units
  // does not reach the counters in the same cycle.
  logic       push_q;
  logic [2:0] push_slot_q;
  logic       take_q;
  logic [2:0] take_slot_q;
  logic       last_beat_q;
  logic       stalled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q      <= 1'b0;
      push_slot_q <= '0;
      take_q      <= 1'b0;
      take_slot_q <= '0;
      last_beat_q <= 1'b0;
      stalled_q   <= 1'b0;
    end else begin
      push_q      <= seal_push;
      push_slot_q <= seal_slot;
      take_q      <= run_take;
      take_slot_q <= take_slot;
      last_beat_q <= stream_valid && stream_ready && stream_last;
      stalled_q   <= stream_stalled;
    end
  end

  typedef logic [SEAL_BITS-1:0] count_t;

  function automatic count_t saturating_add(input count_t value, input logic step);
    return (step && value != '1) ? value + 1'b1 : value;
  endfunction

  // ==========================================================================
  // Wait of each queued run
  // ==========================================================================

  count_t     wait_count [SLOTS];
  logic [SLOTS-1:0] waiting;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n) begin
        waiting[slot]    <= 1'b0;
        wait_count[slot] <= '0;
      end else if (push_q && push_slot_q == 3'(slot)) begin
        waiting[slot]    <= 1'b1;
        wait_count[slot] <= '0;
      end else if (take_q && take_slot_q == 3'(slot)) begin
        waiting[slot]    <= 1'b0;
      end else begin
        wait_count[slot] <= saturating_add(wait_count[slot], waiting[slot]);
      end
    end
  end

  // ==========================================================================
  // Seal time of the run in merge
  // ==========================================================================

  // Counted from the take to the cycle after the last beat is pushed, when it
  // leaves the slice's output register, less the cycles without credit.
  logic       timing;
  count_t     seal_count;
  count_t     seal_final;
  logic       run_end;
  logic       seal_done;
  count_t     seal_last;
  logic       wait_done;
  count_t     wait_last;

  assign run_end    = timing && last_beat_q;
  assign seal_final = saturating_add(seal_count, !stalled_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing        <= 1'b0;
      seal_count    <= '0;
      seal_max      <= '0;
      seal_wait_max <= '0;
    end else begin
      if (take_q) begin
        timing     <= 1'b1;
        seal_count <= '0;
      end else if (run_end) begin
        timing <= 1'b0;
      end else if (timing) begin
        seal_count <= seal_final;
      end
      if (seal_done && seal_last > seal_max) begin
        seal_max <= seal_last;
      end
      if (wait_done && wait_last > seal_wait_max) begin
        seal_wait_max <= wait_last;
      end
    end
  end

  // Each maximum is taken a cycle after its count ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_done <= 1'b0;
      seal_last <= '0;
      wait_done <= 1'b0;
      wait_last <= '0;
    end else begin
      seal_done <= run_end;
      seal_last <= saturating_add(seal_final, 1'b1);
      wait_done <= take_q;
      wait_last <= wait_count[take_slot_q];
    end
  end

endmodule
