// Bypass-only TAP device
module mud_tap_bypass (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo
);
  timeunit 1ns;
  timeprecision 1ps;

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
  } state_t;

  state_t state = TEST_LOGIC_RESET;
  logic [1:0] ir_shift;
  logic bypass;

  // advance the controller
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      case (state)
        TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state <= tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        default:          state <= TEST_LOGIC_RESET;
      endcase
    end
  end

  // capture and shift; every instruction selects the one-bit bypass register
  always @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 2'b01;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[1]};
    if (state == CAPTURE_DR)
      bypass <= 1'b0;
    else if (state == SHIFT_DR)
      bypass <= tdi;
  end

  // launch TDO on the falling edge, as IEEE 1149.1 gives
  always @(negedge tck) begin
    if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= bypass;
    else
      tdo <= 1'bz;
  end

endmodule
