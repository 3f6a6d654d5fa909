// ============================================================================
// ses_presorter.sv  collectors, bitonic group sorter, group writes
// ============================================================================

module ses_presorter
  import ses_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Queue head, two entries
  input  logic [1:0]   head_valid,
  input  logic [1:0]   head_flush,
  input  logic [5:0]   head_dest,
  input  logic [127:0] head_tag,
  output logic [1:0]   pop_count,

  // Open runs
  input  logic [63:0]  open_length,
  input  logic [23:0]  open_allocated,
  input  logic [191:0] open_segments,
  output logic         alloc_valid,
  output logic [2:0]   alloc_dest,
  input  logic         alloc_grant,
  output logic         commit_valid,
  output logic [2:0]   commit_dest,
  output logic [3:0]   commit_tags,
  output logic         commit_seal,
  input  logic         commit_ready,

  // Group writes to the banks
  output logic         ingest_valid,
  output logic [1:0]   ingest_pair,
  output logic [7:0]   ingest_row,
  output logic [127:0] ingest_data,
  input  logic         ingest_grant,

  output logic         busy
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int DESTS         = DESTS_PER_SLICE;
  localparam int GROUP_BITS    = $clog2(GROUP_SIZE);
  localparam int COUNT_BITS    = GROUP_BITS + 1;
  localparam int HALF          = GROUP_SIZE / 2;
  localparam int STAGES        = GROUP_BITS * (GROUP_BITS + 1) / 2;
  localparam int STAGE_BITS    = $clog2(STAGES + 1);
  localparam int GROUP_UNITS   = GROUP_SIZE / 2;
  localparam int UNIT_BITS     = $clog2(GROUP_UNITS);
  localparam int LENGTH_BITS   = $clog2(RUN_TAGS + 1);
  localparam int SEGMENT_BITS  = $clog2(SEGMENTS);
  localparam int SEGMENT_UNITS = SEGMENT_WORDS / 2;
  localparam int OFFSET_BITS   = $clog2(SEGMENT_UNITS);
  localparam int RUN_SEGMENTS  = RUN_TAGS / SEGMENT_WORDS;
  localparam int ROW_BITS      = $clog2(BANK_WORDS);

  // ==========================================================================
  // Bitonic network tables
  // ==========================================================================

  // Stage s of the network compares tag pairs at distance stage_span(s) inside
  // blocks of stage_block(s) tags, ascending where (low & block) is zero.
  function automatic int stage_block(input int stage);
    int index;
    index = 0;
    for (int block = 2; block <= GROUP_SIZE; block = block * 2) begin
      for (int span = block / 2; span >= 1; span = span / 2) begin
        if (index == stage) begin
          return block;
        end
        index++;
      end
    end
    return GROUP_SIZE;
  endfunction

  function automatic int stage_span(input int stage);
    int index;
    index = 0;
    for (int block = 2; block <= GROUP_SIZE; block = block * 2) begin
      for (int span = block / 2; span >= 1; span = span / 2) begin
        if (index == stage) begin
          return span;
        end
        index++;
      end
    end
    return 1;
  endfunction

  function automatic int pair_low(input int stage, input int unit);
    int span;
    span = stage_span(stage);
    return (unit / span) * 2 * span + (unit % span);
  endfunction

  // ==========================================================================
  // Queue intake and collectors
  // ==========================================================================

  logic [COUNT_BITS-1:0]   fill [DESTS];
  logic [TAG_BITS-1:0]     slot_tag [DESTS][GROUP_SIZE];
  logic                    slot_load [DESTS][GROUP_SIZE];
  logic [TAG_BITS-1:0]     even_tag [DESTS];
  logic [TAG_BITS-1:0]     odd_tag  [DESTS];
  logic [2:0]              dest0;
  logic [2:0]              dest1;
  logic                    accept0;
  logic                    accept1;
  logic                    flushing;
  logic                    marker_pop;
  logic [DESTS-1:0]        collector_take;

  assign dest0 = head_dest[2:0];
  assign dest1 = head_dest[5:3];

  // The marker stops intake; tags ahead of it are already in the collectors
  assign flushing = head_valid[0] && head_flush[0];

  always_comb begin
    accept0 = head_valid[0] && !head_flush[0] && fill[dest0] != COUNT_BITS'(GROUP_SIZE);
    accept1 = accept0 && head_valid[1] && !head_flush[1];
    if (dest1 == dest0) begin
      accept1 = accept1 && (fill[dest0] <= COUNT_BITS'(GROUP_SIZE - 2));
    end else begin
      accept1 = accept1 && fill[dest1] != COUNT_BITS'(GROUP_SIZE);
    end
  end

  assign pop_count = marker_pop ? 2'd1 : {accept1, accept0 && !accept1};

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      for (int slot = 0; slot < GROUP_SIZE; slot++) begin
        logic hit0;
        logic hit1;
        hit0 = accept0 && dest0 == 3'(dest) && fill[dest] == COUNT_BITS'(slot);
        hit1 = accept1 && dest1 == 3'(dest) &&
               ((dest1 == dest0) ? (fill[dest] + 1'b1 == COUNT_BITS'(slot))
                                 : (fill[dest] == COUNT_BITS'(slot)));
        slot_load[dest][slot] = hit0 || hit1;
      end
    end
  end

  // Two tags for one destination land on slots of opposite parity, so each
  // destination needs one input select per parity, not one per slot
  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      even_tag[dest] = (dest0 == 3'(dest) && !fill[dest][0]) ? head_tag[0 +: TAG_BITS]
                                                             : head_tag[TAG_BITS +: TAG_BITS];
      odd_tag[dest]  = (dest0 == 3'(dest) && fill[dest][0])  ? head_tag[0 +: TAG_BITS]
                                                             : head_tag[TAG_BITS +: TAG_BITS];
    end
  end

  // Collector registers are clocked only when written
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_collector
    for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_slot
      logic                clk_slot;
      logic [TAG_BITS-1:0] tag;

      ses_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load[dest][slot]),
        .test_enable (scan_en),
        .gated_clk   (clk_slot)
      );

      always_ff @(posedge clk_slot) begin
        tag <= (slot % 2 == 0) ? even_tag[dest] : odd_tag[dest];
      end

      assign slot_tag[dest][slot] = tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int dest = 0; dest < DESTS; dest++) begin
      if (!rst_n || collector_take[dest]) begin
        fill[dest] <= '0;
      end else begin
        fill[dest] <= fill[dest] + COUNT_BITS'(accept0 && dest0 == 3'(dest))
                                 + COUNT_BITS'(accept1 && dest1 == 3'(dest));
      end
    end
  end

  // ==========================================================================
  // Group sorter
  // ==========================================================================

  // One network stage takes two cycles: the compares are registered first and
  // the exchanges applied in the next cycle, so a 32-bit compare and a 64-bit
  // exchange never share a cycle.
  logic                    sort_busy;
  logic                    sort_apply;
  logic                    sort_done;
  logic [STAGE_BITS-1:0]   sort_stage;
  logic [2:0]              sort_dest;
  logic [COUNT_BITS-1:0]   sort_count;
  logic [TAG_BITS-1:0]     sort_tag [GROUP_SIZE];
  logic [GROUP_SIZE-1:0]   sort_pad;
  logic [HALF-1:0]         sort_swap;
  logic [HALF-1:0]         next_swap;
  logic                    sort_load;
  logic                    sort_handoff;
  logic [2:0]              take_dest;
  logic                    take_found;

  // Lowest destination whose collector is ready
  always_comb begin
    take_found = 1'b0;
    take_dest  = '0;
    for (int dest = DESTS - 1; dest >= 0; dest--) begin
      if (fill[dest] == COUNT_BITS'(GROUP_SIZE) || (flushing && fill[dest] != '0)) begin
        take_found = 1'b1;
        take_dest  = 3'(dest);
      end
    end
  end

  assign sort_load = take_found && !sort_busy;

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      collector_take[dest] = sort_load && take_dest == 3'(dest);
    end
  end

  // Compares of the current stage; pads sort above every key
  logic [KEY_BITS:0] sort_order [GROUP_SIZE];

  always_comb begin
    for (int slot = 0; slot < GROUP_SIZE; slot++) begin
      sort_order[slot] = {sort_pad[slot], sort_tag[slot][TAG_BITS-1 -: KEY_BITS]};
    end
  end

  always_comb begin
    next_swap = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int unit = 0; unit < HALF; unit++) begin
        if (sort_stage == STAGE_BITS'(stage)) begin
          if ((pair_low(stage, unit) & stage_block(stage)) == 0) begin
            next_swap[unit] = sort_order[pair_low(stage, unit)] >
                              sort_order[pair_low(stage, unit) + stage_span(stage)];
          end else begin
            next_swap[unit] = sort_order[pair_low(stage, unit)] <
                              sort_order[pair_low(stage, unit) + stage_span(stage)];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_busy  <= 1'b0;
      sort_apply <= 1'b0;
      sort_done  <= 1'b0;
      sort_stage <= '0;
      sort_dest  <= '0;
      sort_count <= '0;
      sort_swap  <= '0;
    end else if (sort_load) begin
      sort_busy  <= 1'b1;
      sort_apply <= 1'b0;
      sort_done  <= 1'b0;
      sort_stage <= '0;
      sort_dest  <= take_dest;
      sort_count <= fill[take_dest];
    end else if (sort_busy && !sort_done) begin
      sort_apply <= !sort_apply;
      sort_swap  <= next_swap;
      if (sort_apply) begin
        sort_stage <= sort_stage + 1'b1;
        sort_done  <= sort_stage == STAGE_BITS'(STAGES - 1);
      end
    end else if (sort_handoff) begin
      sort_busy <= 1'b0;
      sort_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_load) begin
      for (int slot = 0; slot < GROUP_SIZE; slot++) begin
        sort_tag[slot] <= slot_tag[take_dest][slot];
        sort_pad[slot] <= COUNT_BITS'(slot) >= fill[take_dest];
      end
    end else if (sort_busy && sort_apply) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int unit = 0; unit < HALF; unit++) begin
          if (sort_stage == STAGE_BITS'(stage) && sort_swap[unit]) begin
            sort_tag[pair_low(stage, unit)]                     <= sort_tag[pair_low(stage, unit) + stage_span(stage)];
            sort_tag[pair_low(stage, unit) + stage_span(stage)] <= sort_tag[pair_low(stage, unit)];
            sort_pad[pair_low(stage, unit)]                     <= sort_pad[pair_low(stage, unit) + stage_span(stage)];
            sort_pad[pair_low(stage, unit) + stage_span(stage)] <= sort_pad[pair_low(stage, unit)];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sorted-group write buffer
  // ==========================================================================

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ALLOC,
    WRITE_PLACE,
    WRITE_UNITS,
    WRITE_COMMIT
  } write_state_t;

  write_state_t            write_state;
  logic [TAG_BITS-1:0]     write_tag [GROUP_SIZE];
  logic [2:0]              write_dest;
  logic [COUNT_BITS-1:0]   write_count;
  logic [UNIT_BITS:0]      write_unit;
  logic [UNIT_BITS:0]      write_units;
  logic [LENGTH_BITS-2:0]  write_half;
  logic [2:0]              write_allocated;
  logic [SEGMENT_BITS-1:0] write_segment;
  logic [1:0]              start_pair;
  logic [ROW_BITS-1:0]     start_row;
  logic [4:0]              place_step;

  // Sweep of the flush seals, one destination a cycle
  logic                    seal_sweep;
  logic [3:0]              seal_dest;

  assign sort_handoff    = sort_done && write_state == WRITE_IDLE;
  assign write_half      = open_length[LENGTH_BITS*write_dest + 1 +: LENGTH_BITS-1];
  assign write_allocated = open_allocated[3*write_dest +: 3];
  assign write_segment   = open_segments[(RUN_SEGMENTS*write_dest + 32'(write_half[5:4]))*SEGMENT_BITS +: SEGMENT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_dest  <= '0;
      write_count <= '0;
      write_unit  <= '0;
      write_units <= '0;
      start_pair  <= '0;
      start_row   <= '0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (sort_handoff) begin
            write_state <= WRITE_ALLOC;
            write_dest  <= sort_dest;
            write_count <= sort_count;
            write_units <= (UNIT_BITS+1)'((sort_count + 1'b1) >> 1);
            write_unit  <= '0;
          end
        end
        // A destination without a free segment waits here, which stalls intake
        WRITE_ALLOC: begin
          if (write_allocated != write_half[6:4] || alloc_grant) begin
            write_state <= WRITE_PLACE;
          end
        end
        WRITE_PLACE: begin
          write_state <= WRITE_UNITS;
          start_row   <= ROW_BITS'((SEGMENT_BITS+OFFSET_BITS)'({write_segment, {OFFSET_BITS{1'b0}}}) / 3);
          start_pair  <= 2'(write_segment % 3);
        end
        WRITE_UNITS: begin
          if (ingest_grant) begin
            write_unit <= write_unit + 1'b1;
            if (write_unit + 1'b1 == write_units) begin
              write_state <= WRITE_COMMIT;
            end
          end
        end
        WRITE_COMMIT: begin
          if (commit_ready) begin
            write_state <= WRITE_IDLE;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // Write buffer, clocked only at the handoff
  logic write_clk;

  ses_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sort_handoff),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int slot = 0; slot < GROUP_SIZE; slot++) begin
      write_tag[slot] <= sort_tag[slot];
    end
  end

  assign alloc_valid = write_state == WRITE_ALLOC && write_allocated == write_half[6:4];
  assign alloc_dest  = write_dest;

  // Groups start on a group boundary, so a group never crosses a segment
  assign place_step  = 5'(start_pair) + 5'(write_half[OFFSET_BITS-1:0]) + 5'(write_unit);
  assign ingest_valid = write_state == WRITE_UNITS;
  assign ingest_pair  = 2'(place_step % 3);
  assign ingest_row   = start_row + ROW_BITS'(place_step / 3);
  assign ingest_data  = {write_tag[2*write_unit[UNIT_BITS-1:0] + 1], write_tag[2*write_unit[UNIT_BITS-1:0]]};

  // ==========================================================================
  // Commits and flush seals
  // ==========================================================================

  logic collectors_empty;

  always_comb begin
    collectors_empty = 1'b1;
    for (int dest = 0; dest < DESTS; dest++) begin
      if (fill[dest] != '0) begin
        collectors_empty = 1'b0;
      end
    end
  end

  // The marker leaves the queue once every open run is sealed
  assign marker_pop = flushing && !seal_sweep && seal_dest == 4'(DESTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_sweep <= 1'b0;
      seal_dest  <= '0;
    end else if (marker_pop) begin
      seal_dest  <= '0;
    end else if (!seal_sweep) begin
      seal_sweep <= flushing && collectors_empty && !sort_busy && write_state == WRITE_IDLE &&
                    seal_dest == '0;
    end else if (commit_ready) begin
      seal_dest  <= seal_dest + 1'b1;
      seal_sweep <= seal_dest != 4'(DESTS - 1);
    end
  end

  assign commit_valid = seal_sweep || write_state == WRITE_COMMIT;
  assign commit_dest  = seal_sweep ? seal_dest[2:0] : write_dest;
  assign commit_tags  = seal_sweep ? 4'd0 : 4'(write_count);
  assign commit_seal  = seal_sweep;

  assign busy = !collectors_empty || sort_busy || write_state != WRITE_IDLE;

endmodule
