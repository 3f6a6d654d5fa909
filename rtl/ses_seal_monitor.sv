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
      end else if (seal_push && seal_slot == 3'(slot)) begin
        waiting[slot]    <= 1'b1;
        wait_count[slot] <= '0;
      end else if (run_take && take_slot == 3'(slot)) begin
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

  assign run_end    = timing && stream_valid && stream_ready && stream_last;
  assign seal_final = saturating_add(seal_count, !stream_stalled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing        <= 1'b0;
      seal_count    <= '0;
      seal_max      <= '0;
      seal_wait_max <= '0;
    end else begin
      if (run_take) begin
        timing     <= 1'b1;
        seal_count <= '0;
        if (wait_count[take_slot] > seal_wait_max) begin
          seal_wait_max <= wait_count[take_slot];
        end
      end else if (run_end) begin
        timing <= 1'b0;
        if (saturating_add(seal_final, 1'b1) > seal_max) begin
          seal_max <= saturating_add(seal_final, 1'b1);
        end
      end else if (timing) begin
        seal_count <= seal_final;
      end
    end
  end

endmodule
