// ============================================================================
// ses_run_table.sv  run descriptors, segment free list, seal queue
// ============================================================================

module ses_run_table
  import ses_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Open runs, one per destination
  output logic [63:0]  open_length,
  output logic [23:0]  open_allocated,
  output logic [191:0] open_segments,

  // Segment allocation for a destination's next group
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_dest,
  output logic         alloc_grant,

  // Group written, or a flush seal with no tags
  input  logic         commit_valid,
  input  logic [2:0]   commit_dest,
  input  logic [3:0]   commit_tags,
  input  logic         commit_seal,
  output logic         commit_ready,

  // Head of the seal queue
  output logic         run_valid,
  output logic [2:0]   run_dest,
  output logic [7:0]   run_length,
  output logic [23:0]  run_segments,
  input  logic         run_take,

  // Segments freed by the merger
  input  logic         release_valid,
  input  logic [23:0]  release_segments,
  input  logic [2:0]   release_count,

  // Seal queue slots, for the seal monitor
  output logic         seal_push,
  output logic [2:0]   seal_slot,
  output logic [2:0]   take_slot,

  output logic         holds_tags
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int DESTS         = DESTS_PER_SLICE;
  localparam int RUN_SEGMENTS  = RUN_TAGS / SEGMENT_WORDS;
  localparam int FREE_SEGMENTS = SEGMENTS - SCRATCH_SEGMENTS;
  localparam int SEGMENT_BITS  = $clog2(SEGMENTS);
  localparam int LENGTH_BITS   = $clog2(RUN_TAGS + 1);
  localparam int QUEUE_DEPTH   = 8;
  localparam int QUEUE_BITS    = $clog2(QUEUE_DEPTH);
  localparam int RUN_BITS      = 3 + LENGTH_BITS + RUN_SEGMENTS * SEGMENT_BITS;

  // ==========================================================================
  // Segment free list
  // ==========================================================================

  // A bit map of the 44 segments outside the scratch. The lowest free segment
  // is encoded one cycle ahead, and the encoding is not used in the cycle after
  // a grant, because it still shows the segment just granted.
  logic [FREE_SEGMENTS-1:0] free_map;
  logic                     free_found;
  logic [SEGMENT_BITS-1:0]  free_first;
  logic                     next_free_valid;
  logic [SEGMENT_BITS-1:0]  next_free;
  logic [FREE_SEGMENTS-1:0] release_map;

  always_comb begin
    free_found = 1'b0;
    free_first = '0;
    for (int segment = FREE_SEGMENTS - 1; segment >= 0; segment--) begin
      if (free_map[segment]) begin
        free_found = 1'b1;
        free_first = SEGMENT_BITS'(segment);
      end
    end
  end

  always_comb begin
    release_map = '0;
    for (int index = 0; index < RUN_SEGMENTS; index++) begin
      if (release_valid && 3'(index) < release_count) begin
        release_map[release_segments[SEGMENT_BITS*index +: SEGMENT_BITS]] = 1'b1;
      end
    end
  end

  logic                    pending_valid;

  assign alloc_grant = alloc_valid && next_free_valid && !commit_valid && !pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map        <= '1;
      next_free_valid <= 1'b0;
      next_free       <= '0;
    end else begin
      free_map        <= (free_map & ~(FREE_SEGMENTS'(alloc_grant) << next_free)) | release_map;
      next_free_valid <= free_found && !alloc_grant;
      next_free       <= free_first;
    end
  end

  // ==========================================================================
  // Open runs
  // ==========================================================================

  logic [LENGTH_BITS-1:0]  length    [DESTS];
  logic [2:0]              allocated [DESTS];
  logic [SEGMENT_BITS-1:0] segments  [DESTS][RUN_SEGMENTS];
  logic [2:0]              pending_dest;
  logic [LENGTH_BITS-1:0]  pending_length;
  logic                    pending_seal;
  logic                    seal;

  // A commit is registered here and applied in the next cycle, so no seal
  // decision is made from the presorter's state in the cycle it commits.
  // Two commits to one destination are always further apart than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= commit_valid && commit_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid && commit_ready) begin
      pending_dest   <= commit_dest;
      pending_length <= length[commit_dest] + LENGTH_BITS'(commit_tags);
      pending_seal   <= commit_seal;
    end
  end

  assign seal = pending_valid && pending_length != '0 &&
                (pending_seal || pending_length == LENGTH_BITS'(RUN_TAGS));

  always_ff @(posedge clk) begin
    for (int dest = 0; dest < DESTS; dest++) begin
      if (!rst_n) begin
        length[dest]    <= '0;
        allocated[dest] <= '0;
      end else if (pending_valid && pending_dest == 3'(dest)) begin
        length[dest] <= seal ? '0 : pending_length;
        if (seal) begin
          allocated[dest] <= '0;
        end
      end else if (alloc_grant && alloc_dest == 3'(dest)) begin
        allocated[dest] <= allocated[dest] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int dest = 0; dest < DESTS; dest++) begin
      if (alloc_grant && alloc_dest == 3'(dest)) begin
        segments[dest][allocated[dest][1:0]] <= next_free;
      end
    end
  end

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      open_length[LENGTH_BITS*dest +: LENGTH_BITS] = length[dest];
      open_allocated[3*dest +: 3]                 = allocated[dest];
      for (int index = 0; index < RUN_SEGMENTS; index++) begin
        open_segments[(RUN_SEGMENTS*dest + index)*SEGMENT_BITS +: SEGMENT_BITS] = segments[dest][index];
      end
    end
  end

  // ==========================================================================
  // Seal queue
  // ==========================================================================

  logic [RUN_BITS-1:0]     queue [QUEUE_DEPTH];
  logic [QUEUE_BITS:0]     queue_write_ptr;
  logic [QUEUE_BITS:0]     queue_read_ptr;
  logic [RUN_BITS-1:0]     sealed_run;

  always_comb begin
    sealed_run = '0;
    sealed_run[RUN_BITS-1 -: 3] = pending_dest;
    sealed_run[RUN_SEGMENTS*SEGMENT_BITS +: LENGTH_BITS] = pending_length;
    for (int index = 0; index < RUN_SEGMENTS; index++) begin
      sealed_run[SEGMENT_BITS*index +: SEGMENT_BITS] = segments[pending_dest][index];
    end
  end

  // A pending commit may still take the last free entry
  assign commit_ready = (queue_write_ptr - queue_read_ptr) + (QUEUE_BITS+1)'(pending_valid) <
                        (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign run_valid    = queue_write_ptr != queue_read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + (QUEUE_BITS+1)'(seal);
      queue_read_ptr  <= queue_read_ptr + (QUEUE_BITS+1)'(run_take);
    end
  end

  // Queue entries, each on its own gated clock
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                load;
    logic                gated_clk;
    logic [RUN_BITS-1:0] run;

    assign load = seal && queue_write_ptr[QUEUE_BITS-1:0] == QUEUE_BITS'(entry);

    ses_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      run <= sealed_run;
    end

    assign queue[entry] = run;
  end

  assign {run_dest, run_length, run_segments} = queue[queue_read_ptr[QUEUE_BITS-1:0]];

  assign seal_push = seal;
  assign seal_slot = queue_write_ptr[QUEUE_BITS-1:0];
  assign take_slot = queue_read_ptr[QUEUE_BITS-1:0];

  always_comb begin
    holds_tags = run_valid;
    for (int dest = 0; dest < DESTS; dest++) begin
      if (length[dest] != '0) begin
        holds_tags = 1'b1;
      end
    end
  end

endmodule
