// IEEE 1149.1 TAP

module mud_tap #(
  parameter logic [31:0] IDCODE = 32'h14D55001
) (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       mbist_request,
  output logic       mbist_select,
  input  logic        mbist_acknowledge,
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [10:0] status
);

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

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic        logic_reset_n;
  logic        acknowledge_q;
  logic        status_acknowledge_q;
  logic        start_seen;
  logic        status_fresh;
  logic        status_stale;
  logic [10:0] status_q;
  logic [3:0]  next_instruction;
  logic        mbist_next;

  // Advance the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // Reset the controller straight from trst_n, so that TMS counts from the first edge after release
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  assign logic_reset_n = (state != TEST_LOGIC_RESET);

  // Shift and update the instruction
  always_ff @(posedge tck) begin
    if (!logic_reset_n) begin
      ir_shift <= 4'd0;
      instruction <= INSTR_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        ir_shift <= 4'b0101;
      else if (state == SHIFT_IR)
        ir_shift <= {tdi, ir_shift[3:1]};
      if (state == UPDATE_IR)
        instruction <= ir_shift;
    end
  end

  // Synchronize the MBIST acknowledge and the status acknowledge
  mud_sync2 #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (logic_reset_n),
    .d     ({mbist_acknowledge, status_acknowledge}),
    .q     ({acknowledge_q, status_acknowledge_q})
  );

  assign start_seen = mbist_request && acknowledge_q;

  // Poll the core's MBIST status as one word. The core loads the word only
  // within a few cycles of a rising request and keeps it until the next, so
  // the word is stable whenever it is taken here.
  // A started run stays shown as a waiting request until a poll that began
  // after the core's acknowledge has returned, so that the copy never shows
  // the last run's result as the new one's.
  always_ff @(posedge tck) begin
    if (!logic_reset_n) begin
      status_request <= 1'b0;
      status_q <= 11'd0;
      status_fresh <= 1'b0;
      status_stale <= 1'b0;
    end else begin
      if (status_request && status_acknowledge_q) begin
        status_request <= 1'b0;
        status_q <= status;
        if (status_fresh)
          status_stale <= 1'b0;
      end else if (!status_request && !status_acknowledge_q) begin
        status_request <= 1'b1;
        status_fresh <= status_stale;
      end
      if (start_seen) begin
        status_stale <= 1'b1;
        status_fresh <= !status_request && !status_acknowledge_q;
      end
    end
  end

  // Select the data register to capture; the failure fields show only with DONE
  always_comb begin
    case (instruction)
      INSTR_IDCODE:       dr_capture = IDCODE;
      INSTR_MBIST_STATUS: dr_capture = {20'd0, mbist_request || status_stale, status_q[2] ? status_q[10:4] : 7'd0, status_q[2] && status_q[3], status_q[2:0]};
      default:            dr_capture = 32'd0;
    endcase
  end

  // Capture and shift the data register, with TDI entering at the selected length
  always_ff @(posedge tck) begin
    if (!logic_reset_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        INSTR_MBIST_STATUS: dr_shift <= {20'd0, tdi, dr_shift[11:1]};
        default:            dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  assign next_instruction = (state == UPDATE_IR) ? ir_shift : instruction;
  assign mbist_next = (next_instruction == INSTR_MBIST_CTRL) || (next_instruction == INSTR_MBIST_STATUS);

  // Hold the MBIST request until the core acknowledges it, and the instruction level for abort
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
      mbist_select <= 1'b0;
    end else begin
      mbist_select <= (next_state != TEST_LOGIC_RESET) && mbist_next;
      if (next_state == TEST_LOGIC_RESET)
        mbist_request <= 1'b0;
      else if (state == UPDATE_DR && instruction == INSTR_MBIST_CTRL && dr_shift[0] && !mbist_request && !acknowledge_q)
        mbist_request <= 1'b1;
      else if (start_seen)
        mbist_request <= 1'b0;
    end
  end

  // Launch TDO on the rising edge straight from the shift registers
  assign tdo = (state == SHIFT_IR) ? ir_shift[0] : (state == SHIFT_DR) ? dr_shift[0] : 1'b0;

endmodule
