// IEEE 1149.1 TAP with a 4-bit instruction register. Capture and shift act
// on the rising edge of TCK, updates and TDO on the falling edge, and every
// flop is cleared asynchronously by jtag_trst_n.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // test control register and BIST
  output logic        test_mode,
  output logic        bist_enable,
  output logic        bist_start_toggle,
  input  logic [24:0] bist_status
);

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  TEST_CTRL   = 4'b0010;
  localparam logic [3:0]  BIST_START  = 4'b0011;
  localparam logic [3:0]  BIST_STATUS = 4'b0100;
  localparam logic [31:0] ID_VALUE    = 32'h10DC_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift register, entered at the top of each length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr_shift <= ID_VALUE;
        TEST_CTRL:   dr_shift <= {30'd0, bist_enable, test_mode};
        BIST_STATUS: dr_shift <= {7'd0, bist_status};
        default:     dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        TEST_CTRL:   dr_shift <= {30'd0, tdi, dr_shift[1]};
        BIST_STATUS: dr_shift <= {7'd0, tdi, dr_shift[24:1]};
        default:     dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // test control and BIST start, updated at Update-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode   <= 1'b0;
      bist_enable <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode   <= 1'b0;
      bist_enable <= 1'b0;
    end else if (state == UPDATE_DR && instruction == TEST_CTRL) begin
      test_mode   <= dr_shift[0];
      bist_enable <= dr_shift[1];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_START && dr_shift[0]) begin
      bist_start_toggle <= ~bist_start_toggle;
    end
  end

  // TDO changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
