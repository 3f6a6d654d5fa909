// ============================================================================
// ses_slice_ingest.sv  broadcast register, lane filter and input queue
// ============================================================================

module ses_slice_ingest
  import ses_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  // Ingest broadcast, west to east
  input  logic [3:0]   ingest_in_valid,
  input  logic         ingest_in_flush,
  input  logic [23:0]  ingest_in_dest,
  input  logic [127:0] ingest_in_key,
  input  logic [127:0] ingest_in_handle,
  output logic [3:0]   ingest_out_valid,
  output logic         ingest_out_flush,
  output logic [23:0]  ingest_out_dest,
  output logic [127:0] ingest_out_key,
  output logic [127:0] ingest_out_handle,

  // Ingest credits, east to west
  input  logic [5:0]   ingest_credit_in,
  output logic [7:0]   ingest_credit_out,

  // Queue head to the presorter
  output logic [1:0]   head_valid,
  output logic [1:0]   head_flush,
  output logic [15:0]  head_select,
  output logic [127:0] head_tag,
  input  logic [1:0]   pop_count
);

  // Queue entry
  typedef struct packed {
    logic                flush;
    logic [2:0]          dest;
    logic [TAG_BITS-1:0] tag;
  } queue_entry_t;

  // Head fields that decide a pop: the marker bit and the one-hot
  // destination of a tag, zero for a marker or an empty place
  typedef struct packed {
    logic                       flush;
    logic [DESTS_PER_SLICE-1:0] select;
  } head_entry_t;

  logic [3:0]            beat_valid;
  logic                  beat_flush;
  logic [23:0]           beat_dest;
  logic [127:0]          beat_key;
  logic [127:0]          beat_handle;

  logic [3:0]            lane_match;
  logic [3:0]            first_lane;
  logic [3:0]            second_lane;
  queue_entry_t          lane_entry [LANES];
  queue_entry_t          slot0;
  queue_entry_t          slot1;
  logic                  write0;
  logic                  write1;
  logic [1:0]            write_count;

  logic [3:0]            write_ptr;
  logic [4:0]            count;
  logic [3:0]            write_ptr_next;
  logic [4:0]            count_next;
  logic                  has_one;
  logic                  has_two;
  logic                  has_one_next;
  logic                  has_two_next;
  logic [4:0]            count_step  [5];
  logic [4:0]            count_after [3];
  logic [2:0]            one_after;
  logic [2:0]            two_after;

  logic [SLICE_QUEUE_DEPTH-1:0] entry_enable;
  logic [SLICE_QUEUE_DEPTH-1:0] entry_clk;
  queue_entry_t                 entry [SLICE_QUEUE_DEPTH];
  logic [SLICE_QUEUE_DEPTH-1:0] first_select;
  logic [SLICE_QUEUE_DEPTH-1:0] second_select;
  logic [SLICE_QUEUE_DEPTH-1:0] third_select;
  logic [SLICE_QUEUE_DEPTH-1:0] fourth_select;
  logic [TAG_BITS-1:0]          first_tag;
  logic [TAG_BITS-1:0]          second_tag;
  head_entry_t                  head0;
  head_entry_t                  head1;
  head_entry_t                  candidate [4];

  // Broadcast register, also the forward to the east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
      beat_flush <= 1'b0;
    end else begin
      beat_valid <= ingest_in_valid;
      beat_flush <= ingest_in_flush;
    end
  end

  always_ff @(posedge clk) begin
    beat_dest   <= ingest_in_dest;
    beat_key    <= ingest_in_key;
    beat_handle <= ingest_in_handle;
  end

  assign ingest_out_valid  = beat_valid;
  assign ingest_out_flush  = beat_flush;
  assign ingest_out_dest   = beat_dest;
  assign ingest_out_key    = beat_key;
  assign ingest_out_handle = beat_handle;

  // Lanes of this slice
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_match[i] = beat_valid[i] & (beat_dest[6*i+3 +: 3] == slice_id);
    assign lane_entry[i] = {1'b0,
                            beat_dest[6*i +: 3],
                            beat_key[KEY_BITS*i +: KEY_BITS],
                            beat_handle[HANDLE_BITS*i +: HANDLE_BITS]};
  end

  // First and second matching lane
  // The router sends at most two tags to one slice per beat, so the second
  // lane is any later match.
  assign first_lane[0]  = lane_match[0];
  assign first_lane[1]  = lane_match[1] & ~lane_match[0];
  assign first_lane[2]  = lane_match[2] & ~|lane_match[1:0];
  assign first_lane[3]  = lane_match[3] & ~|lane_match[2:0];
  assign second_lane[0] = 1'b0;
  assign second_lane[1] = lane_match[1] & lane_match[0];
  assign second_lane[2] = lane_match[2] & |lane_match[1:0];
  assign second_lane[3] = lane_match[3] & |lane_match[2:0];

  // A flush marker comes alone in its beat, so it takes slot 0
  always_comb begin
    slot0 = '0;
    slot1 = '0;
    for (int i = 0; i < LANES; i++) begin
      slot0 = slot0 | (lane_entry[i] & {$bits(queue_entry_t){first_lane[i]}});
      slot1 = slot1 | (lane_entry[i] & {$bits(queue_entry_t){second_lane[i]}});
    end
    slot0.flush = beat_flush;
  end

  assign write0      = beat_flush | (|lane_match);
  assign write1      = |second_lane;
  assign write_count = {write1, write0 & ~write1};

  // Pointers and fill count
  // The count moves by -2 to +2. Every outcome is prepared from the count
  // register, the write count picks three of them and the late pop one.
  assign write_ptr_next = write_ptr + {2'b00, write_count};

  always_comb begin
    logic [4:0] step_one;
    logic [4:0] step_two;
    for (int step = 0; step < 5; step++) begin
      count_step[step] = count + 5'(step) - 5'd2;
      step_one[step]   = count + 5'(step) > 5'd2;
      step_two[step]   = count + 5'(step) > 5'd3;
    end
    for (int pop = 0; pop < 3; pop++) begin
      count_after[pop] = count_step[2 + write_count - pop];
      one_after[pop]   = step_one[2 + write_count - pop];
      two_after[pop]   = step_two[2 + write_count - pop];
    end
  end

  assign count_next   = pop_count[1] ? count_after[2] : (pop_count[0] ? count_after[1] : count_after[0]);
  assign has_one_next = pop_count[1] ? one_after[2] : (pop_count[0] ? one_after[1] : one_after[0]);
  assign has_two_next = pop_count[1] ? two_after[2] : (pop_count[0] ? two_after[1] : two_after[0]);

  // The pop fields of the first two entries are also held in the head
  // registers. The array is read by a one-hot pointer to the first entry,
  // rotated for the places behind it.
  assign second_select = {first_select[SLICE_QUEUE_DEPTH-2:0], first_select[SLICE_QUEUE_DEPTH-1]};
  assign third_select  = {first_select[SLICE_QUEUE_DEPTH-3:0], first_select[SLICE_QUEUE_DEPTH-1 -: 2]};
  assign fourth_select = {first_select[SLICE_QUEUE_DEPTH-4:0], first_select[SLICE_QUEUE_DEPTH-1 -: 3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= 4'd0;
      first_select  <= SLICE_QUEUE_DEPTH'(1);
      count         <= 5'd0;
      has_one       <= 1'b0;
      has_two       <= 1'b0;
    end else begin
      write_ptr     <= write_ptr_next;
      first_select  <= pop_count[1] ? third_select : (pop_count[0] ? second_select : first_select);
      count         <= count_next;
      has_one       <= has_one_next;
      has_two       <= has_two_next;
    end
  end

  // Queue entries, each on its own gated clock
  for (genvar e = 0; e < SLICE_QUEUE_DEPTH; e++) begin : g_entry
    assign entry_enable[e] = (write0 & (write_ptr == 4'(e))) |
                             (write1 & (write_ptr == 4'(e - 1)));

    ses_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    queue_entry_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= (write_ptr == 4'(e)) ? slot0 : slot1;
    end

    assign entry[e] = stored;
  end

  // Head candidates, the first four stored places. An entry written in this
  // cycle reaches the head registers a cycle later, which keeps the lane
  // logic out of the pop loop.
  function automatic head_entry_t stored_fields(input queue_entry_t stored);
    head_entry_t fields;
    fields.flush  = stored.flush;
    fields.select = stored.flush ? '0 : DESTS_PER_SLICE'(1) << stored.dest;
    return fields;
  endfunction

  always_comb begin
    queue_entry_t place [4];
    for (int k = 0; k < 4; k++) begin
      place[k] = '0;
    end
    for (int e = 0; e < SLICE_QUEUE_DEPTH; e++) begin
      place[0] = place[0] | (entry[e] & {$bits(queue_entry_t){first_select[e]}});
      place[1] = place[1] | (entry[e] & {$bits(queue_entry_t){second_select[e]}});
      place[2] = place[2] | (entry[e] & {$bits(queue_entry_t){third_select[e]}});
      place[3] = place[3] | (entry[e] & {$bits(queue_entry_t){fourth_select[e]}});
    end
    for (int k = 0; k < 4; k++) begin
      candidate[k] = (count > 5'(k)) ? stored_fields(place[k]) : '0;
    end
  end

  // Head registers, refilled after every pop
  always_ff @(posedge clk) begin
    head0 <= pop_count[1] ? candidate[2] : (pop_count[0] ? candidate[1] : candidate[0]);
    head1 <= pop_count[1] ? candidate[3] : (pop_count[0] ? candidate[2] : candidate[1]);
  end

  // An empty or not yet loaded place holds neither a marker nor a
  // destination. The valid bits tell that the queue holds entries.
  assign head_valid  = {has_two, has_one};
  assign head_flush  = {head1.flush, head0.flush};
  assign head_select = {head1.select, head0.select};
  assign head_tag    = {second_tag, first_tag};

  // Head tags, which feed only the collector registers
  always_comb begin
    first_tag  = '0;
    second_tag = '0;
    for (int e = 0; e < SLICE_QUEUE_DEPTH; e++) begin
      first_tag  = first_tag | (entry[e].tag & {TAG_BITS{first_select[e]}});
      second_tag = second_tag | (entry[e].tag & {TAG_BITS{second_select[e]}});
    end
  end

  // Credits, one per popped entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_credit_out <= 8'd0;
    end else begin
      ingest_credit_out <= {ingest_credit_in, pop_count[1], |pop_count};
    end
  end

endmodule
