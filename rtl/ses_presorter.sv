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
  input  logic [15:0]  head_select,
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

  // Pair of a slot at distance 2^bit: the slot's index with that bit taken
  // out, which is the unit that pair_low() maps back to the pair's low slot
  function automatic int pair_unit(input int slot, input int bit_index);
    return ((slot >> (bit_index + 1)) << bit_index) | (slot & ((1 << bit_index) - 1));
  endfunction

  // ==========================================================================
  // Queue intake and collectors
  // ==========================================================================

  logic [COUNT_BITS-1:0]   fill [DESTS];
  logic [TAG_BITS-1:0]     slot_tag [DESTS][GROUP_SIZE];
  logic                    slot_load [DESTS][GROUP_SIZE];
  logic [TAG_BITS-1:0]     even_tag [DESTS];
  logic [TAG_BITS-1:0]     odd_tag  [DESTS];
  logic [DESTS-1:0]        select0;
  logic [DESTS-1:0]        select1;
  logic [DESTS-1:0]        full;
  logic [DESTS-1:0]        room_two;
  logic [COUNT_BITS-1:0]   fill_next [DESTS];
  logic [DESTS-1:0]        take0;
  logic [DESTS-1:0]        take1;
  logic [DESTS-1:0]        fits1;
  logic                    accept0;
  logic                    accept1;
  logic                    flushing;
  logic                    marker_pop;
  logic [DESTS-1:0]        collector_take;


  // The marker stops intake; tags ahead of it are already in the collectors
  assign flushing = head_flush[0];

  // One-hot destinations of the two head entries, zero for an empty entry
  // or a marker
  assign select0 = head_select[0 +: DESTS];
  assign select1 = head_select[DESTS +: DESTS];

  // Intake is decided per destination from the full and room flags, not
  // from the fill counts. Both entries go to one destination when it takes
  // both, which each destination sees from its own selects.
  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      take0[dest] = select0[dest] && !full[dest];
    end
    accept0 = |take0;
    for (int dest = 0; dest < DESTS; dest++) begin
      fits1[dest] = select1[dest] && (select0[dest] ? room_two[dest] : !full[dest]);
      take1[dest] = accept0 && fits1[dest];
    end
    accept1 = accept0 && (|fits1);
  end

  assign pop_count = {accept1, marker_pop || (accept0 && !(|fits1))};

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      for (int slot = 0; slot < GROUP_SIZE; slot++) begin
        logic hit0;
        logic hit1;
        hit0 = take0[dest] && fill[dest] == COUNT_BITS'(slot);
        hit1 = take1[dest] &&
               (take0[dest] ? (fill[dest] + 1'b1 == COUNT_BITS'(slot))
                            : (fill[dest] == COUNT_BITS'(slot)));
        slot_load[dest][slot] = hit0 || hit1;
      end
    end
  end

  // Two tags for one destination land on slots of opposite parity, so each
  // destination needs one input select per parity, not one per slot
  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      even_tag[dest] = (select0[dest] && !fill[dest][0]) ? head_tag[0 +: TAG_BITS]
                                                         : head_tag[TAG_BITS +: TAG_BITS];
      odd_tag[dest]  = (select0[dest] && fill[dest][0])  ? head_tag[0 +: TAG_BITS]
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

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      fill_next[dest] = fill[dest] + COUNT_BITS'(take0[dest]) + COUNT_BITS'(take1[dest]);
    end
  end

  always_ff @(posedge clk) begin
    for (int dest = 0; dest < DESTS; dest++) begin
      if (!rst_n || collector_take[dest]) begin
        fill[dest]     <= '0;
        full[dest]     <= 1'b0;
        room_two[dest] <= 1'b1;
      end else begin
        fill[dest]     <= fill_next[dest];
        full[dest]     <= fill_next[dest] == COUNT_BITS'(GROUP_SIZE);
        room_two[dest] <= fill_next[dest] <= COUNT_BITS'(GROUP_SIZE - 2);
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
  logic                    sort_pad [GROUP_SIZE];
  logic [GROUP_BITS-1:0]   sort_move [GROUP_SIZE];
  logic [HALF-1:0]         pair_move [GROUP_BITS];
  logic [HALF-1:0]         next_pair [GROUP_BITS];
  logic                    sort_load;
  logic                    sort_busy_next;
  logic                    sort_handoff;
  logic [DESTS-1:0]        take_next;
  logic [DESTS-1:0]        take_select;
  logic [2:0]              take_dest;
  logic [COUNT_BITS-1:0]   take_fill;
  logic [TAG_BITS-1:0]     take_tag [GROUP_SIZE];

  // Lowest destination whose collector is ready, registered one-hot with the
  // load itself. It is a cycle old when used, which is safe because a
  // collector only fills up until it is taken.
  always_comb begin
    take_next = '0;
    for (int dest = DESTS - 1; dest >= 0; dest--) begin
      if (fill[dest] == COUNT_BITS'(GROUP_SIZE) || (flushing && fill[dest] != '0)) begin
        take_next       = '0;
        take_next[dest] = 1'b1;
      end
    end
  end

  assign sort_busy_next = sort_load || (sort_busy && !sort_handoff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_select <= '0;
      sort_load   <= 1'b0;
    end else begin
      take_select <= take_next;
      sort_load   <= (|take_next) && !sort_busy_next;
    end
  end

  always_comb begin
    take_dest = '0;
    take_fill = '0;
    for (int slot = 0; slot < GROUP_SIZE; slot++) begin
      take_tag[slot] = '0;
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      if (take_select[dest]) begin
        take_dest = take_dest | 3'(dest);
        take_fill = take_fill | fill[dest];
        for (int slot = 0; slot < GROUP_SIZE; slot++) begin
          take_tag[slot] = take_tag[slot] | slot_tag[dest][slot];
        end
      end
    end
  end

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      collector_take[dest] = sort_load && take_select[dest];
    end
  end

  // Compares of the current stage; pads sort above every key
  logic [KEY_BITS:0] sort_order [GROUP_SIZE];

  always_comb begin
    for (int slot = 0; slot < GROUP_SIZE; slot++) begin
      sort_order[slot] = {sort_pad[slot], sort_tag[slot][TAG_BITS-1 -: KEY_BITS]};
    end
  end

  // Each slot of a swapped pair takes its partner, at distance 2^bit. The
  // swap is stored once for the pair, as bit 'unit' of pair_move[bit], and
  // both slots read it.
  always_comb begin
    logic swap;
    swap = 1'b0;
    for (int bit_index = 0; bit_index < GROUP_BITS; bit_index++) begin
      next_pair[bit_index] = '0;
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int unit = 0; unit < HALF; unit++) begin
        if (sort_stage == STAGE_BITS'(stage)) begin
          if ((pair_low(stage, unit) & stage_block(stage)) == 0) begin
            swap = sort_order[pair_low(stage, unit)] >
                   sort_order[pair_low(stage, unit) + stage_span(stage)];
          end else begin
            swap = sort_order[pair_low(stage, unit)] <
                   sort_order[pair_low(stage, unit) + stage_span(stage)];
          end
          next_pair[$clog2(stage_span(stage))][unit] = swap;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < GROUP_SIZE; slot++) begin
      for (int bit_index = 0; bit_index < GROUP_BITS; bit_index++) begin
        sort_move[slot][bit_index] = pair_move[bit_index][pair_unit(slot, bit_index)];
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
    end else if (sort_load) begin
      sort_busy  <= 1'b1;
      sort_apply <= 1'b0;
      sort_done  <= 1'b0;
      sort_stage <= '0;
      sort_dest  <= take_dest;
      sort_count <= take_fill;
    end else if (sort_busy && !sort_done) begin
      sort_apply <= !sort_apply;
      if (sort_apply) begin
        sort_stage <= sort_stage + 1'b1;
        sort_done  <= sort_stage == STAGE_BITS'(STAGES - 1);
      end
    end else if (sort_handoff) begin
      sort_busy <= 1'b0;
      sort_done <= 1'b0;
    end
  end

  // Moves are registered in the compare cycle and cleared for the next one,
  // so the exchange mux is selected from flops only
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < GROUP_BITS; bit_index++) begin
      if (!rst_n || !sort_busy || sort_done || sort_apply) begin
        pair_move[bit_index] <= '0;
      end else begin
        pair_move[bit_index] <= next_pair[bit_index];
      end
    end
  end

  // Sort slots are clocked only to load or to exchange. A moving slot takes
  // its partner, any other clocked slot takes the collector.
  for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_sort_slot
    logic                sort_clk;
    logic                moving;
    logic [TAG_BITS-1:0] tag;
    logic                pad;

    assign moving = |sort_move[slot];

    ses_clock_gate u_gate (
      .clk         (clk),
      .enable      (sort_load || moving),
      .test_enable (scan_en),
      .gated_clk   (sort_clk)
    );

    always_ff @(posedge sort_clk) begin
      if (moving) begin
        for (int bit_index = 0; bit_index < GROUP_BITS; bit_index++) begin
          if (sort_move[slot][bit_index]) begin
            tag <= sort_tag[slot ^ (1 << bit_index)];
            pad <= sort_pad[slot ^ (1 << bit_index)];
          end
        end
      end else begin
        tag <= take_tag[slot];
        pad <= COUNT_BITS'(slot) >= take_fill;
      end
    end

    assign sort_tag[slot] = tag;
    assign sort_pad[slot] = pad;
  end


  // ==========================================================================
  // Sorted-group write buffer
  // ==========================================================================

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_LOOKUP,
    WRITE_ALLOC,
    WRITE_PLACE,
    WRITE_SPLIT,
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
  logic                    write_need;
  logic [SEGMENT_BITS-1:0] write_segment;
  logic [SEGMENT_BITS+OFFSET_BITS-1:0] write_place;
  logic [1:0]              write_pair;
  logic [ROW_BITS-1:0]     write_row;

  // Sweep of the flush seals, one destination a cycle
  logic                    seal_sweep;
  logic [3:0]              seal_dest;

  assign sort_handoff    = sort_done && write_state == WRITE_IDLE;
  assign write_segment   = open_segments[(RUN_SEGMENTS*write_dest + 32'(write_half[5:4]))*SEGMENT_BITS +: SEGMENT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_dest  <= '0;
      write_count <= '0;
      write_unit  <= '0;
      write_units <= '0;
      write_half  <= '0;
      write_need  <= 1'b0;
      write_place <= '0;
      write_pair  <= '0;
      write_row   <= '0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (sort_handoff) begin
            write_state <= WRITE_LOOKUP;
            write_dest  <= sort_dest;
            write_count <= sort_count;
            write_units <= (UNIT_BITS+1)'((sort_count + 1'b1) >> 1);
            write_unit  <= '0;
          end
        end
        // The run's length and segment count are registered before the
        // allocation, so the allocation request starts at flops
        WRITE_LOOKUP: begin
          write_state <= WRITE_ALLOC;
          write_half  <= open_length[LENGTH_BITS*write_dest + 1 +: LENGTH_BITS-1];
          write_need  <= open_allocated[3*write_dest +: 3] ==
                         open_length[LENGTH_BITS*write_dest + 1 + OFFSET_BITS +: 3];
        end
        // A destination without a free segment waits here, which stalls intake
        WRITE_ALLOC: begin
          if (!write_need || alloc_grant) begin
            write_state <= WRITE_PLACE;
          end
        end
        // Groups start on a group boundary, so a group never crosses a segment
        WRITE_PLACE: begin
          write_state <= WRITE_SPLIT;
          write_place <= {write_segment, write_half[OFFSET_BITS-1:0]};
        end
        WRITE_SPLIT: begin
          write_state <= WRITE_UNITS;
          write_pair  <= 2'(write_place % 3);
          write_row   <= ROW_BITS'(write_place / 3);
        end
        WRITE_UNITS: begin
          if (ingest_grant) begin
            write_unit <= write_unit + 1'b1;
            if (write_pair == 2'd2) begin
              write_pair <= 2'd0;
              write_row  <= write_row + 1'b1;
            end else begin
              write_pair <= write_pair + 1'b1;
            end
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

  // Bank write data register, loaded with the next unit before each write,
  // so the bank pins see flops and not the unit select of the buffer
  logic                 write_data_clk;
  logic                 write_data_load;
  logic [UNIT_BITS-1:0] next_unit;
  logic [127:0]         write_data;

  assign write_data_load = write_state == WRITE_SPLIT ||
                           (write_state == WRITE_UNITS && ingest_grant);

  always_ff @(posedge clk) begin
    if (!rst_n || write_state == WRITE_PLACE) begin
      next_unit <= '0;
    end else if (write_data_load) begin
      next_unit <= next_unit + 1'b1;
    end
  end

  ses_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= {write_tag[2*next_unit + 1], write_tag[2*next_unit]};
  end

  assign alloc_valid = write_state == WRITE_ALLOC && write_need;
  assign alloc_dest  = write_dest;

  assign ingest_valid = write_state == WRITE_UNITS;
  assign ingest_pair  = write_pair;
  assign ingest_row   = write_row;
  assign ingest_data  = write_data;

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

  // The marker leaves the queue once every open run is sealed. The end of
  // the sweep is kept in a flop of its own, as the pop is in the queue loop.
  logic sweep_done;

  assign marker_pop = flushing && sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_sweep <= 1'b0;
      seal_dest  <= '0;
      sweep_done <= 1'b0;
    end else if (marker_pop) begin
      seal_dest  <= '0;
      sweep_done <= 1'b0;
    end else if (!seal_sweep) begin
      seal_sweep <= flushing && collectors_empty && !sort_busy && write_state == WRITE_IDLE &&
                    seal_dest == '0;
    end else if (commit_ready) begin
      seal_dest  <= seal_dest + 1'b1;
      seal_sweep <= seal_dest != 4'(DESTS - 1);
      sweep_done <= seal_dest == 4'(DESTS - 1);
    end
  end

  assign commit_valid = seal_sweep || write_state == WRITE_COMMIT;
  assign commit_dest  = seal_sweep ? seal_dest[2:0] : write_dest;
  assign commit_tags  = seal_sweep ? 4'd0 : 4'(write_count);
  assign commit_seal  = seal_sweep;

  assign busy = !collectors_empty || sort_busy || write_state != WRITE_IDLE;

endmodule
