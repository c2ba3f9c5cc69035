// Netlist testbench for resets, MBIST and the TAP
module mud_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h01C;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h020;
  localparam logic [11:0] ADDR_FREE_SLOTS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_5001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [63:0] TAP_PATTERN = 64'h3A5C_96E1_0F87_D2B4;

  // run options
  string test_name = "reset";
  string cluster_fault = "u_cluster1.g_state[1].u_dual.u_rf";
  string top_fault = "u_out_buffer.g_ram[4].u_ram.u_ram";
  string release_order = "minimum";
  real core_period = 0.714;
  real pclk_period = 10.0;
  real tck_period = 20.0;
  real time_limit_ns = 200000.0;
  int first_memory = 0;
  int last_memory = 78;

  // verdict
  int errors = 0;
  string last_error = "";
  bit finished = 0;
  bit detection_enabled = 0;
  int hold_checks = 0;

  // clocks and resets
  // The resets start high and fall before the first clock edge, so that the power-up assertion is an edge.
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  // ports
  logic s_axis_smp_tready;
  logic s_axis_chn_tready;
  logic [127:0] chn_tdata = '0;
  logic chn_tvalid = 1'b0;
  logic chn_tlast = 1'b0;
  logic [255:0] m_axis_sym_tdata;
  logic m_axis_sym_tvalid;
  logic m_axis_sym_tlast;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [37:0] scan_out;

  mud_top dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .s_axis_smp_tdata  (192'd0),
    .s_axis_smp_tvalid (1'b0),
    .s_axis_smp_tready (s_axis_smp_tready),
    .s_axis_smp_tlast  (1'b0),
    .s_axis_chn_tdata  (chn_tdata),
    .s_axis_chn_tvalid (chn_tvalid),
    .s_axis_chn_tready (s_axis_chn_tready),
    .s_axis_chn_tlast  (chn_tlast),
    .m_axis_sym_tdata  (m_axis_sym_tdata),
    .m_axis_sym_tvalid (m_axis_sym_tvalid),
    .m_axis_sym_tready (1'b1),
    .m_axis_sym_tlast  (m_axis_sym_tlast),
    .pclk              (pclk),
    .presetn           (presetn),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (38'd0),
    .scan_out          (scan_out)
  );

  mud_tb_apb_master u_apb (
    .pclk    (pclk),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // second device of the TAP chain
  // Its TDI follows tdo 0.2 ns after the rising edge, as the clock-to-output time of a real part does.
  logic chain_tdi;
  logic chain_tdo;
  assign #0.2 chain_tdi = tdo;

  mud_tap_bypass u_next (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (chain_tdi),
    .tdo    (chain_tdo)
  );

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic note(input string text);
    $display("%s %s: %s", now(), test_name, text);
  endtask

  task automatic fail(input string text);
    errors++;
    last_error = {now(), " ", text};
    if (errors <= 20)
      $display("%s %s: ERROR %s", now(), test_name, text);
  endtask

  // start the clocks with unrelated phases
  initial begin
    fork
      begin
        #0.101;
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #1.37;
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      begin
        #3.91;
        forever #(tck_period / 2.0) tck = ~tck;
      end
    join_none
  end

  // control outputs
  // Each monitor is armed once its reset has been low for the cycles that the interface gives, and stays armed.
  int core_low = 0;
  int pclk_low = 0;
  bit core_armed = 0;
  bit apb_armed = 0;
  bit tap_armed = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int tap_samples = 0;

  always @(posedge clk_core) begin
    core_low = rst_core_n ? 0 : core_low + 1;
    if (core_low > 2) begin
      core_armed = 1;
      if ({s_axis_smp_tready, s_axis_chn_tready, m_axis_sym_tvalid} !== 3'b000)
        fail($sformatf("smp tready %b, chn tready %b, sym tvalid %b in cycle %0d of rst_core_n",
                       s_axis_smp_tready, s_axis_chn_tready, m_axis_sym_tvalid, core_low));
    end
    if (core_armed) begin
      core_samples++;
      if ($isunknown({s_axis_smp_tready, s_axis_chn_tready, m_axis_sym_tvalid}))
        fail($sformatf("unknown stream control: smp tready %b, chn tready %b, sym tvalid %b",
                       s_axis_smp_tready, s_axis_chn_tready, m_axis_sym_tvalid));
    end
  end

  always @(posedge pclk) begin
    pclk_low = presetn ? 0 : pclk_low + 1;
    if (pclk_low > 3) begin
      apb_armed = 1;
      if ({pready, pslverr, irq} !== 3'b000)
        fail($sformatf("pready %b, pslverr %b, irq %b in cycle %0d of presetn", pready, pslverr, irq, pclk_low));
    end
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown({pready, pslverr, irq}))
        fail($sformatf("unknown APB output: pready %b, pslverr %b, irq %b", pready, pslverr, irq));
    end
  end

  // controller model, to know the state that tdo must show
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

  tap_state_t tap_state = TEST_LOGIC_RESET;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      case (tap_state)
        TEST_LOGIC_RESET: tap_state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        tap_state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       tap_state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         tap_state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         tap_state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         tap_state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         tap_state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        tap_state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       tap_state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         tap_state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         tap_state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         tap_state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         tap_state <= tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:        tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        default:          tap_state <= TEST_LOGIC_RESET;
      endcase
    end
  end

  // TDO is launched at the rising edge and read at the falling edge.
  always @(negedge trst_n)
    tap_armed = 1;

  always @(negedge tck) begin
    if (tap_armed) begin
      tap_samples++;
      if ($isunknown(tdo))
        fail($sformatf("unknown tdo, trst_n %b", trst_n));
      else if (tdo !== 1'b0 && tap_state != SHIFT_IR && tap_state != SHIFT_DR)
        fail($sformatf("tdo %b in TAP state %s, expected 0 outside Shift-IR and Shift-DR", tdo, tap_state.name()));
    end
  end

  // tdo launch time
  // Every change must come with a rising edge of tck, or with trst_n falling, which resets the controller at once.
  // A change at the falling edge, where TMS and TDI move, would be a falling-edge launch or a path from TMS or TDI.
  realtime tck_rise = 0.0;
  realtime trst_fall = 0.0;
  int tdo_changes = 0;

  always @(posedge tck)
    tck_rise = $realtime;

  always @(negedge trst_n)
    trst_fall = $realtime;

  always @(tdo) begin
    if (tap_armed && !$isunknown(tdo) && trst_n === 1'b1 && $realtime != trst_fall) begin
      tdo_changes++;
      if ($realtime - tck_rise > 1.0)
        fail($sformatf("tdo changed to %b %0.3f ns after the rising edge of tck, expected at the edge", tdo,
                       $realtime - tck_rise));
    end
  end

  // resets
  // Each is held for its minimum time and released a quarter period after an edge of its own clock.
  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    detection_enabled = 0;
    release_core(cycles);
  endtask

  task automatic release_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_apb(input int cycles);
    @(posedge pclk);
    #(pclk_period / 4.0);
    presetn = 1'b0;
    u_apb.drop();
    release_apb(cycles);
  endtask

  task automatic release_apb(input int cycles);
    repeat (cycles) @(posedge pclk);
    #(pclk_period / 4.0);
    presetn = 1'b1;
    u_apb.abandon = 0;
  endtask

  task automatic reset_tap(input int cycles);
    @(posedge tck);
    #(tck_period / 4.0);
    trst_n = 1'b0;
    release_tap(cycles);
  endtask

  task automatic release_tap(input int cycles);
    repeat (cycles) @(posedge tck);
    #(tck_period / 4.0);
    trst_n = 1'b1;
  endtask

  // power-up: all three resets asserted together with the clocks running
  // By default each is released after its minimum time, so rst_core_n rises first. With +release=core_last it
  // waits for presetn, which leaves the APB bridge's pclk side reset before the core samples its request.
  task automatic power_up();
    #0.05;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        if (release_order == "core_last")
          wait (presetn);
        release_core(16);
      end
      release_apb(4);
      release_tap(1);
    join
    repeat (8) @(posedge pclk);
    tap_modes(8'b0, 1);
  endtask

  // APB
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    u_apb.access(1'b0, address, 32'h0, data, error, done);
    if (!done)
      fail($sformatf("APB read of %03h got no pready", address));
    else if (error !== 1'b0)
      fail($sformatf("APB read of %03h: pslverr %b", address, error));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit done;
    u_apb.access(1'b1, address, data, ignored, error, done);
    if (!done)
      fail($sformatf("APB write of %03h got no pready", address));
    else if (error !== 1'b0)
      fail($sformatf("APB write of %03h: pslverr %b", address, error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  // TAP
  // TMS and TDI change at the falling edge. The detector's TDO is read at that falling edge, and the
  // chain's TDO, which the second device launches at the falling edge, at the next rising edge.
  task automatic tap_step(input bit mode, input bit data, output bit direct, output bit chained);
    @(negedge tck);
    direct = tdo;
    tms = mode;
    tdi = data;
    @(posedge tck);
    chained = chain_tdo;
  endtask

  task automatic tap_modes(input logic [7:0] modes, input int count);
    bit direct;
    bit chained;
    for (int i = 0; i < count; i++)
      tap_step(modes[i], 1'b0, direct, chained);
  endtask

  // From Run-Test/Idle through a shift and back; bit 0 is shifted first.
  task automatic tap_shift(input bit instruction, input logic [63:0] data_in, input int length,
                           output logic [63:0] direct_out, output logic [63:0] chain_out);
    bit direct;
    bit chained;
    if (instruction)
      tap_modes(8'b0011, 4);
    else
      tap_modes(8'b001, 3);
    direct_out = '0;
    chain_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], direct, chained);
      direct_out[i] = direct;
      chain_out[i] = chained;
    end
    tap_modes(8'b01, 2);
  endtask

  task automatic tap_reset_by_tms();
    tap_modes(8'b0_11111, 6);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [63:0] direct;
    logic [63:0] chained;
    tap_shift(1'b1, {60'd0, instruction}, 4, direct, chained);
    if (direct[1:0] !== 2'b01)
      fail($sformatf("instruction register captures %04b, expected xx01", direct[3:0]));
  endtask

  task automatic tap_status(output logic [11:0] status);
    logic [63:0] direct;
    logic [63:0] chained;
    tap_shift(1'b0, 64'd0, 12, direct, chained);
    status = direct[11:0];
  endtask

  task automatic tap_start_mbist();
    logic [63:0] direct;
    logic [63:0] chained;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 64'd1, 1, direct, chained);
    tap_instruction(IR_MBIST_STATUS);
  endtask

  // IDCODE from Test-Logic-Reset or Run-Test/Idle with the IDCODE instruction loaded
  task automatic check_idcode(input string when);
    logic [63:0] direct;
    logic [63:0] chained;
    bit seen;
    tap_step(1'b0, 1'b0, seen, seen);
    tap_shift(1'b0, 64'd0, 32, direct, chained);
    if (direct[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %08h, expected %08h", when, direct[31:0], IDCODE_VALUE));
    else
      note($sformatf("IDCODE %08h %s", direct[31:0], when));
  endtask

  // Shift in the current Shift state; the last bit leaves for Exit1.
  task automatic tap_bits(input logic [63:0] data_in, input int length, output logic [63:0] direct_out);
    bit direct;
    bit chained;
    direct_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], direct, chained);
      direct_out[i] = direct;
    end
  endtask

  // Load one code through an 8-bit IR shift, which shows the capture and the IR length, then shift 64 bits
  // through the data register that it selects: its capture comes first, then the bits shifted in.
  task automatic tap_code(input logic [3:0] code);
    logic [63:0] direct;
    logic [63:0] chained;
    logic [63:0] data;
    logic [63:0] expected;
    logic [31:0] capture;
    int length;
    string name;
    tap_shift(1'b1, {56'd0, code, ~code}, 8, direct, chained);
    if (direct[7:0] !== {~code, 4'b0101})
      fail($sformatf("IR shift of %04b returns %08b, expected the capture 0101, then %04b after 4 bits", code,
                     direct[7:0], ~code));
    case (code)
      IR_IDCODE: begin
        name = "IDCODE";
        length = 32;
        capture = IDCODE_VALUE;
      end
      IR_MBIST_CTRL: begin
        name = "MBIST_CTRL";
        length = 1;
        capture = 32'd0;
      end
      IR_MBIST_STATUS: begin
        name = "MBIST_STATUS";
        length = 12;
        capture = 32'd0;
      end
      default: begin
        name = "BYPASS";
        length = 1;
        capture = 32'd0;
      end
    endcase

    // Only MBIST_CTRL gets a zero in its last bit, which must not start MBIST at Update-DR.
    data = TAP_PATTERN;
    if (code != IR_MBIST_CTRL)
      data[63] = 1'b1;
    tap_shift(1'b0, data, 64, direct, chained);
    expected = (data << length) | 64'(capture);
    if (direct !== expected)
      fail($sformatf("code %04b (%s): data register shifts out %016h, expected %016h (%0d bits, capture %0h)", code,
                     name, direct, expected, length, capture));
    else
      note($sformatf("code %04b selects %s: %0d bits, captures %0h", code, name, length, capture));
  endtask

  // IDCODE loaded through Pause-IR, then read in two halves through Pause-DR
  task automatic tap_paused();
    logic [63:0] low;
    logic [63:0] high;
    tap_modes(8'b0011, 4);
    tap_bits({62'd0, IR_IDCODE[1:0]}, 2, low);
    tap_modes(8'b0100, 4);
    tap_bits({62'd0, IR_IDCODE[3:2]}, 2, high);
    tap_modes(8'b01, 2);
    if ({high[1:0], low[1:0]} !== 4'b0101)
      fail($sformatf("IR capture through Pause-IR %04b, expected 0101", {high[1:0], low[1:0]}));
    tap_modes(8'b001, 3);
    tap_bits(64'd0, 16, low);
    tap_modes(8'b01000, 5);
    tap_bits(64'd0, 16, high);
    tap_modes(8'b01, 2);
    if ({high[15:0], low[15:0]} !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads %08h, expected %08h", {high[15:0], low[15:0]}, IDCODE_VALUE));
    else
      note($sformatf("IDCODE %08h through Pause-IR and Pause-DR", {high[15:0], low[15:0]}));
  endtask

  // MBIST
  // Memory numbers follow the interface: cluster c has 18c to 18c+17 (channel, inverse, then the matched-filter,
  // dual and operand register files), and the top has 72 to 77 (output buffer) and 78 (gains).
  function automatic string memory_path(input int number);
    int cluster;
    int local_number;
    cluster = number / 18;
    local_number = number % 18;
    if (number == 78)
      return "u_gain_unit.u_gain_ram.u_ram";
    if (number >= 72)
      return $sformatf("u_out_buffer.g_ram[%0d].u_ram.u_ram", number - 72);
    if (local_number < 6)
      return $sformatf("u_cluster%0d.g_channel[%0d].u_sram.u_ram", cluster, local_number);
    if (local_number < 9)
      return $sformatf("u_cluster%0d.g_inverse[%0d].u_sram.u_ram", cluster, local_number - 6);
    if (local_number < 12)
      return $sformatf("u_cluster%0d.g_state[%0d].u_filter.u_rf", cluster, local_number - 9);
    if (local_number < 15)
      return $sformatf("u_cluster%0d.g_state[%0d].u_dual.u_rf", cluster, local_number - 12);
    return $sformatf("u_cluster%0d.g_state[%0d].u_operand.u_rf", cluster, local_number - 15);
  endfunction

  function automatic int memory_depth(input int number);
    return (number == 78 || (number < 72 && number % 18 >= 9)) ? 64 : 256;
  endfunction

  typedef enum {
    STUCK_0,
    STUCK_1,
    COUPLING_RISING,
    COUPLING_FALLING
  } fault_t;

  // Both targets get the same cell, so that they fail in the same cycle when they are of one type. A stuck cell
  // lies below address 64, which every memory reads, so that the fault package is asked about all 79 macros.
  task automatic set_fault(input fault_t fault, input string target, input string second, input int depth,
                           input int address, input int bit_index);
    mud_macro_fault_pkg::target = target;
    mud_macro_fault_pkg::second_target = second;
    mud_macro_fault_pkg::victim_bit = 8'(bit_index);
    if (fault == STUCK_0 || fault == STUCK_1) begin
      mud_macro_fault_pkg::kind = mud_macro_fault_pkg::FAULT_STUCK;
      mud_macro_fault_pkg::victim_address = address;
      mud_macro_fault_pkg::victim_value = (fault == STUCK_1);
    end else begin
      mud_macro_fault_pkg::kind = mud_macro_fault_pkg::FAULT_COUPLING;
      mud_macro_fault_pkg::aggressor_address = 10;
      mud_macro_fault_pkg::aggressor_rising = (fault == COUPLING_RISING);
      mud_macro_fault_pkg::victim_address = (depth == 64) ? 40 : 200;
      mud_macro_fault_pkg::victim_value = (fault == COUPLING_RISING);
    end
  endtask

  task automatic clear_fault();
    mud_macro_fault_pkg::kind = mud_macro_fault_pkg::FAULT_NONE;
    mud_macro_fault_pkg::target = "";
    mud_macro_fault_pkg::second_target = "";
  endtask

  // The fault must have reached exactly the named macros of the netlist, among all 79 that the run asked.
  task automatic check_fault_match(input int expected);
    int asked;
    int selected;
    string names;
    asked = 0;
    selected = 0;
    names = "";
    foreach (mud_macro_fault_pkg::matched[path]) begin
      asked++;
      if (mud_macro_fault_pkg::matched[path]) begin
        selected++;
        names = {names, " ", mud_macro_fault_pkg::plain(path)};
      end
    end
    if (asked != 79 || selected != expected)
      fail($sformatf("fault targets '%s' '%s' reached %0d of %0d macros, expected %0d of 79:%s",
                     mud_macro_fault_pkg::target, mud_macro_fault_pkg::second_target, selected, asked, expected,
                     names));
    else
      note($sformatf("the fault reached only%s", names));
  endtask

  // With detection enabled and no traffic, the channel stream is ready except while MBIST holds it.
  task automatic check_streams_free(input string when);
    if (!detection_enabled)
      return;
    repeat (40) @(posedge clk_core);
    if (s_axis_chn_tready !== 1'b1)
      fail($sformatf("channel tready %b %s, expected 1 with DET_EN set and no MBIST running", s_axis_chn_tready,
                     when));
  endtask

  task automatic enable_detection();
    write_register(ADDR_CTRL, 32'h1);
    detection_enabled = 1;
    check_streams_free("after DET_EN is set");
  endtask

  // Readies sampled after a poll that sees BUSY must be low when the next poll sees BUSY too.
  task automatic check_hold(input bit busy, inout bit previous_busy, inout logic [1:0] readies);
    if (busy && previous_busy && readies !== 2'b00)
      fail($sformatf("stream readies (samples, channel) %b while MBIST is busy", readies));
    previous_busy = busy;
    readies = {s_axis_smp_tready, s_axis_chn_tready};
    if (busy)
      hold_checks++;
  endtask

  // Poll MBIST_STATUS over APB until DONE; BUSY must come first and no result before DONE.
  task automatic apb_mbist_wait(output logic [31:0] data, output bit seen_busy, output realtime busy_time);
    int polls;
    bit previous_busy;
    logic [1:0] readies;
    seen_busy = 0;
    busy_time = 0;
    polls = 0;
    previous_busy = 0;
    readies = 2'b00;
    do begin
      repeat (10) @(posedge pclk);
      read_register(ADDR_MBIST_STATUS, data);
      if (!data[2] && data[14:3] != 0)
        fail($sformatf("MBIST_STATUS %08h shows a result before DONE", data));
      if (data[1] && !seen_busy)
        busy_time = $realtime;
      seen_busy |= data[1];
      check_hold(data[1], previous_busy, readies);
      polls++;
    end while (!data[2] && polls < 400);
  endtask

  task automatic check_result(input logic [31:0] data, input bit seen_busy, input bit faulty, input logic [6:0] memory);
    if (!seen_busy)
      fail($sformatf("MBIST reached MBIST_STATUS %08h without BUSY seen", data));
    if (!faulty && data[3:0] !== 4'b0100)
      fail($sformatf("clean MBIST run ends with MBIST_STATUS %08h, expected DONE without FAIL", data));
    else if (faulty && data[14:0] !== {memory, 8'h0C})
      fail($sformatf("MBIST_STATUS %08h, expected DONE, FAIL and memory %0d", data, memory));
    else
      note($sformatf("MBIST_STATUS %08h as expected", data));
  endtask

  // MBIST_STATUS on the TAP after a completed run: DONE, then FAIL and the memory, nothing pending or waiting
  task automatic check_tap_result(input bit faulty, input logic [6:0] memory);
    logic [11:0] status;
    logic [11:0] expected;
    tap_instruction(IR_MBIST_STATUS);
    tap_status(status);
    expected = faulty ? {1'b0, memory, 4'b1100} : 12'h004;
    if (status !== expected)
      fail($sformatf("TAP MBIST_STATUS %03h, expected %03h", status, expected));
    else
      note($sformatf("TAP MBIST_STATUS %03h as expected", status));
  endtask

  task automatic apb_mbist(input bit faulty, input logic [6:0] memory);
    logic [31:0] data;
    bit seen_busy;
    realtime start;
    realtime busy_time;
    check_streams_free("before the request");
    start = $realtime;
    write_register(ADDR_MBIST_CTRL, 32'h1);
    apb_mbist_wait(data, seen_busy, busy_time);
    note($sformatf("APB-started run busy %0.0f ns after the request, done %0.0f ns after it",
                   busy_time - start, $realtime - start));
    check_result(data, seen_busy, faulty, memory);
    expect_register(ADDR_STATUS, faulty ? 32'h18 : 32'h08, 32'h18);
    write_register(ADDR_STATUS, 32'h18);
    check_streams_free("after the run");
  endtask

  task automatic tap_mbist(input bit faulty, input logic [6:0] memory);
    logic [11:0] status;
    logic [31:0] data;
    bit seen_busy;
    bit previous_busy;
    logic [1:0] readies;
    int polls;
    check_streams_free("before the request");
    tap_start_mbist();
    seen_busy = 0;
    previous_busy = 0;
    readies = 2'b00;
    polls = 0;
    do begin
      tap_status(status);
      if (!status[2] && status[10:3] != 0)
        fail($sformatf("TAP MBIST_STATUS %03h shows a result before DONE", status));
      seen_busy |= status[1];
      check_hold(status[1], previous_busy, readies);
      polls++;
    end while (!status[2] && polls < 100);
    if (faulty ? status[10:2] !== {memory, 2'b11} : status[3:2] !== 2'b01)
      fail($sformatf("TAP MBIST_STATUS %03h after %0d polls, expected DONE%s", status, polls,
                     faulty ? $sformatf(", FAIL and memory %0d", memory) : " without FAIL"));
    else
      note($sformatf("TAP MBIST_STATUS %03h after %0d polls", status, polls));
    tap_reset_by_tms();
    read_register(ADDR_MBIST_STATUS, data);
    check_result(data, seen_busy, faulty, memory);
    expect_register(ADDR_STATUS, faulty ? 32'h18 : 32'h08, 32'h18);
    write_register(ADDR_STATUS, 32'h18);
    check_streams_free("after the run");
  endtask

  // One faulted run: the memory that must be reported, a second memory given the same cell (-1 for none),
  // the fault and where the run starts.
  task automatic faulted_run(input int memory, input int second, input fault_t fault, input bit from_tap,
                             input int expected, input string target);
    note($sformatf("MBIST from %s, %s in memory %0d%s", from_tap ? "the TAP" : "APB", fault.name(), memory,
                   second >= 0 ? $sformatf(" and memory %0d", second) : ""));
    set_fault(fault, target, second >= 0 ? memory_path(second) : "", memory_depth(memory), 33, 37);
    if (from_tap) begin
      tap_mbist(1'b1, 7'(expected));
    end else begin
      apb_mbist(1'b1, 7'(expected));
      check_tap_result(1'b1, 7'(expected));
      tap_reset_by_tms();
    end
    check_fault_match(second >= 0 ? 2 : 1);
  endtask

  // Start MBIST from the TAP, cut it while busy, and see BUSY fall within 1 us on APB with DONE low.
  // The cut is five TMS ones, trst_n or a change of instruction to IDCODE.
  task automatic tap_mbist_abort(input string by);
    logic [11:0] status;
    logic [31:0] data;
    int polls;
    realtime cut;
    tap_start_mbist();
    polls = 0;
    do begin
      tap_status(status);
      polls++;
    end while (!status[1] && !status[2] && polls < 40);
    if (!status[1])
      fail($sformatf("TAP-started MBIST not busy after %0d polls, status %03h", polls, status));
    if (s_axis_chn_tready !== 1'b0 && detection_enabled)
      fail($sformatf("channel tready %b with MBIST busy before the abort", s_axis_chn_tready));
    // The IDCODE load counts from its Update-IR, one tck cycle before the shift returns.
    cut = $realtime;
    if (by == "trst_n") begin
      reset_tap(1);
    end else if (by == "IDCODE") begin
      tap_instruction(IR_IDCODE);
      cut = $realtime - tck_period;
    end else begin
      tap_modes(8'b11111, 5);
    end
    polls = 0;
    do begin
      read_register(ADDR_MBIST_STATUS, data);
      polls++;
    end while (data[1] && polls < 100);
    if (data[3:0] !== 4'b0000)
      fail($sformatf("MBIST_STATUS %08h after %s, expected PENDING, BUSY, DONE and FAIL low", data, by));
    else if ($realtime - cut > 1000.0)
      fail($sformatf("BUSY fell %0.0f ns after %s, expected within 1 us", $realtime - cut, by));
    else
      note($sformatf("TAP-started run aborted by %s, BUSY low %0.0f ns later", by, $realtime - cut));
    expect_register(ADDR_STATUS, 32'h0, 32'h18);
    check_streams_free($sformatf("after the abort by %s", by));
    tap_reset_by_tms();
  endtask

  // A run started from APB must reach DONE through TAP resets and instruction changes.
  task automatic apb_mbist_through_tap_reset();
    logic [31:0] data;
    bit seen_busy;
    realtime busy_time;
    int polls;
    write_register(ADDR_MBIST_CTRL, 32'h1);
    polls = 0;
    do begin
      read_register(ADDR_MBIST_STATUS, data);
      polls++;
    end while (!data[1] && polls < 40);
    if (!data[1])
      fail($sformatf("APB-started MBIST not busy after %0d polls, MBIST_STATUS %08h", polls, data));
    reset_tap(1);
    tap_modes(8'b11111, 5);
    tap_modes(8'b0, 1);
    tap_instruction(IR_MBIST_STATUS);
    tap_instruction(IR_IDCODE);
    apb_mbist_wait(data, seen_busy, busy_time);
    check_result(data, 1'b1, 1'b0, 7'd0);
    write_register(ADDR_STATUS, 32'h18);
  endtask

  // Send one channel bundle: a header with the bundle index, then 128 coefficient beats.
  // Beats change a quarter period after the clk_core edge, and a beat counts as taken at the next edge when
  // tready was high before it.
  task automatic send_bundle(input int bundle);
    bit ready;
    int waited;
    @(posedge clk_core);
    #(core_period / 4.0);
    for (int beat = 0; beat < 129; beat++) begin
      chn_tvalid = 1'b1;
      chn_tdata = (beat == 0) ? {90'd0, 6'(bundle), 32'h0000_0100} : {4{16'(beat), 16'(64 - beat)}};
      chn_tlast = (beat == 128);
      waited = 0;
      do begin
        ready = s_axis_chn_tready;
        @(posedge clk_core);
        #(core_period / 4.0);
        waited++;
      end while (!ready && waited < 2000);
      if (!ready) begin
        fail($sformatf("channel beat %0d of bundle %0d not taken in %0d cycles", beat, bundle, waited));
        break;
      end
    end
    chn_tvalid = 1'b0;
    chn_tlast = 1'b0;
  endtask

  // With a bundle loaded, a request waits in PENDING. Loading IDCODE, five TMS ones and trst_n each drop a
  // TAP request at once, and rst_core_n drops an APB one.
  task automatic mbist_pending_with_traffic();
    logic [11:0] status;
    logic [31:0] data;
    realtime cut;
    string cuts [3] = '{"IDCODE", "five TMS ones", "trst_n"};
    enable_detection();
    send_bundle(0);
    expect_register(ADDR_FREE_SLOTS, 32'd63, 32'hFFFF_FFFF);
    foreach (cuts[i]) begin
      tap_start_mbist();
      for (int poll = 0; poll < 3; poll++) begin
        tap_status(status);
        if (status[3:0] !== 4'b0001)
          fail($sformatf("TAP MBIST_STATUS %03h with a bundle loaded, expected PENDING alone", status));
      end
      read_register(ADDR_MBIST_STATUS, data);
      if (data[3:0] !== 4'b0001)
        fail($sformatf("MBIST_STATUS %08h with a bundle loaded, expected PENDING alone", data));
      cut = $realtime;
      if (cuts[i] == "trst_n") begin
        reset_tap(1);
      end else if (cuts[i] == "IDCODE") begin
        tap_instruction(IR_IDCODE);
        cut = $realtime - tck_period;
      end else begin
        tap_modes(8'b11111, 5);
      end
      read_register(ADDR_MBIST_STATUS, data);
      if (data[3:0] !== 4'b0000)
        fail($sformatf("MBIST_STATUS %08h %0.0f ns after %s, expected the pending request dropped", data,
                       $realtime - cut, cuts[i]));
      else
        note($sformatf("pending TAP request dropped by %s, MBIST_STATUS %08h %0.0f ns later", cuts[i], data,
                       $realtime - cut));
      tap_reset_by_tms();
    end

    write_register(ADDR_MBIST_CTRL, 32'h1);
    repeat (200) @(posedge clk_core);
    read_register(ADDR_MBIST_STATUS, data);
    if (data[3:0] !== 4'b0001)
      fail($sformatf("MBIST_STATUS %08h after an APB request with a bundle loaded, expected PENDING alone", data));
    reset_core(16);
    repeat (8) @(posedge pclk);
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDR_FREE_SLOTS, 32'd64, 32'hFFFF_FFFF);
    note("pending APB request dropped by rst_core_n, every physical slot free again");
  endtask

  // A TAP request made while the core is in reset waits, and the core drops it when it leaves reset.
  task automatic tap_request_in_core_reset();
    logic [11:0] status;
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    detection_enabled = 0;
    tap_start_mbist();
    tap_status(status);
    if (status !== 12'h800)
      fail($sformatf("TAP MBIST_STATUS %03h with rst_core_n low, expected 800 (request waiting)", status));
    else
      note("TAP request waits with rst_core_n low");
    release_core(16);
    repeat (10) @(posedge tck);
    tap_status(status);
    if (status !== 12'h000)
      fail($sformatf("TAP MBIST_STATUS %03h after rst_core_n, expected the request dropped and no run", status));
    tap_reset_by_tms();
    repeat (8) @(posedge pclk);
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    note("TAP request dropped when the core left reset, no run started");
  endtask

  // tests

  task automatic test_reset();
    logic [31:0] data;
    note("control outputs known after the power-up resets");
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDR_FREE_SLOTS, 32'd64, 32'hFFFF_FFFF);
    check_idcode("after power-up");

    note("detection enabled, then all three resets again at their minimum lengths");
    write_register(ADDR_CTRL, 32'h1);
    repeat (40) @(posedge clk_core);
    if (s_axis_chn_tready !== 1'b1)
      fail($sformatf("channel tready %b with DET_EN set and every slot free", s_axis_chn_tready));
    fork
      reset_tap(1);
      reset_apb(4);
      reset_core(16);
    join
    repeat (8) @(posedge pclk);
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    check_idcode("after the second reset");

    note("presetn alone and trst_n alone");
    reset_apb(4);
    repeat (8) @(posedge pclk);
    read_register(ADDR_ID, data);
    reset_tap(1);
    check_idcode("after trst_n alone");
    repeat (200) @(posedge clk_core);
    note($sformatf("m_axis_sym_tlast %b with tvalid %b; tlast and the data buses are not checked",
                   m_axis_sym_tlast, m_axis_sym_tvalid));
  endtask

  task automatic test_mbist();
    enable_detection();
    note("MBIST from APB, clean");
    apb_mbist(1'b0, 7'd0);
    check_tap_result(1'b0, 7'd0);
    tap_reset_by_tms();

    // one fault in each memory type and each cluster, then the rules for two memories that fail
    faulted_run(3, -1, STUCK_1, 1'b0, 3, memory_path(3));
    faulted_run(31, -1, STUCK_0, 1'b0, 31, cluster_fault);
    faulted_run(43, -1, COUPLING_RISING, 1'b1, 43, memory_path(43));
    faulted_run(70, -1, COUPLING_FALLING, 1'b1, 70, memory_path(70));
    faulted_run(76, -1, COUPLING_RISING, 1'b1, 76, top_fault);
    faulted_run(78, -1, STUCK_0, 1'b0, 78, memory_path(78));
    faulted_run(14, 10, STUCK_1, 1'b0, 10, memory_path(14));
    faulted_run(57, 40, STUCK_1, 1'b1, 40, memory_path(57));
    faulted_run(78, 71, STUCK_0, 1'b0, 71, memory_path(78));

    clear_fault();
    note("MBIST from the TAP, clean");
    tap_mbist(1'b0, 7'd0);
    note($sformatf("stream readies low at %0d polls that saw BUSY", hold_checks));
  endtask

  // Each memory in turn gets a stuck cell and must be reported with its own number on APB and on the TAP.
  task automatic test_mbist_map();
    int memories;
    note($sformatf("MBIST from APB with a stuck cell in each of memories %0d to %0d", first_memory, last_memory));
    memories = 0;
    for (int number = first_memory; number <= last_memory; number++) begin
      note($sformatf("memory %0d: %s", number, memory_path(number)));
      set_fault(number % 2 ? STUCK_0 : STUCK_1, memory_path(number), "", memory_depth(number), (number * 3 + 1) % 64,
                (number * 5) % 64);
      apb_mbist(1'b1, 7'(number));
      check_fault_match(1);
      check_tap_result(1'b1, 7'(number));
      memories++;
    end
    tap_reset_by_tms();
    clear_fault();
    note("MBIST from APB, clean");
    apb_mbist(1'b0, 7'd0);
    check_tap_result(1'b0, 7'd0);
    tap_reset_by_tms();
    note($sformatf("%0d memories reported with their own numbers", memories));
  endtask

  task automatic test_tap();
    logic [63:0] direct;
    logic [63:0] chained;
    logic [31:0] data;
    bit seen;

    note("IDCODE with TMS from the first tck edge after trst_n");
    reset_tap(1);
    check_idcode("read from the tck cycle after trst_n");

    note("every instruction code: IR length and capture, data register length and capture");
    for (int code = 0; code < 16; code++)
      tap_code(4'(code));
    read_register(ADDR_MBIST_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("MBIST_STATUS %08h after the instruction sweep, expected no run requested", data));

    note("BYPASS, then IDCODE through Pause-IR and Pause-DR");
    tap_instruction(IR_BYPASS);
    tap_shift(1'b0, 64'h00B5, 9, direct, chained);
    if (direct[8:0] !== 9'h16A)
      fail($sformatf("BYPASS returns %03h for 0B5, expected 16A", direct[8:0]));
    tap_paused();

    note("IDCODE selected again by Test-Logic-Reset from TMS and by trst_n");
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after five TMS ones with BYPASS loaded");
    tap_instruction(IR_BYPASS);
    reset_tap(1);
    check_idcode("after trst_n with BYPASS loaded");
    tap_reset_by_tms();

    note("two-device chain: this TAP, then a bypass-only device");
    reset_tap(1);
    tap_step(1'b0, 1'b0, seen, seen);
    tap_shift(1'b0, 64'hA5, 41, direct, chained);
    if (chained[0] !== 1'b0 || chained[32:1] !== IDCODE_VALUE || chained[40:33] !== 8'hA5)
      fail($sformatf("chain after reset shifts out bypass %b, IDCODE %08h, then %02h; expected 0, %08h, A5",
                     chained[0], chained[32:1], chained[40:33], IDCODE_VALUE));
    else
      note($sformatf("chain reads IDCODE %08h behind the second device's bypass bit", chained[32:1]));
    tap_shift(1'b1, {58'd0, IR_IDCODE, 2'b11}, 6, direct, chained);
    if (chained[5:0] !== 6'b0101_01)
      fail($sformatf("chain captures instructions %06b, expected 010101", chained[5:0]));
    tap_shift(1'b0, 64'h3C, 41, direct, chained);
    if (chained[0] !== 1'b0 || chained[32:1] !== IDCODE_VALUE || chained[40:33] !== 8'h3C)
      fail($sformatf("chain with IDCODE and BYPASS loaded shifts out %b, %08h, %02h", chained[0], chained[32:1],
                     chained[40:33]));
    else
      note("chain reads IDCODE again with both instructions loaded");
    tap_reset_by_tms();

    note("TAP-started MBIST aborted by five TMS ones, by trst_n and by loading IDCODE");
    enable_detection();
    tap_mbist_abort("five TMS ones");
    tap_mbist_abort("trst_n");
    tap_mbist_abort("IDCODE");
    note("TAP-started MBIST to the end after the aborts");
    tap_mbist(1'b0, 7'd0);

    note("APB-started MBIST through trst_n, five TMS ones and instruction changes");
    apb_mbist_through_tap_reset();

    note("MBIST requests pending while a channel bundle is loaded");
    mbist_pending_with_traffic();

    note("TAP MBIST request while rst_core_n is low");
    tap_request_in_core_reset();
    note($sformatf("%0d tdo changes, each at a rising edge of tck or at trst_n", tdo_changes));
  endtask

  // run the test that the plusargs name
  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("cluster_fault=%s", cluster_fault));
    void'($value$plusargs("top_fault=%s", top_fault));
    void'($value$plusargs("release=%s", release_order));
    void'($value$plusargs("first_memory=%d", first_memory));
    void'($value$plusargs("last_memory=%d", last_memory));
    if (test_name == "mbist_map")
      time_limit_ns = 800000.0;
    note("power-up resets");
    fork
      begin
        #(time_limit_ns);
        fail($sformatf("time limit of %0.0f ns reached", time_limit_ns));
        finished = 1;
      end
      begin
        power_up();
        case (test_name)
          "reset": test_reset();
          "mbist": test_mbist();
          "mbist_map": test_mbist_map();
          "tap": test_tap();
          default: fail({"unknown test ", test_name});
        endcase
        finished = 1;
      end
    join_any
    note($sformatf("%0d clk_core, %0d pclk and %0d tck samples of the control outputs checked",
                   core_samples, apb_samples, tap_samples));
    if (errors == 0) begin
      $display("NETLIST PASS %s", test_name);
      $finish(0);
    end
    note({"last error at ", last_error});
    $fatal(1, "NETLIST FAIL %s: %0d errors", test_name, errors);
  end

endmodule
