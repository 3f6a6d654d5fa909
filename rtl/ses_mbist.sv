// ============================================================================
// ses_mbist.sv  March C- controller for the six banks of a slice
// ============================================================================

module ses_mbist
  import ses_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_select,
  input  logic         bist_start,

  // Shared bank port
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [63:0]  bist_wdata,
  input  logic [383:0] bank_read_data,

  output logic         bist_done,
  output logic [5:0]   bist_fail
);

  // March C- elements, ten operations per address:
  //   0 up (w0)   1 up (r0,w1)   2 up (r1,w0)
  //   3 down (r0,w1)   4 down (r1,w0)   5 up (r0)
  // Data 0 is the background (all zeros, then 0x5555...) and data 1 its inverse.

  logic        start_q;
  logic        start_prev;
  logic        start_pulse;

  logic        running;
  logic        background;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  address;

  logic        single_op;
  logic        descending;
  logic        address_done;
  logic        last_address;
  logic        last_element;
  logic        op_read;
  logic        op_inverse;

  logic        wdata_even;
  logic        wdata_odd;

  logic        issue_read;
  logic        issue_inverse;
  logic        issue_background;
  logic        issue_last;
  logic        wait_read;
  logic        wait_inverse;
  logic        wait_background;
  logic        wait_last;
  logic        check_read;
  logic        check_last;
  logic        expect_even;
  logic        expect_odd;
  logic [63:0] expect_word;
  logic [5:0]  mismatch;

  // Start on a rising edge while selected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q    <= 1'b0;
      start_prev <= 1'b0;
    end else begin
      start_q    <= bist_start;
      start_prev <= start_q;
    end
  end

  assign start_pulse = start_q & ~start_prev & bist_select;

  // Operation decode
  assign single_op    = (element == 3'd0) | (element == 3'd5);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign address_done = single_op | phase;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element = (element == 3'd5);
  assign op_read      = (element == 3'd5) | ((element != 3'd0) & ~phase);

  always_comb begin
    case (element)
      3'd1, 3'd3: op_inverse = phase;
      3'd2, 3'd4: op_inverse = ~phase;
      default:    op_inverse = 1'b0;
    endcase
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      background <= 1'b0;
      element    <= 3'd0;
      phase      <= 1'b0;
      address    <= 8'd0;
    end else if (start_pulse) begin
      running    <= 1'b1;
      background <= 1'b0;
      element    <= 3'd0;
      phase      <= 1'b0;
      address    <= 8'd0;
    end else if (!bist_select) begin
      running <= 1'b0;
    end else if (running) begin
      if (!address_done) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (!last_element) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
        end else if (!background) begin
          background <= 1'b1;
          element    <= 3'd0;
          address    <= 8'd0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // Bank port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_ce <= running;
      bist_we <= running & ~op_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr  <= address;
    wdata_even <= background ^ op_inverse;
    wdata_odd  <= op_inverse;
  end

  for (genvar i = 0; i < 32; i++) begin : g_wdata
    assign bist_wdata[2*i]   = wdata_even;
    assign bist_wdata[2*i+1] = wdata_odd;
  end

  // Expected data pipeline
  // A read issued in cycle t is checked in cycle t+2, so the expected value
  // travels two stages behind the bank port register.
  always_ff @(posedge clk) begin
    if (!rst_n || start_pulse) begin
      issue_read <= 1'b0;
      issue_last <= 1'b0;
      wait_read  <= 1'b0;
      wait_last  <= 1'b0;
      check_read <= 1'b0;
      check_last <= 1'b0;
    end else begin
      issue_read <= running & op_read;
      issue_last <= running & address_done & last_address & last_element & background;
      wait_read  <= issue_read & bist_select;
      wait_last  <= issue_last & bist_select;
      check_read <= wait_read & bist_select;
      check_last <= wait_last & bist_select;
    end
  end

  always_ff @(posedge clk) begin
    issue_inverse    <= op_inverse;
    issue_background <= background;
    wait_inverse     <= issue_inverse;
    wait_background  <= issue_background;
    expect_even      <= wait_background ^ wait_inverse;
    expect_odd       <= wait_inverse;
  end

  for (genvar i = 0; i < 32; i++) begin : g_expect
    assign expect_word[2*i]   = expect_even;
    assign expect_word[2*i+1] = expect_odd;
  end

  // Compare per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_compare
    assign mismatch[b] = |(bank_read_data[TAG_BITS*b +: TAG_BITS] ^ expect_word);
  end

  // Done and fail bits
  always_ff @(posedge clk) begin
    if (!rst_n || start_pulse) begin
      bist_done <= 1'b0;
      bist_fail <= 6'd0;
    end else begin
      if (check_read) begin
        bist_fail <= bist_fail | mismatch;
      end
      if (check_last) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
