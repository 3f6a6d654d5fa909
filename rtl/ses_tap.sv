// ============================================================================
// ses_tap.sv  IEEE 1149.1 TAP with MBIST control and status
// ============================================================================

module ses_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // MBIST_CTRL and MBIST_STATUS, tck domain
  output logic        mbist_select,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [47:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  typedef enum logic [3:0] {
    IDCODE       = 4'b0001,
    MBIST_CTRL   = 4'b1000,
    MBIST_STATUS = 4'b1001,
    BYPASS       = 4'b1111
  } instruction_t;

  tap_state_t   state;
  tap_state_t   state_next;
  logic [3:0]   ir;
  logic [3:0]   ir_shift;
  logic [1:0]   ctrl;
  logic [49:0]  dr_shift;
  logic [49:0]  dr_shifted;

  // TAP controller
  always_comb begin
    if (tap_tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR_SCAN;
        SELECT_DR_SCAN:   state_next = SELECT_IR_SCAN;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR_SCAN;
        SELECT_IR_SCAN:   state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        UPDATE_IR:        state_next = SELECT_DR_SCAN;
        default:          state_next = TEST_LOGIC_RESET;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR_SCAN:   state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR_SCAN:   state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        UPDATE_IR:        state_next = RUN_TEST_IDLE;
        default:          state_next = TEST_LOGIC_RESET;
      endcase
    end
  end

  // TRST acts without a TCK edge, so these registers reset asynchronously
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tap_tck) begin
    case (state)
      CAPTURE_IR: ir_shift <= 4'b0001;
      SHIFT_IR:   ir_shift <= {tap_tdi, ir_shift[3:1]};
      default:    ir_shift <= ir_shift;
    endcase
  end

  // The instruction and MBIST_CTRL change on the falling edge in Update-IR,
  // Update-DR and Test-Logic-Reset, as IEEE 1149.1 specifies, so that they
  // take effect even when TCK stops low after that edge.
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // MBIST_CTRL
  // Test-Logic-Reset also clears it, so a TMS reset returns the banks as TRST does.
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ctrl <= 2'b00;
    end else if (state == TEST_LOGIC_RESET) begin
      ctrl <= 2'b00;
    end else if ((state == UPDATE_DR) && (ir == MBIST_CTRL)) begin
      ctrl <= dr_shift[1:0];
    end
  end

  assign mbist_select = ctrl[0];
  assign mbist_start  = ctrl[1];

  // Data registers share one shift register, entered at the selected length
  always_comb begin
    dr_shifted = {tap_tdi, dr_shift[49:1]};
    case (ir)
      IDCODE:       dr_shifted[31] = tap_tdi;
      MBIST_CTRL:   dr_shifted[1]  = tap_tdi;
      MBIST_STATUS: dr_shifted[49] = tap_tdi;
      default:      dr_shifted[0]  = tap_tdi;
    endcase
  end

  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IDCODE:       dr_shift <= {18'd0, 32'h15E5_0001};
        MBIST_CTRL:   dr_shift <= {48'd0, ctrl};
        MBIST_STATUS: dr_shift <= {mbist_fail, |mbist_fail, mbist_done};
        default:      dr_shift <= 50'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // TDO on the falling edge
  // It is reset with the controller, so it is low in Test-Logic-Reset even
  // while TCK is stopped.
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tap_tdo <= ir_shift[0];
        SHIFT_DR: tap_tdo <= dr_shift[0];
        default:  tap_tdo <= 1'b0;
      endcase
    end
  end

endmodule
