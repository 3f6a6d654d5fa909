// ============================================================================
// ses_ingest.sv  ingest port register, key hash and skid buffer
// ============================================================================

module ses_ingest
  import ses_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Control, clk domain
  input  logic         ctrl_enable,
  input  logic         bist_select,
  input  logic         flush_request,
  output logic         flush_taken,

  // Ingest pins
  input  logic         ingest_valid,
  output logic         ingest_ready,
  input  logic [3:0]   ingest_lanes,
  input  logic [127:0] ingest_key,
  input  logic [127:0] ingest_handle,

  // Buffer head to the router
  output logic         head_valid,
  output logic         head_flush,
  output logic [3:0]   head_lanes,
  output logic [31:0]  head_slice,
  output logic [5:0]   head_same_slice,
  output logic [23:0]  head_dest,
  output logic [127:0] head_key,
  output logic [127:0] head_handle,
  input  logic         head_pop,

  // Statistics
  output logic [31:0]  tags_in
);

  // Three entries cover the two beats in flight behind the registered ready
  localparam int ENTRIES = 3;

  // ==========================================================================
  // CRC-32
  // ==========================================================================

  // Reflected IEEE 802.3 CRC over one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < 8; i++) begin
      feedback = crc[0] ^ data[i];
      crc = (crc >> 1) ^ ({32{feedback}} & 32'hEDB8_8320);
    end
    return crc;
  endfunction

  // Destination of one key: bytes least significant first, all-ones seed and final XOR
  function automatic logic [5:0] key_dest(input logic [31:0] key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 4; b++) begin
      crc = crc32_byte(crc, key[8*b +: 8]);
    end
    crc = ~crc;
    return crc[5:0];
  endfunction

  // Key bits that each destination bit depends on. The CRC is linear, so a
  // destination bit is the XOR of its masked key bits and of the destination
  // of a zero key. Written this way the hash maps to a balanced XOR tree
  // rather than the chain that the bytewise form leaves.
  function automatic logic [31:0] dest_mask(input int dest_bit);
    logic [31:0] mask;
    logic [5:0]  zero_dest;
    logic [5:0]  bit_dest;
    zero_dest = key_dest(32'h0);
    for (int key_bit = 0; key_bit < 32; key_bit++) begin
      bit_dest      = key_dest(32'h1 << key_bit);
      mask[key_bit] = bit_dest[dest_bit] ^ zero_dest[dest_bit];
    end
    return mask;
  endfunction

  localparam logic [5:0]  ZERO_KEY_DEST = key_dest(32'h0);
  localparam logic [31:0] DEST_MASK [6] = '{dest_mask(0), dest_mask(1), dest_mask(2),
                                            dest_mask(3), dest_mask(4), dest_mask(5)};

  // ==========================================================================
  // Input register at the pins
  // ==========================================================================

  logic         ready_q;
  logic         marker_slot_q;
  logic         offered_q;
  logic         accepted_q;
  logic         input_valid;
  logic         input_flush_q;
  logic [3:0]   input_lanes_q;
  logic [127:0] input_key_q;
  logic [127:0] input_handle_q;

  assign ingest_ready = ready_q;

  // The pins go straight into flip-flops, and the beat is judged taken one
  // cycle later from the ready that was shown with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q     <= 1'b0;
      accepted_q    <= 1'b0;
      input_flush_q <= 1'b0;
    end else begin
      offered_q     <= ingest_valid;
      accepted_q    <= ready_q;
      input_flush_q <= marker_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    input_lanes_q  <= ingest_lanes;
    input_key_q    <= ingest_key;
    input_handle_q <= ingest_handle;
  end

  assign input_valid = offered_q & accepted_q & (|input_lanes_q);

  assign flush_taken = marker_slot_q;

  // Tags taken
  // The carry out of the low byte is registered, and the low byte is shown
  // one cycle late to match, so the count never reads torn.
  logic [2:0]  taken_count_q;
  logic [7:0]  tags_in_low_q;
  logic [7:0]  tags_in_low_shown_q;
  logic        tags_in_carry_q;
  logic [23:0] tags_in_high_q;
  logic [8:0]  tags_in_low_sum;

  assign tags_in_low_sum = {1'b0, tags_in_low_q} + 9'(taken_count_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count_q       <= 3'd0;
      tags_in_low_q       <= '0;
      tags_in_low_shown_q <= '0;
      tags_in_carry_q     <= 1'b0;
      tags_in_high_q      <= '0;
    end else begin
      taken_count_q       <= input_valid ? 3'(input_lanes_q[0]) + 3'(input_lanes_q[1]) + 3'(input_lanes_q[2]) + 3'(input_lanes_q[3]) : 3'd0;
      tags_in_low_q       <= tags_in_low_sum[7:0];
      tags_in_carry_q     <= tags_in_low_sum[8];
      tags_in_low_shown_q <= tags_in_low_q;
      tags_in_high_q      <= tags_in_high_q + 24'(tags_in_carry_q);
    end
  end

  assign tags_in = {tags_in_high_q, tags_in_low_shown_q};

  // ==========================================================================
  // Key hash
  // ==========================================================================

  logic [23:0] input_dest;
  logic [5:0]  input_same_slice;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int dest_bit = 0; dest_bit < DEST_BITS; dest_bit++) begin
        input_dest[6*lane+dest_bit] = ZERO_KEY_DEST[dest_bit] ^ (^(input_key_q[32*lane +: 32] & DEST_MASK[dest_bit]));
      end
    end
  end

  // Lane pairs bound for one slice, (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), so
  // the router need not compare destinations.
  always_comb begin
    int pair;
    pair = 0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        input_same_slice[pair] = (input_dest[6*first+3 +: 3] == input_dest[6*second+3 +: 3]);
        pair = pair + 1;
      end
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [ENTRIES-1:0] head_q;
  logic [1:0]         tail_q;
  logic [1:0]         count_q;
  logic               push;
  logic [1:0]         count_next;

  logic [ENTRIES-1:0]  entry_flush;
  logic [3:0]          entry_lanes  [ENTRIES];
  logic [23:0]         entry_dest   [ENTRIES];
  logic [5:0]          entry_same   [ENTRIES];
  logic [127:0]        entry_key    [ENTRIES];
  logic [127:0]        entry_handle [ENTRIES];

  assign push       = input_valid | input_flush_q;
  assign count_next = count_q + 2'(push) - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= ENTRIES'(1);
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_next;
      if (push) begin
        tail_q <= (tail_q == 2'(ENTRIES - 1)) ? 2'd0 : tail_q + 2'd1;
      end
      if (head_pop) begin
        head_q <= {head_q[ENTRIES-2:0], head_q[ENTRIES-1]};
      end
    end
  end

  // Entry storage. The entries are enable registers, so that the top has one
  // register tree: a gate's clock pin went on the tree builder's short macro
  // tree, about 840 ps ahead of the registers that drive its enable.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         flush_q;
    logic [3:0]   lanes_q;
    logic [23:0]  dest_q;
    logic [5:0]   same_q;
    logic [127:0] key_q;
    logic [127:0] handle_q;

    always_ff @(posedge clk) begin
      if (push && (tail_q == 2'(entry))) begin
        flush_q  <= input_flush_q;
        lanes_q  <= input_lanes_q;
        dest_q   <= input_dest;
        same_q   <= input_same_slice;
        key_q    <= input_key_q;
        handle_q <= input_handle_q;
      end
    end

    assign entry_flush[entry]  = flush_q;
    assign entry_lanes[entry]  = lanes_q;
    assign entry_dest[entry]   = dest_q;
    assign entry_same[entry]   = same_q;
    assign entry_key[entry]    = key_q;
    assign entry_handle[entry] = handle_q;
  end

  // Head data
  always_comb begin
    head_dest   = '0;
    head_key    = '0;
    head_handle = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_dest   = head_dest   | ({24{head_q[entry]}} & entry_dest[entry]);
      head_key    = head_key    | ({128{head_q[entry]}} & entry_key[entry]);
      head_handle = head_handle | ({128{head_q[entry]}} & entry_handle[entry]);
    end
  end

  // ==========================================================================
  // Head control register
  // ==========================================================================

  // The fields the router decides on are copied into a register of their own
  // as each entry reaches the head, with the slice of each lane decoded, so
  // the router's decision starts at flip-flops.
  logic               control_valid_q;
  logic               control_flush_q;
  logic [3:0]         control_lanes_q;
  logic [5:0]         control_same_q;
  logic [31:0]        control_slice_q;
  logic               second_flush;
  logic [3:0]         second_lanes;
  logic [23:0]        second_dest;
  logic [5:0]         second_same;
  logic               load_flush;
  logic [3:0]         load_lanes;
  logic [23:0]        load_dest;
  logic [5:0]         load_same;
  logic [31:0]        load_slice;
  logic               load_from_entry;
  logic               load_from_input;

  // Entry behind the head
  always_comb begin
    second_flush = 1'b0;
    second_lanes = '0;
    second_dest  = '0;
    second_same  = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      second_flush = second_flush | (head_q[(entry + ENTRIES - 1) % ENTRIES] & entry_flush[entry]);
      second_lanes = second_lanes | ({4{head_q[(entry + ENTRIES - 1) % ENTRIES]}} & entry_lanes[entry]);
      second_dest  = second_dest  | ({24{head_q[(entry + ENTRIES - 1) % ENTRIES]}} & entry_dest[entry]);
      second_same  = second_same  | ({6{head_q[(entry + ENTRIES - 1) % ENTRIES]}} & entry_same[entry]);
    end
  end

  assign load_from_entry = head_pop & (count_q > 2'd1);
  assign load_from_input = push & ((count_q == 2'd0) | (head_pop & (count_q == 2'd1)));

  assign load_flush = load_from_entry ? second_flush : input_flush_q;
  assign load_lanes = load_from_entry ? second_lanes : input_lanes_q;
  assign load_dest  = load_from_entry ? second_dest  : input_dest;
  assign load_same  = load_from_entry ? second_same  : input_same_slice;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load_slice[8*lane +: 8] = 8'(1) << load_dest[6*lane+3 +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid_q <= 1'b0;
    end else begin
      control_valid_q <= (count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_entry || load_from_input) begin
      control_flush_q <= load_flush;
      control_lanes_q <= load_lanes;
      control_same_q  <= load_same;
      control_slice_q <= load_slice;
    end
  end

  assign head_valid      = control_valid_q;
  assign head_flush      = control_flush_q;
  assign head_lanes      = control_lanes_q;
  assign head_same_slice = control_same_q;
  assign head_slice      = control_slice_q;

  // ==========================================================================
  // Ready and flush marker
  // ==========================================================================

  // A slot is free for the next cycle's beat when the buffer can still hold
  // everything already in the input register after this edge. Whether the
  // pins hold a beat now is not looked at, so a high ready counts as a beat
  // taken. Both outcomes of the router's pop are formed first, because the
  // pop comes late.
  logic       room;
  logic       room_if_pop;
  logic       room_if_hold;
  logic       marker_slot_next;
  logic       flush_request_q;
  logic       marker_recent_q;
  logic [2:0] occupancy_if_hold;

  assign occupancy_if_hold = 3'(count_q) + 3'(push) + 3'(ready_q) + 3'(marker_slot_q);
  assign room_if_hold      = (occupancy_if_hold < 3'(ENTRIES));
  assign room_if_pop       = (occupancy_if_hold < 3'(ENTRIES + 1));
  assign room              = head_pop ? room_if_pop : room_if_hold;

  // The request comes from the AHB block in the south strip, so it is
  // registered here before it meets the ready logic. The registered copy
  // falls one cycle after the acknowledge that the marker raises, so a second
  // cycle after each marker is also kept from starting another.
  assign marker_slot_next = flush_request_q & ~marker_slot_q & ~marker_recent_q & room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request_q <= 1'b0;
      marker_slot_q   <= 1'b0;
      marker_recent_q <= 1'b0;
    end else begin
      flush_request_q <= flush_request;
      marker_slot_q   <= marker_slot_next;
      marker_recent_q <= marker_slot_q;
    end
  end

  // ENABLE and the BIST select come from the south strip. They are
  // registered on arrival, so that the port reset's wire across the die is
  // the only long path into ready_q.
  logic enable_q;
  logic select_q;

  always_ff @(posedge clk) begin
    enable_q <= ctrl_enable;
    select_q <= bist_select;
  end

  // ready_q takes the port reset, one cycle ahead of the core reset, and
  // follows the reset state of the buffer, so it is low in every cycle whose
  // edge resets the buffer and high in the first cycle after it.
  always_ff @(posedge clk) begin
    ready_q <= port_rst_n & enable_q & ~select_q & room & ~marker_slot_next;
  end

endmodule
