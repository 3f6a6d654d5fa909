// ============================================================================
// ses_egress.sv  stream FIFOs, beat assembly and link arbiter
// ============================================================================

module ses_egress
  import ses_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   stream_rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,
  input  logic         bist_claimed,

  // Slice streams, indexed by slice number
  input  logic [7:0]   stream_valid,
  input  logic [7:0]   stream_first,
  input  logic [7:0]   stream_last,
  input  logic [7:0]   stream_second,
  input  logic [23:0]  stream_dest,
  input  logic [511:0] stream_key,
  input  logic [511:0] stream_handle,
  output logic [7:0]   stream_credit,

  // Egress pins
  output logic         egress_valid,
  output logic [5:0]   egress_dest,
  output logic [3:0]   egress_lanes,
  output logic         egress_first,
  output logic         egress_last,
  output logic [127:0] egress_key,
  output logic [127:0] egress_handle,
  output logic         egress_link_up,
  input  logic         egress_credit,

  // Status, clk domain
  output logic         link_up,
  output logic         credit_error,
  output logic [31:0]  tags_out,
  output logic [31:0]  runs_out
);

  // Each stream FIFO is two banks of three entries. Entries alternate between
  // the banks, so the two oldest entries always sit in different banks and a
  // four-tag beat reads one word from each.
  localparam int BANK_ENTRIES = STREAM_ENTRIES / 2;
  localparam int SELECTS      = SLICES * BANK_ENTRIES;

  // Entry word: {last, first, dest[2:0], second tag valid, handle[63:0], key[63:0]}
  localparam int WORD_BITS = 2 * TAG_BITS + 6;

  // ==========================================================================
  // Link state and credits
  // ==========================================================================

  logic       link_up_q;
  logic       link_credit_q;
  logic [6:0] link_credits_q;
  logic       credit_error_q;
  logic       beat_grant;
  logic       claimed_q;

  // The BIST claim comes from the south strip, so it is registered on
  // arrival. Data that the BIST has overwritten reaches the pins several
  // cycles after the banks change hands, later than the claim.
  always_ff @(posedge clk) begin
    claimed_q <= bist_claimed;
  end

  // The link flop takes the port reset, one cycle ahead of the core reset,
  // so the link is down before the core enters reset and comes up in the
  // cycle in which the core leaves it. It is held down in test mode, so a
  // receiver never counts scan data as beats. That also keeps this pin flop
  // apart from the core reset flop, which has the same input in functional
  // mode and would otherwise be merged with it. It is also held down once
  // the BIST has claimed the banks, so the receiver drops the open runs.
  always_ff @(posedge clk) begin
    link_up_q <= port_rst_n & ~test_mode & ~claimed_q;
  end

  assign egress_link_up = link_up_q;

  // In functional mode the link is up exactly while the core is out of
  // reset and the banks are unclaimed, so the status takes those and leaves
  // the pin flop to the pins at the east edge.
  assign link_up = rst_n & ~claimed_q;

  // Credit pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit_q <= 1'b0;
    end else begin
      link_credit_q <= egress_credit & egress_link_up;
    end
  end

  // A credit that would raise the count above the receiver's buffer is
  // dropped and flagged.
  logic credit_overflow;

  assign credit_overflow = link_credit_q & ~beat_grant & (link_credits_q == 7'(LINK_CREDITS));

  // Whether the next cycle has a credit, registered so the arbiter starts
  // at a flip-flop
  logic link_available_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_available_q <= 1'b0;
    end else begin
      link_available_q <= link_credit_q | (link_credits_q > 7'd1) | ((link_credits_q == 7'd1) & ~beat_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credits_q <= '0;
      credit_error_q <= 1'b0;
    end else begin
      if (!credit_overflow) begin
        link_credits_q <= link_credits_q + 7'(link_credit_q) - 7'(beat_grant);
      end
      if (credit_overflow) begin
        credit_error_q <= 1'b1;
      end
    end
  end

  assign credit_error = credit_error_q;

  // ==========================================================================
  // Stream input register
  // ==========================================================================

  // The streams of the western columns arrive through three slice
  // feedthroughs, late in the cycle, so they are registered at the edge of
  // the strip before any FIFO logic. This stage adds one cycle to the stream
  // credit loop, which the six entries still cover at one entry per cycle.
  // The valid register needs no reset, because the slices hold their stream
  // outputs low throughout the core reset.
  logic [SLICES-1:0]   in_valid_q;
  logic [SLICES-1:0]   in_first_q;
  logic [SLICES-1:0]   in_last_q;
  logic [SLICES-1:0]   in_second_q;
  logic [23:0]         in_dest_q;
  logic [511:0]        in_key_q;
  logic [511:0]        in_handle_q;

  always_ff @(posedge clk) begin
    in_valid_q  <= stream_valid;
    in_first_q  <= stream_first;
    in_last_q   <= stream_last;
    in_second_q <= stream_second;
    in_dest_q   <= stream_dest;
    in_key_q    <= stream_key;
    in_handle_q <= stream_handle;
  end

  // ==========================================================================
  // Stream FIFOs
  // ==========================================================================

  // Positions are one-hot over the six entries in write order, entry 2i+b
  // being entry i of bank b.
  logic [WORD_BITS-1:0]      bank_word [2][SLICES][BANK_ENTRIES];
  logic [STREAM_ENTRIES-1:0] write_position_q [SLICES];
  logic [STREAM_ENTRIES-1:0] read_position_q  [SLICES];
  logic [STREAM_ENTRIES-1:0] entry_last       [SLICES];
  logic [2:0]                count_q          [SLICES];
  logic [STREAM_ENTRIES-1:0] write_allowed_q  [SLICES];
  logic [SLICES-1:0]         push;
  logic [SLICES-1:0]         pop_first;
  logic [SLICES-1:0]         pop_second;

  function automatic logic [STREAM_ENTRIES-1:0] rotate(input logic [STREAM_ENTRIES-1:0] position, input int steps);
    logic [STREAM_ENTRIES-1:0] result;
    result = position;
    for (int step = 0; step < steps; step++) begin
      result = {result[STREAM_ENTRIES-2:0], result[STREAM_ENTRIES-1]};
    end
    return result;
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_stream
    logic [WORD_BITS-1:0]      write_word;
    logic [STREAM_ENTRIES-1:0] write_position_next;
    logic [2:0]                count_next;
    logic [STREAM_ENTRIES-1:0] write_allowed_next;
    logic [2:0]                fill_after_push;

    // write_allowed_q is the write position while the FIFO is not full, and
    // zero while it is full, kept a cycle ahead from the next pointer and
    // fill: each entry's write enable is then one gate from two registers.
    // The full compare in the enable left the entries 497.5 ps short at SS
    // after the clock tree (runs/top_route.rst).
    assign push[s] = in_valid_q[s] & (|write_allowed_q[s]);

    assign write_word = {in_last_q[s], in_first_q[s], in_dest_q[3*s +: 3], in_second_q[s],
                         in_handle_q[64*s +: 64], in_key_q[64*s +: 64]};

    assign write_position_next = push[s] ? rotate(write_position_q[s], 1) : write_position_q[s];
    assign count_next          = count_q[s] + 3'(push[s]) - 3'(pop_first[s]) - 3'(pop_second[s]);

    // Pointers and fill, on the stream's own reset copy
    always_ff @(posedge clk) begin
      if (!stream_rst_n[s]) begin
        write_position_q[s] <= STREAM_ENTRIES'(1);
        read_position_q[s]  <= STREAM_ENTRIES'(1);
        count_q[s]          <= 3'd0;
        write_allowed_q[s]  <= STREAM_ENTRIES'(1);
      end else begin
        write_position_q[s] <= write_position_next;
        if (pop_second[s]) begin
          read_position_q[s] <= rotate(read_position_q[s], 2);
        end else if (pop_first[s]) begin
          read_position_q[s] <= rotate(read_position_q[s], 1);
        end
        count_q[s]         <= count_next;
        write_allowed_q[s] <= write_allowed_next;
      end
    end

    // Each entry's write enable is a register of its own, entry_hold_q, low
    // exactly when in_valid_q & write_allowed_q is high: both registers load
    // at the same edge, from stream_valid and from the next write_allowed.
    // One in_valid_q register decoding the enables of all six entries (804
    // loads) missed setup by 157.8 ps at SS after global route on the build
    // of 82233c0 (runs/closure_pass.rst, section 10). Held active low, the
    // enable maps to two cells a word bit; active high it took three (6,400
    // more inverters in synthesis).
    logic [STREAM_ENTRIES-1:0] entry_hold_q;

    // The full compare counts the push but not the pops of the same cycle,
    // so that no path runs from the FIFO words through the arbiter and the
    // grant into the write enables: that path missed setup by 96.2 ps at SS
    // on the final database of the build of 685a84f (runs/closure_pass.rst,
    // section 12). After a pop from a full FIFO the enable stays low for one
    // cycle, and no word can arrive in that cycle: the FIFO then holds all
    // of the stream's credits, so the slice sent nothing in the cycle before,
    // and the pop's credit leaves through stream_credit_q a cycle later.
    assign fill_after_push    = count_q[s] + 3'(push[s]);
    assign write_allowed_next = !stream_rst_n[s] ? STREAM_ENTRIES'(1) :
                                (fill_after_push != 3'(STREAM_ENTRIES)) ? write_position_next : '0;

    always_ff @(posedge clk) begin
      entry_hold_q <= ~({STREAM_ENTRIES{stream_valid[s]}} & write_allowed_next);
    end

    // Entry storage. The entries are enable registers on the ungated tree:
    // spread over the east strip, their gated subtrees were clocked about
    // 750 ps ahead of the registers that drive the enables (runs/top_cts.rst).
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      for (genvar entry = 0; entry < BANK_ENTRIES; entry++) begin : g_entry
        logic [WORD_BITS-1:0] word_q;

        always_ff @(posedge clk) begin
          if (!entry_hold_q[2*entry+bank]) begin
            word_q <= write_word;
          end
        end

        assign bank_word[bank][s][entry]   = word_q;
        assign entry_last[s][2*entry+bank] = word_q[WORD_BITS-1];
      end
    end
  end

  // ==========================================================================
  // Stream credits
  // ==========================================================================

  // Each entry read returns one credit on the stream's single wire, so a
  // four-tag beat returns its second credit one cycle later.
  logic [2:0]        credit_pending_q [SLICES];
  logic [SLICES-1:0] stream_credit_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      logic [2:0] owed;
      owed = credit_pending_q[s] + 3'(pop_first[s]) + 3'(pop_second[s]);
      if (!stream_rst_n[s]) begin
        credit_pending_q[s] <= 3'd0;
        stream_credit_q[s]  <= 1'b0;
      end else begin
        credit_pending_q[s] <= (owed == 3'd0) ? 3'd0 : owed - 3'd1;
        stream_credit_q[s]  <= (owed != 3'd0);
      end
    end
  end

  assign stream_credit = stream_credit_q;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // A stream may send when its oldest entry ends a run, or when two entries
  // are there for a four-tag beat.
  logic [SLICES-1:0] first_is_last;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] request_above;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] above_last_q;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      first_is_last[s] = |(read_position_q[s] & entry_last[s]);
      eligible[s]      = (count_q[s] > 3'd1) | ((count_q[s] != 3'd0) & first_is_last[s]);
    end
  end

  assign request       = eligible & {SLICES{link_available_q}};
  assign request_above = request & above_last_q;

  // Round robin: the lowest request above the last grant, else the lowest
  always_comb begin
    logic [SLICES-1:0] candidates;
    logic              found;
    candidates = (request_above != '0) ? request_above : request;
    found      = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      grant[s] = candidates[s] & ~found;
      found    = found | candidates[s];
    end
  end

  assign beat_grant = (request != '0);
  assign pop_first  = grant;
  assign pop_second = grant & ~first_is_last;

  // Streams above the last grant, as a mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last_q <= '0;
    end else if (beat_grant) begin
      for (int s = 0; s < SLICES; s++) begin
        above_last_q[s] <= |(grant & SLICES'((1 << s) - 1));
      end
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The grant is registered as one-hot entry selects, so the cycle that
  // follows is only the read multiplexer into the output register. The
  // selects and the bank swap are kept in one copy for each group of
  // READ_GROUP_BITS word bits: a single copy drove 134 read terms (the swap
  // 268 multiplexers) spread over the east strip, and its paths to
  // out_handle_q missed setup by 62.7 ps at SS after the clock tree on the
  // build of 82233c0 (runs/closure_pass.rst, section 10). The keep
  // attribute stops synthesis from merging the equal copies.
  localparam int READ_GROUP_BITS = 34;
  localparam int READ_GROUPS     = (WORD_BITS + READ_GROUP_BITS - 1) / READ_GROUP_BITS;

  logic [SELECTS-1:0]     select_next [2];
  logic                   swap_next;
  logic [SELECTS-1:0]     select_q [READ_GROUPS][2];
  logic [READ_GROUPS-1:0] swap_q;
  logic                   beat_q;
  logic                   pair_q;
  logic [2:0]             slice_q;

  always_comb begin
    swap_next = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      logic [STREAM_ENTRIES-1:0] read_entries;
      read_entries = read_position_q[s] | (pop_second[s] ? rotate(read_position_q[s], 1) : '0);
      for (int bank = 0; bank < 2; bank++) begin
        for (int entry = 0; entry < BANK_ENTRIES; entry++) begin
          select_next[bank][BANK_ENTRIES*s+entry] = pop_first[s] & read_entries[2*entry+bank];
        end
      end
      if (grant[s]) begin
        swap_next = |(read_position_q[s] & {BANK_ENTRIES{2'b10}});
      end
    end
  end

  // One process a copy: the attribute then holds on each copy's register
  for (genvar group = 0; group < READ_GROUPS; group++) begin : g_read_copy
    logic [SELECTS-1:0] copy_bank0_q;
    logic [SELECTS-1:0] copy_bank1_q;
    logic               copy_swap_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_bank0_q  <= '0;
        copy_bank1_q <= '0;
        copy_swap_q <= 1'b0;
      end else begin
        copy_bank0_q  <= select_next[0];
        copy_bank1_q <= select_next[1];
        copy_swap_q <= swap_next;
      end
    end

    assign select_q[group][0] = copy_bank0_q;
    assign select_q[group][1] = copy_bank1_q;
    assign swap_q[group]      = copy_swap_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q  <= 1'b0;
      pair_q  <= 1'b0;
      slice_q <= 3'd0;
    end else begin
      beat_q  <= beat_grant;
      pair_q  <= |pop_second;
      slice_q <= 3'd0;
      for (int s = 0; s < SLICES; s++) begin
        if (grant[s]) begin
          slice_q <= 3'(s);
        end
      end
    end
  end

  // ==========================================================================
  // Beat assembly and output register
  // ==========================================================================

  logic [WORD_BITS-1:0] read_word [2];
  logic [WORD_BITS-1:0] low_word;
  logic [WORD_BITS-1:0] high_word;

  // One-hot read multiplexer, reduced per bit so the OR forms a tree, each
  // bit on its group's copy of the selects and the swap
  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    for (genvar bit_index = 0; bit_index < WORD_BITS; bit_index++) begin : g_bit
      logic [SELECTS-1:0] terms;

      for (genvar s = 0; s < SLICES; s++) begin : g_term
        for (genvar entry = 0; entry < BANK_ENTRIES; entry++) begin : g_entry
          assign terms[BANK_ENTRIES*s+entry] = select_q[bit_index / READ_GROUP_BITS][bank][BANK_ENTRIES*s+entry] &
                                               bank_word[bank][s][entry][bit_index];
        end
      end

      assign read_word[bank][bit_index] = |terms;
    end
  end

  for (genvar bit_index = 0; bit_index < WORD_BITS; bit_index++) begin : g_swap
    assign low_word[bit_index]  = swap_q[bit_index / READ_GROUP_BITS] ? read_word[1][bit_index] : read_word[0][bit_index];
    assign high_word[bit_index] = swap_q[bit_index / READ_GROUP_BITS] ? read_word[0][bit_index] : read_word[1][bit_index];
  end

  logic         out_valid_q;
  logic [5:0]   out_dest_q;
  logic [3:0]   out_lanes_q;
  logic         out_first_q;
  logic         out_last_q;
  logic [127:0] out_key_q;
  logic [127:0] out_handle_q;
  logic [2:0]   out_tags_q;
  logic         out_run_end_q;
  logic [3:0]   lanes_next;
  logic         last_next;

  assign lanes_next = {pair_q & high_word[2*TAG_BITS], pair_q, low_word[2*TAG_BITS], beat_q};
  assign last_next  = pair_q ? high_word[WORD_BITS-1] : low_word[WORD_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= beat_q & port_rst_n & ~claimed_q;
    end
  end

  // Select registers are zero without a grant, so these follow to zero too.
  // The pin registers drive only the pins, and the counters take copies of
  // their own.
  always_ff @(posedge clk) begin
    out_dest_q    <= {slice_q, low_word[WORD_BITS-3 -: 3]};
    out_lanes_q   <= lanes_next;
    out_first_q   <= low_word[WORD_BITS-2];
    out_last_q    <= last_next;
    out_key_q     <= {high_word[63:0], low_word[63:0]};
    out_handle_q  <= {high_word[127:64], low_word[127:64]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tags_q    <= 3'd0;
      out_run_end_q <= 1'b0;
    end else begin
      out_tags_q    <= (port_rst_n & ~claimed_q) ? 3'(lanes_next[0]) + 3'(lanes_next[1]) + 3'(lanes_next[2]) + 3'(lanes_next[3]) : 3'd0;
      out_run_end_q <= beat_q & port_rst_n & ~claimed_q & last_next;
    end
  end

  assign egress_valid  = out_valid_q;
  assign egress_dest   = out_dest_q;
  assign egress_lanes  = out_lanes_q;
  assign egress_first  = out_first_q;
  assign egress_last   = out_last_q;
  assign egress_key    = out_key_q;
  assign egress_handle = out_handle_q;

  // ==========================================================================
  // Tag and run counters
  // ==========================================================================

  // The carry out of each low byte is registered, and the low byte is shown
  // one cycle late to match, so a count never reads torn.
  logic [7:0]  tags_out_low_q;
  logic [7:0]  tags_out_low_shown_q;
  logic        tags_out_carry_q;
  logic [23:0] tags_out_high_q;
  logic [8:0]  tags_out_low_sum;
  logic [7:0]  runs_out_low_q;
  logic [7:0]  runs_out_low_shown_q;
  logic        runs_out_carry_q;
  logic [23:0] runs_out_high_q;
  logic [8:0]  runs_out_low_sum;

  assign tags_out_low_sum = {1'b0, tags_out_low_q} + 9'(out_tags_q);
  assign runs_out_low_sum = {1'b0, runs_out_low_q} + 9'(out_run_end_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_out_low_q       <= '0;
      tags_out_low_shown_q <= '0;
      tags_out_carry_q     <= 1'b0;
      tags_out_high_q      <= '0;
      runs_out_low_q       <= '0;
      runs_out_low_shown_q <= '0;
      runs_out_carry_q     <= 1'b0;
      runs_out_high_q      <= '0;
    end else begin
      tags_out_low_q       <= tags_out_low_sum[7:0];
      tags_out_carry_q     <= tags_out_low_sum[8];
      tags_out_low_shown_q <= tags_out_low_q;
      tags_out_high_q      <= tags_out_high_q + 24'(tags_out_carry_q);
      runs_out_low_q       <= runs_out_low_sum[7:0];
      runs_out_carry_q     <= runs_out_low_sum[8];
      runs_out_low_shown_q <= runs_out_low_q;
      runs_out_high_q      <= runs_out_high_q + 24'(runs_out_carry_q);
    end
  end

  assign tags_out = {tags_out_high_q, tags_out_low_shown_q};
  assign runs_out = {runs_out_high_q, runs_out_low_shown_q};

endmodule
