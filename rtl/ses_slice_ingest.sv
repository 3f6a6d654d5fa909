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
  output logic [5:0]   head_dest,
  output logic [127:0] head_tag,
  input  logic [1:0]   pop_count
);

  // Queue entry
  typedef struct packed {
    logic                flush;
    logic [2:0]          dest;
    logic [TAG_BITS-1:0] tag;
  } queue_entry_t;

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
  logic [3:0]            read_ptr;
  logic [3:0]            read_ptr_plus1;
  logic [4:0]            count;
  logic [3:0]            write_ptr_next;
  logic [3:0]            read_ptr_next;
  logic [4:0]            count_next;
  logic                  has_one;
  logic                  has_two;

  logic [SLICE_QUEUE_DEPTH-1:0] entry_enable;
  logic [SLICE_QUEUE_DEPTH-1:0] entry_clk;
  queue_entry_t                 entry [SLICE_QUEUE_DEPTH];
  queue_entry_t                 head0;
  queue_entry_t                 head1;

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
  assign write_ptr_next = write_ptr + {2'b00, write_count};
  assign read_ptr_next  = read_ptr + {2'b00, pop_count};
  assign count_next     = count + {3'b000, write_count} - {3'b000, pop_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= 4'd0;
      read_ptr       <= 4'd0;
      read_ptr_plus1 <= 4'd1;
      count          <= 5'd0;
      has_one        <= 1'b0;
      has_two        <= 1'b0;
    end else begin
      write_ptr      <= write_ptr_next;
      read_ptr       <= read_ptr_next;
      read_ptr_plus1 <= read_ptr_next + 4'd1;
      count          <= count_next;
      has_one        <= (count_next != 5'd0);
      has_two        <= (count_next[4:1] != 4'd0);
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

  // Queue head
  assign head0 = entry[read_ptr];
  assign head1 = entry[read_ptr_plus1];

  assign head_valid = {has_two, has_one};
  assign head_flush = {has_two & head1.flush, has_one & head0.flush};
  assign head_dest  = {head1.dest, head0.dest};
  assign head_tag   = {head1.tag, head0.tag};

  // Credits, one per popped entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_credit_out <= 8'd0;
    end else begin
      ingest_credit_out <= {ingest_credit_in, pop_count[1], |pop_count};
    end
  end

endmodule
