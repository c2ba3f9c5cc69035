// Detector top-level testbench
module mud_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SMP_DEPTH = 32768;
  localparam int CHN_DEPTH = 16384;
  localparam int SYM_DEPTH = 8192;
  localparam int REG_DEPTH = 256;
  localparam int BUNDLE_BEATS = 129;
  localparam int PHYSICAL_SLOTS = 64;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SLOT_CFG = 12'h008;
  localparam logic [11:0] ADDR_RHO = 12'h00C;
  localparam logic [11:0] ADDR_GAMMA = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h018;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h01C;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h020;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h024;
  localparam logic [11:0] ADDR_FREE_SLOTS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_5001;

  // run options
  string test_name = "normal";
  string case_name = "basic";
  string case_list [$];
  int seed = 1;
  int repeats = 1;
  real core_period = 0.714;
  real pclk_period = 10.0;
  real tck_period = 20.0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  // Resets start high, so that the first assertion is an edge.
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  bit core_reset_done = 0;
  bit apb_reset_done = 0;

  // streams
  logic [191:0] s_axis_smp_tdata;
  logic s_axis_smp_tvalid;
  logic s_axis_smp_tready;
  logic s_axis_smp_tlast;
  logic [127:0] s_axis_chn_tdata;
  logic s_axis_chn_tvalid;
  logic s_axis_chn_tready;
  logic s_axis_chn_tlast;
  logic [255:0] m_axis_sym_tdata;
  logic m_axis_sym_tvalid;
  logic m_axis_sym_tready;
  logic m_axis_sym_tlast;

  // APB, TAP and scan
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [37:0] scan_in = '0;
  logic [37:0] scan_out;

  mud_top dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tready (s_axis_smp_tready),
    .s_axis_smp_tlast  (s_axis_smp_tlast),
    .s_axis_chn_tdata  (s_axis_chn_tdata),
    .s_axis_chn_tvalid (s_axis_chn_tvalid),
    .s_axis_chn_tready (s_axis_chn_tready),
    .s_axis_chn_tlast  (s_axis_chn_tlast),
    .m_axis_sym_tdata  (m_axis_sym_tdata),
    .m_axis_sym_tvalid (m_axis_sym_tvalid),
    .m_axis_sym_tready (m_axis_sym_tready),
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
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  mud_tb_stream_source #(.WIDTH(192), .DEPTH(SMP_DEPTH), .UNIT(8)) u_smp (
    .clk    (clk_core),
    .tdata  (s_axis_smp_tdata),
    .tvalid (s_axis_smp_tvalid),
    .tready (s_axis_smp_tready),
    .tlast  (s_axis_smp_tlast)
  );

  mud_tb_stream_source #(.WIDTH(128), .DEPTH(CHN_DEPTH), .UNIT(BUNDLE_BEATS)) u_chn (
    .clk    (clk_core),
    .tdata  (s_axis_chn_tdata),
    .tvalid (s_axis_chn_tvalid),
    .tready (s_axis_chn_tready),
    .tlast  (s_axis_chn_tlast)
  );

  mud_tb_stream_sink #(.WIDTH(256), .DEPTH(SYM_DEPTH)) u_sym (
    .clk    (clk_core),
    .tdata  (m_axis_sym_tdata),
    .tvalid (m_axis_sym_tvalid),
    .tready (m_axis_sym_tready),
    .tlast  (m_axis_sym_tlast)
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

  mud_tb_tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // case contents
  logic [63:0] regs [0:REG_DEPTH];
  int reg_count = 0;
  int reg_next = 1;
  int subcarriers = 1944;
  int symbols = 14;
  int bundles = 41;
  int slots = 0;
  int smp_per_slot = 0;
  int chn_per_slot = 0;
  int sym_per_slot = 0;

  // verdict
  int errors = 0;
  string first_error = "";
  realtime first_error_time = 0;
  bit finished = 0;

  // state seen by the monitors
  longint core_cycle = 0;
  int core_low_cycles = 0;
  int pclk_low_cycles = 0;
  bit streams_off = 1;
  bit check_apb_duration = 1;
  int apb_shortest = 1000;
  int apb_longest = 0;
  longint progress_cycle = 0;
  int watchdog_cycles = 40000;
  real time_limit_ns = 200000.0;
  int seen_smp = 0;
  int seen_chn = 0;
  int seen_sym = 0;
  int seen_apb = 0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic note(input string text);
    $display("%s %s: %s", now(), test_name, text);
  endtask

  task automatic fail(input string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
      first_error_time = $realtime;
    end
    if (errors <= 20)
      $display("%s ERROR %s", now(), text);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $finish(0);
  endtask

  // Print the verdict after the simulator's own $finish line, so that it stays the last line.
  final begin
    int total;
    total = errors + u_sym.errors;
    if (u_sym.first_error != "" && (first_error == "" || u_sym.first_error_time < first_error_time))
      first_error = {"sym ", u_sym.first_error};
    if (!finished && total == 0) begin
      total = 1;
      first_error = "simulation ended before the test did";
    end
    if (apb_longest > 0)
      $display("%s %s: APB accesses took %0d to %0d pclk cycles", now(), test_name, apb_shortest, apb_longest);
    if (total == 0) begin
      $display("%s %s: done after %0d clk_core cycles", now(), test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s %s: %0d errors", now(), test_name, total);
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
  end

  // start the clocks with unrelated phases
  task automatic start_clocks();
    real core_phase;
    real pclk_phase;
    real tck_phase;
    // An odd number of ps against the even pclk and tck phases keeps every clk_core edge off
    // theirs, so that no crossing depends on the simulator's order of events.
    core_phase = 0.101 + 0.026 * (seed % 13);
    pclk_phase = 1.37 + 0.71 * (seed % 7);
    tck_phase = 3.91 + 1.13 * (seed % 11);
    fork
      begin
        #(core_phase);
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      begin
        #(tck_phase);
        forever #(tck_period / 2.0) tck = ~tck;
      end
    join_none
  endtask

  // check the ports during resets
  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      core_low_cycles++;
      // The readies and tvalid are gated low after the second edge of the reset.
      if (core_low_cycles > 2 && (s_axis_smp_tready !== 1'b0 || s_axis_chn_tready !== 1'b0 ||
                                  m_axis_sym_tvalid !== 1'b0))
        fail($sformatf("smp tready %b, chn tready %b, sym tvalid %b in cycle %0d of rst_core_n",
                       s_axis_smp_tready, s_axis_chn_tready, m_axis_sym_tvalid, core_low_cycles));
    end else begin
      core_low_cycles = 0;
      if (core_reset_done && $isunknown({s_axis_smp_tready, s_axis_chn_tready, m_axis_sym_tvalid}))
        fail($sformatf("unknown control output out of reset: smp tready %b, chn tready %b, sym tvalid %b",
                       s_axis_smp_tready, s_axis_chn_tready, m_axis_sym_tvalid));
      if (core_reset_done && streams_off && (s_axis_smp_tready === 1'b1 || s_axis_chn_tready === 1'b1))
        fail($sformatf("stream tready high (smp %b, chn %b) while CTRL.DET_EN is zero", s_axis_smp_tready, s_axis_chn_tready));
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_low_cycles++;
      if (pclk_low_cycles > 3 && (pready !== 1'b0 || irq !== 1'b0))
        fail($sformatf("pready %b, irq %b in cycle %0d of presetn", pready, irq, pclk_low_cycles));
    end else begin
      pclk_low_cycles = 0;
      if (apb_reset_done && $isunknown({pready, irq}))
        fail($sformatf("unknown APB output out of reset: pready %b, irq %b", pready, irq));
    end
  end

  // end a run that stops making progress
  always @(posedge clk_core) begin
    if (u_smp.sent != seen_smp || u_chn.sent != seen_chn || u_sym.received != seen_sym ||
        u_apb.accesses != seen_apb) begin
      seen_smp = u_smp.sent;
      seen_chn = u_chn.sent;
      seen_sym = u_sym.received;
      seen_apb = u_apb.accesses;
      progress_cycle = core_cycle;
    end
    if (!finished && (core_cycle - progress_cycle > watchdog_cycles || $realtime > time_limit_ns)) begin
      fail($sformatf("watchdog: no progress (samples %0d of %0d, channel %0d of %0d, symbols %0d of %0d)",
                     u_smp.sent, u_smp.limit, u_chn.sent, u_chn.limit, u_sym.received, u_sym.expect_limit));
      finish_run();
    end
  end

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  // APB access with its checks
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    bit done;
    u_apb.access(write, address, data, read_data, error, done);
    if (!done) begin
      fail($sformatf("APB %s of %03h got no pready within %0d pclk cycles",
                     access_name(write), address, u_apb.timeout_cycles));
    end else if (check_apb_duration) begin
      if (u_apb.last_cycles < apb_shortest)
        apb_shortest = u_apb.last_cycles;
      if (u_apb.last_cycles > apb_longest)
        apb_longest = u_apb.last_cycles;
      if (u_apb.last_cycles < 5 || u_apb.last_cycles > 9)
        fail($sformatf("APB %s of %03h took %0d pclk cycles, outside 5 to 9",
                       access_name(write), address, u_apb.last_cycles));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error = 0);
    logic [31:0] read_data;
    bit error;
    apb(1'b1, address, data, read_data, error);
    if (error !== expect_error)
      fail($sformatf("write of %08h to %03h: pslverr %0b, expected %0b", data, address, error, expect_error));
    if (address == ADDR_CTRL && !expect_error && data[0] == 1'b0)
      streams_off = 1;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input bit expect_error = 0);
    bit error;
    apb(1'b0, address, 32'h0, data, error);
    if (error !== expect_error)
      fail($sformatf("read of %03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input bit expect_error = 0);
    logic [31:0] data;
    read_register(address, data, expect_error);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic check_reset_values();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_SLOT_CFG, 32'h000E_0798);
    expect_register(ADDR_RHO, 32'h0010_0100);
    expect_register(ADDR_GAMMA, 32'h0000_0080);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_IRQ_EN, 32'h0);
    expect_register(ADDR_MBIST_CTRL, 32'h0);
    expect_register(ADDR_MBIST_STATUS, 32'h0);
    expect_register(ADDR_SLOT_COUNT, 32'h0);
    expect_register(ADDR_FREE_SLOTS, PHYSICAL_SLOTS);
  endtask

  // case files
  task automatic load_case();
    string folder;
    bit ok;
    int fd;
    folder = {"tests/cases/", case_name, "/"};

    fd = $fopen({folder, "regs.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", folder, "regs.hex"});
      finish_run();
    end
    $fclose(fd);
    $readmemh({folder, "regs.hex"}, regs);
    reg_count = int'(regs[0]);
    if (reg_count < 1 || reg_count > REG_DEPTH) begin
      fail($sformatf("%sregs.hex holds %0d entries", folder, reg_count));
      finish_run();
    end

    u_smp.load({folder, "smp.hex"}, ok);
    if (!ok) fail({"cannot read ", folder, "smp.hex"});
    u_chn.load({folder, "chn.hex"}, ok);
    if (!ok) fail({"cannot read ", folder, "chn.hex"});
    u_sym.load({folder, "sym.hex"}, ok);
    if (!ok) fail({"cannot read ", folder, "sym.hex"});
    if (errors > 0)
      finish_run();

    // Take the slot shape from the case's own SLOT_CFG writes.
    for (int i = 1; i <= reg_count; i++) begin
      if (regs[i][43:32] == ADDR_SLOT_CFG) begin
        subcarriers = int'(regs[i][11:0]);
        symbols = int'(regs[i][19:16]);
      end
    end
    bundles = (subcarriers + 47) / 48;
    chn_per_slot = BUNDLE_BEATS * bundles;
    smp_per_slot = 8 * subcarriers * symbols;
    sym_per_slot = subcarriers * symbols;
    slots = u_chn.count / chn_per_slot;
    if (slots * chn_per_slot != u_chn.count || slots * smp_per_slot != u_smp.count ||
        slots * sym_per_slot != u_sym.count) begin
      fail($sformatf("case %s: %0d channel, %0d sample and %0d symbol beats do not make whole slots of %0d x %0d",
                     case_name, u_chn.count, u_smp.count, u_sym.count, subcarriers, symbols));
      finish_run();
    end
    slots = slots * repeats;
    note($sformatf("case %s: %0d slots of %0d subcarriers x %0d symbols (%0d bundles), %0d register writes",
                   case_name, slots, subcarriers, symbols, bundles, reg_count));
  endtask

  function automatic int entry_position(input int i);
    return int'(regs[i][63:44]);
  endfunction

  // Write the case's registers that come before channel beat position, from the first entry.
  task automatic program_registers(input int position);
    reg_next = 1;
    while (reg_next <= reg_count && entry_position(reg_next) <= position) begin
      if (regs[reg_next][43:32] == ADDR_CTRL && regs[reg_next][0])
        streams_off = 0;
      write_register(regs[reg_next][43:32], regs[reg_next][31:0]);
      reg_next++;
    end
  endtask

  // Send channel beats up to goal, stopping for each register write on the way.
  task automatic feed_channel(input int goal);
    while (reg_next <= reg_count && entry_position(reg_next) < goal) begin
      u_chn.limit = entry_position(reg_next);
      while (u_chn.sent < entry_position(reg_next))
        @(posedge clk_core);
      write_register(regs[reg_next][43:32], regs[reg_next][31:0]);
      reg_next++;
    end
    u_chn.limit = goal;
  endtask

  task automatic wait_samples(input int count, input int cycles, input string what);
    int waited = 0;
    while (u_smp.sent < count && waited < cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_smp.sent < count)
      fail($sformatf("%s: %0d of %0d sample beats accepted after %0d cycles", what, u_smp.sent, count, cycles));
  endtask

  task automatic wait_channel(input int count, input int cycles, input string what);
    int waited = 0;
    while (u_chn.sent < count && waited < cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_chn.sent < count)
      fail($sformatf("%s: %0d of %0d channel beats accepted after %0d cycles", what, u_chn.sent, count, cycles));
  endtask

  task automatic wait_symbols(input int count, input int cycles, input string what);
    int waited = 0;
    while (u_sym.received < count && waited < cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_sym.received < count)
      fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, u_sym.received, count, cycles));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic int smp_slot_start(input int slot);
    return slot * smp_per_slot;
  endfunction

  function automatic int chn_slot_start(input int slot);
    return slot * chn_per_slot;
  endfunction

  function automatic int sym_slot_start(input int slot);
    return slot * sym_per_slot;
  endfunction

  // Output beats up to and including the last beat of bundle in the given symbol.
  function automatic int sym_bundle_end(input int slot, input int symbol, input int bundle);
    int beats;
    beats = (subcarriers - 48 * bundle < 48) ? subcarriers - 48 * bundle : 48;
    return sym_slot_start(slot) + symbol * subcarriers + 48 * bundle + beats;
  endfunction

  // Channel goal that loads one bundle and part of the next in the following slot.
  function automatic int partial_next_slot(input int slot);
    int goal;
    goal = chn_slot_start(slot + 1) + BUNDLE_BEATS + 40;
    return (goal > u_chn.count) ? u_chn.count : goal;
  endfunction

  // A bundle slot is taken by a loaded bundle until its last output beat has gone.
  function automatic int bundles_freed();
    int freed;
    int slot;
    slot = u_sym.received / sym_per_slot;
    freed = slot * bundles;
    for (int b = 0; b < bundles; b++) begin
      if (sym_bundle_end(slot, symbols - 1, b) <= u_sym.received)
        freed++;
    end
    return freed;
  endfunction

  function automatic int expected_free_slots();
    return PHYSICAL_SLOTS - (u_chn.sent / BUNDLE_BEATS - bundles_freed());
  endfunction

  // Never more bundles taken than physical slots: a header needs a slot freed by an output beat.
  bit overfull_seen = 0;
  always @(posedge clk_core) begin
    if (sym_per_slot > 0 && !overfull_seen && u_sym.enable &&
        (u_chn.sent + BUNDLE_BEATS - 1) / BUNDLE_BEATS - bundles_freed() > PHYSICAL_SLOTS) begin
      overfull_seen = 1;
      fail($sformatf("channel header accepted with %0d bundles loaded and %0d freed, above %0d slots",
                     (u_chn.sent + BUNDLE_BEATS - 1) / BUNDLE_BEATS, bundles_freed(), PHYSICAL_SLOTS));
    end
  end

  task automatic check_free_slots();
    logic [31:0] data;
    int expected;
    expected = expected_free_slots();
    read_register(ADDR_FREE_SLOTS, data);
    if (data[6:0] != expected[6:0])
      fail($sformatf("FREE_SLOTS reads %0d with %0d channel and %0d output beats done, expected %0d",
                     data[6:0], u_chn.sent, u_sym.received, expected));
    else
      note($sformatf("FREE_SLOTS %0d as expected", expected));
  endtask

  // Run the case from the current positions to its end and wait for every output beat.
  task automatic run_to_end(input int repeats = 1, input int cycles = 400000);
    int chn_goal;
    chn_goal = repeats * u_chn.count;
    fork
      feed_channel(chn_goal);
    join_none
    u_smp.limit = repeats * u_smp.count;
    u_sym.expect_limit = repeats * u_sym.count;
    u_sym.enable = 1;
    wait_symbols(u_sym.expect_limit, cycles, "end of traffic");
  endtask

  task automatic end_checks(input int slots_sent, input logic [31:0] status = 32'h0);
    logic [31:0] data;
    wait_core(200);
    if (u_smp.sent != u_smp.limit || u_chn.sent != u_chn.limit)
      fail($sformatf("inputs left over: samples %0d of %0d, channel %0d of %0d",
                     u_smp.sent, u_smp.limit, u_chn.sent, u_chn.limit));
    expect_register(ADDR_STATUS, status, 32'h1F);
    expect_register(ADDR_SLOT_COUNT, slots_sent, 32'hFFFF);
    expect_register(ADDR_FREE_SLOTS, PHYSICAL_SLOTS, 32'h7F);
    if (irq !== 1'b0 && status == 0)
      fail("irq is high with no STATUS bit set");
    note($sformatf("%0d output beats checked", u_sym.received));
  endtask

  // Hold each reset low for exactly the given number of its own clock periods.
  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    streams_off = 1;
    hold_streams();
    repeat (cycles) @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    core_reset_done = 1;
  endtask

  task automatic reset_apb(input int cycles);
    @(posedge pclk);
    #(pclk_period / 4.0);
    presetn = 1'b0;
    u_apb.drop();
    repeat (cycles) @(posedge pclk);
    #(pclk_period / 4.0);
    presetn = 1'b1;
    apb_reset_done = 1;
    while (u_apb.busy)
      @(posedge pclk);
    u_apb.abandon = 0;
  endtask

  task automatic reset_tap(input int cycles);
    @(posedge tck);
    #(tck_period / 4.0);
    trst_n = 1'b0;
    repeat (cycles) @(posedge tck);
    #(tck_period / 4.0);
    trst_n = 1'b1;
  endtask

  // read IDCODE and BYPASS
  task automatic check_idcode(input string when);
    logic [63:0] data;
    u_tap.step(1'b0, 1'b0, data[0]);
    u_tap.shift(1'b0, 64'h0, 32, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads %08h, expected %08h", when, data[31:0], IDCODE_VALUE));
    else
      note($sformatf("IDCODE %08h %s", data[31:0], when));
  endtask

  task automatic check_bypass();
    logic [63:0] data;
    u_tap.shift(1'b1, 64'hF, 4, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("instruction register captures %04b, expected xx01", data[3:0]));
    u_tap.shift(1'b0, 64'h00B5, 9, data);
    if (data[8:0] !== 9'h16A)
      fail($sformatf("BYPASS returns %03h for 0B5, expected 16A", data[8:0]));

    // read IDCODE again, through Pause-IR and Pause-DR
    u_tap.shift_paused(1'b1, 64'h1, 4, 2, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("instruction register captures %04b through Pause-IR, expected xx01", data[3:0]));
    u_tap.shift_paused(1'b0, 64'h0, 32, 13, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads %08h, expected %08h", data[31:0], IDCODE_VALUE));
    u_tap.reset_by_tms();
  endtask

  // Shift 9 bits through the data register and expect BYPASS: a captured zero, then TDI a bit late.
  task automatic expect_bypass(input string when);
    logic [63:0] data;
    u_tap.shift(1'b0, 64'h00B5, 9, data);
    if (data[8:0] !== 9'h16A)
      fail($sformatf("data register %s returns %03h for 0B5, expected BYPASS (16A)", when, data[8:0]));
  endtask

  // Stay in Run-Test/Idle, where TDO must be zero.
  task automatic expect_idle_tdo(input int cycles, input string when);
    bit seen;
    bit high = 0;
    for (int i = 0; i < cycles; i++) begin
      u_tap.step(1'b0, 1'b0, seen);
      if (i > 0 && seen !== 1'b0)
        high = 1;
    end
    if (high)
      fail($sformatf("TDO not zero in Run-Test/Idle %s", when));
  endtask

  // capture without shift, EXTEST, SAMPLE and TDO outside the shift states
  task automatic check_tap_paths();
    logic [63:0] data;

    // Capture-IR straight to Exit1-IR: Update-IR loads the captured 0101, which selects BYPASS.
    u_tap.steps(16'b011011, 6);
    expect_bypass("after an instruction update with no shift");
    expect_idle_tdo(4, "after a BYPASS shift");

    // Capture-DR straight to Exit1-DR changes nothing.
    u_tap.steps(16'b01101, 5);
    expect_bypass("after a data update with no shift");

    // EXTEST and SAMPLE have no register of their own.
    u_tap.shift(1'b1, 64'h0, 4, data);
    expect_bypass("under EXTEST (0000)");
    u_tap.shift(1'b1, 64'h2, 4, data);
    expect_bypass("under SAMPLE (0010)");
    u_tap.shift(1'b1, 64'hB, 4, data);
    expect_bypass("under the unused code 1011");
    u_tap.reset_by_tms();
    expect_idle_tdo(3, "after Test-Logic-Reset");
    check_idcode("after Test-Logic-Reset by TMS");
    expect_idle_tdo(3, "after an IDCODE shift");
    u_tap.reset_by_tms();
  endtask

  // Start and stop the stream agents around a clk_core reset.
  task automatic hold_streams();
    u_smp.hold = 1;
    u_chn.hold = 1;
    u_sym.enable = 0;
    u_smp.restart(u_smp.sent);
    u_chn.restart(u_chn.sent);
  endtask

  // Clear DET_EN once every bundle slot is free, load another case and write its registers,
  // SLOT_CFG among them.
  task automatic switch_case(input string name);
    note($sformatf("DET_EN cleared and SLOT_CFG written for case %s", name));
    write_register(ADDR_CTRL, 32'h0);
    case_name = name;
    u_smp.mod_count = 0;
    u_chn.mod_count = 0;
    load_case();
    u_smp.restart(0);
    u_chn.restart(0);
    u_sym.restart(0);
    u_smp.limit = 0;
    u_chn.limit = 0;
    program_registers(0);
    expect_register(ADDR_SLOT_CFG, (symbols << 16) | subcarriers, 32'h000F_0FFF);
  endtask

  // run each case with every stream free, one after another
  task automatic test_normal();
    int sent_before;
    note("register reset values");
    check_reset_values();
    expect_register(12'h003, ID_VALUE);
    note("programming");
    program_registers(0);
    note("traffic");
    run_to_end();
    end_checks(slots);
    sent_before = slots;
    for (int i = 1; i < case_list.size(); i++) begin
      switch_case(case_list[i]);
      run_to_end();
      end_checks(sent_before + slots);
      sent_before += slots;
    end
  endtask

  // stall all three streams at random
  task automatic test_stalls();
    int permille;
    permille = 100 + 100 * (seed % 3);
    u_smp.set_stalls(permille, 40);
    u_chn.set_stalls(permille, 60);
    u_sym.set_stalls(permille + 100, 50);
    note($sformatf("stall probability %0d per mille on the inputs, %0d on the output", permille, permille + 100));
    program_registers(0);
    run_to_end();
    end_checks(slots);
  endtask

  // hold the samples mid-symbol and at a slot end, and the output across a slot boundary
  task automatic test_holds();
    int stop;
    int late_slot;
    int sent_before;
    if (slots < 3 || bundles < 3)
      fail("holds needs three slots of at least three bundles");
    program_registers(0);
    u_sym.expect_limit = u_sym.count;
    u_sym.enable = 1;
    fork
      feed_channel(chn_slot_start(2));
    join_none

    // stop the samples mid-symbol, three beats into the subcarrier after bundle 1
    stop = 8 * 96 + 3;
    note($sformatf("sample stream stops at beat %0d, mid-symbol", stop));
    u_smp.limit = stop;
    wait_samples(stop, 20000, "samples before the mid-symbol stop");
    wait_symbols(sym_bundle_end(0, 0, 1), 3000, "bundles 0 and 1 while the samples stall mid-symbol");
    wait_core(1000);

    // stop the samples at the end of slot 0
    note("sample stream stops at the end of slot 0");
    u_smp.limit = smp_slot_start(1);
    wait_samples(smp_slot_start(1), 20000, "samples of slot 0");
    wait_symbols(sym_slot_start(1), 4000, "slot 0 while the samples stall at its end");
    wait_core(1000);

    // hold the demapper's ready low across the boundary of slots 1 and 2
    late_slot = 2;
    u_smp.limit = u_smp.count;
    wait_symbols(sym_slot_start(late_slot) - 20, 40000, "output before the ready hold");
    u_sym.hold = 1;
    note($sformatf("m_axis_sym_tready held low from output beat %0d", u_sym.received));
    feed_channel(u_chn.count);
    wait_channel(u_chn.count, 20000, "channel during the ready hold");
    wait_core(4000);
    check_free_slots();
    wait_core(2000);
    u_sym.hold = 0;
    note("m_axis_sym_tready released");

    wait_symbols(u_sym.count, 60000, "end of traffic");
    end_checks(slots);
    reset_held_output();

    sent_before = 1;
    for (int i = 1; i < case_list.size(); i++) begin
      switch_case(case_list[i]);
      channel_ahead();
      end_checks(sent_before + slots);
      sent_before += slots;
    end
  endtask

  // Load the channel of every slot before any sample, until all physical slots are taken and the
  // next header is held off, then send the samples and check every output beat.
  task automatic channel_ahead();
    logic [31:0] data;
    int waited = 0;
    int taken;
    u_sym.expect_limit = u_sym.count;
    u_sym.enable = 1;
    fork
      feed_channel(u_chn.count);
    join_none
    note("channel sent ahead of the samples");
    while (u_chn.sent < u_chn.count && u_chn.wait_run < 200 && waited < 200000) begin
      @(posedge clk_core);
      waited++;
    end
    taken = u_chn.sent / BUNDLE_BEATS;
    if (u_chn.sent < u_chn.count) begin
      read_register(ADDR_FREE_SLOTS, data);
      if (u_chn.sent != PHYSICAL_SLOTS * BUNDLE_BEATS || data[6:0] != 0)
        fail($sformatf("channel held off at beat %0d with FREE_SLOTS %0d, expected beat %0d and 0",
                       u_chn.sent, data[6:0], PHYSICAL_SLOTS * BUNDLE_BEATS));
      else
        note($sformatf("next header held off with all %0d physical slots taken", PHYSICAL_SLOTS));
    end else if (taken < PHYSICAL_SLOTS) begin
      note($sformatf("whole channel of %0d bundles loaded ahead", taken));
    end
    u_smp.limit = u_smp.count;
    wait_symbols(u_sym.count, 200000, "end of traffic");
  endtask

  // rst_core_n while an output beat waits for m_axis_sym_tready, then slot 0 again from its start
  task automatic reset_held_output();
    int base_smp;
    int base_chn;
    int base_sym;
    int waited;

    note("rst_core_n while an output beat waits for m_axis_sym_tready");
    base_smp = u_smp.count;
    base_chn = u_chn.count;
    base_sym = u_sym.count;
    u_sym.hold = 1;
    u_smp.limit = base_smp + smp_per_slot;
    u_sym.expect_limit = base_sym + sym_per_slot;
    feed_channel(base_chn + chn_per_slot);
    waited = 0;
    while (m_axis_sym_tvalid !== 1'b1 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (m_axis_sym_tvalid !== 1'b1)
      fail("no output beat offered while m_axis_sym_tready was held low");
    wait_core(100);
    reset_core(16);

    u_smp.restart(base_smp);
    u_chn.restart(base_chn);
    u_sym.restart(base_sym);
    u_sym.hold = 0;
    u_sym.enable = 1;
    u_smp.hold = 0;
    u_chn.hold = 0;
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_SLOT_COUNT, 32'h0);
    expect_register(ADDR_FREE_SLOTS, PHYSICAL_SLOTS);
    program_registers(0);
    wait_symbols(base_sym + sym_per_slot, 40000, "slot 0 after the reset");
    end_checks(1);
  endtask

  // pace the samples at the radio rate and send the next slot's channel during detection
  task automatic test_radio();
    longint start_wait;
    longint overhead;
    longint worst = 0;
    longint plain_start;
    program_registers(0);
    u_sym.expect_limit = slots * sym_per_slot;
    u_sym.enable = 1;
    feed_channel(chn_slot_start(1));
    u_smp.pace(25720);
    u_smp.limit = slots * smp_per_slot;
    note("samples paced at one subcarrier per 25.72 cycles");

    for (int s = 0; s < slots; s++) begin
      wait_samples(smp_slot_start(s), 200000, $sformatf("samples before slot %0d", s));
      start_wait = u_smp.long_wait_cycles;
      plain_start = u_smp.wait_cycles;
      wait_samples(smp_slot_start(s) + 1, 60000, $sformatf("first sample of slot %0d", s));
      if (s + 1 < slots)
        fork
          feed_channel(chn_slot_start(s + 2));
        join_none
      if (s == 0 && bundles > PHYSICAL_SLOTS / 2)
        fork
          check_channel_held_off();
        join_none
      wait_samples(smp_slot_start(s + 1), 200000, $sformatf("samples of slot %0d", s));
      overhead = u_smp.long_wait_cycles - start_wait;
      note($sformatf("slot %0d: ready samples held off %0d cycles in waits over one frame, %0d in all",
                     s, overhead, u_smp.wait_cycles - plain_start));
      if (s > 0 && overhead > worst)
        worst = overhead;
    end
    wait_symbols(u_sym.expect_limit, 20000, "end of traffic");
    if (slots > 1)
      $display("FIGURE slot_overhead_cycles %0d", worst);
    end_checks(slots);
  endtask

  // With no physical slot free, the next slot's header must wait, and FREE_SLOTS must say so.
  task automatic check_channel_held_off();
    logic [31:0] data;
    int lowest;
    int highest;
    int waited = 0;
    while (u_chn.wait_run < 200 && waited < 100000) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_chn.wait_run < 200) begin
      fail("the next slot's channel was never held off");
      return;
    end
    lowest = expected_free_slots();
    read_register(ADDR_FREE_SLOTS, data);
    highest = expected_free_slots();
    if (data[6:0] < lowest || data[6:0] > highest)
      fail($sformatf("FREE_SLOTS reads %0d while the channel waits at beat %0d, expected %0d",
                     data[6:0], u_chn.sent, lowest));
    else
      note($sformatf("channel held off at beat %0d with FREE_SLOTS %0d", u_chn.sent, data[6:0]));
  endtask

  // Reset the core domain in mid-traffic and restart both senders at the first beat of the slot.
  task automatic core_reset_and_restart(input int apb_offset, input bit final_reset);
    int slot;
    logic [31:0] data;
    bit error;
    bit pending;
    slot = u_smp.sent / smp_per_slot;
    if (slot >= slots)
      slot = slots - 1;
    pending = 0;

    // reset in pclk cycle apb_offset of a read of ID
    fork
      begin
        bit done;
        u_apb.access(1'b0, ADDR_ID, 32'h0, data, error, done);
        // The read still completes, with an unspecified value.
        if (!done)
          fail($sformatf("read of ID under rst_core_n (pclk cycle %0d) never completed", apb_offset));
      end
    join_none
    @(posedge pclk);
    repeat (apb_offset) @(posedge pclk);
    #(pclk_period * 0.3);

    reset_core(16);

    // Offer beats in the first cycle after the reset; DET_EN is zero, so none may be taken.
    u_smp.restart(smp_slot_start(slot));
    u_chn.restart(chn_slot_start(slot));
    u_smp.limit = smp_slot_start(slot + 1);
    u_chn.limit = chn_slot_start(slot) + 1;
    u_sym.restart(sym_slot_start(slot));
    u_sym.enable = 1;
    u_smp.hold = 0;
    u_chn.hold = 0;
    check_apb_duration = 0;
    expect_register(ADDR_ID, ID_VALUE);
    if (apb_offset == 0 || final_reset) begin
      expect_register(ADDR_CTRL, 32'h0);
      expect_register(ADDR_SLOT_COUNT, 32'h0);
      expect_register(ADDR_FREE_SLOTS, PHYSICAL_SLOTS);
    end
    check_apb_duration = 1;
    if (u_smp.sent != smp_slot_start(slot) || u_chn.sent != chn_slot_start(slot))
      fail("a stream beat was accepted before DET_EN was set again");
    note($sformatf("rst_core_n at pclk cycle %0d of an access; restarting slot %0d", apb_offset, slot));
    program_registers(chn_slot_start(slot));
  endtask

  task automatic test_resets();
    int slot;
    int target;
    if (slots < 2)
      fail("resets needs two slots");

    // The first reset, with all three together, was at minimum length from a random state.
    program_registers(0);
    u_sym.expect_limit = u_sym.count;
    u_sym.enable = 1;
    u_smp.limit = smp_slot_start(1);
    feed_channel(partial_next_slot(0));
    wait_samples(smp_slot_start(0) + smp_per_slot / 3, 40000, "samples before the first reset");

    // assert presetn alone in each pclk cycle of a read
    for (int k = 0; k < 12; k++) begin
      logic [31:0] data;
      bit error;
      fork
        begin
          bit done;
          u_apb.access(1'b0, ADDR_CTRL, 32'h0, data, error, done);
        end
      join_none
      @(posedge pclk);
      repeat (k) @(posedge pclk);
      #(pclk_period * 0.3);
      reset_apb(4);
      check_apb_duration = 0;
      expect_register(ADDR_CTRL, 32'h1, 32'h1);
      check_apb_duration = 1;
    end
    note("presetn in each pclk cycle of a read: CTRL kept");

    // cut an IDCODE shift with trst_n at several points
    for (int k = 0; k < 3; k++) begin
      logic [63:0] data;
      u_tap.steps(16'b001, 3);
      for (int i = 0; i < 7 * k + 2; i++) begin
        bit seen;
        u_tap.step(1'b0, 1'b0, seen);
      end
      @(negedge tck);
      u_tap.tms = 1'b1;
      #(tck_period * 0.1);
      reset_tap(1);
      check_idcode($sformatf("read from the tck cycle after trst_n, which cut a shift at bit %0d", 7 * k + 2));
    end

    // assert rst_core_n alone in each pclk cycle of a read, with the next slot partly loaded
    for (int k = 0; k < 12; k++) begin
      core_reset_and_restart(k, 0);
      slot = u_smp.sent / smp_per_slot;
      u_smp.limit = smp_slot_start(slot + 1);
      feed_channel(partial_next_slot(slot));
      target = u_smp.sent + ((k % 2 == 0) ? 16 : smp_per_slot / 4);
      wait_samples(target, 40000, "samples between resets");
    end

    // assert rst_core_n in each tck cycle after a TAP MBIST request, which must be dropped
    for (int k = 0; k < 4; k++) begin
      logic [63:0] data;
      u_tap.shift(1'b1, 64'h8, 4, data);
      u_tap.shift(1'b0, 64'h1, 1, data);
      repeat (k) @(posedge tck);
      reset_core(16);
      check_apb_duration = 0;
      expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hF);
      check_apb_duration = 1;
      repeat (200) @(posedge pclk);
      expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hF);
      u_tap.reset_by_tms();
    end
    note("rst_core_n in each tck cycle of a TAP MBIST request: request dropped");

    // assert all three together, at minimum length, in mid-traffic
    note("all resets together");
    slot = u_smp.sent / smp_per_slot;
    fork
      reset_core(16);
      reset_apb(4);
      reset_tap(1);
    join_none
    wait (!rst_core_n);
    wait (rst_core_n);
    u_smp.restart(smp_slot_start(slot));
    u_chn.restart(chn_slot_start(slot));
    u_sym.restart(sym_slot_start(slot));
    u_sym.enable = 1;
    u_smp.hold = 0;
    u_chn.hold = 0;
    fork
      begin
        wait (!trst_n);
        wait (trst_n);
        check_idcode("read from the tck cycle after all resets");
      end
    join_none
    if (presetn)
      wait (!presetn);
    wait (presetn);
    check_apb_duration = 0;
    expect_register(ADDR_ID, ID_VALUE);
    check_apb_duration = 1;
    program_registers(chn_slot_start(slot));
    note($sformatf("restarting slot %0d and running to the end", slot));
    run_to_end();
    end_checks(slots - slot);
  endtask

  // provoke APB and stream protocol errors
  task automatic test_errors();
    logic [31:0] data;
    int waited;
    int held_smp;
    int held_chn;
    int sent_before;
    if (slots < 2)
      fail("errors needs two slots");

    note("APB errors");
    expect_register(12'h02C, 32'h0, 32'hFFFF_FFFF, 1);
    expect_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, 1);
    write_register(12'h100, 32'hFFFF_FFFF, 1);
    write_register(ADDR_ID, 32'h0, 1);
    write_register(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, 1);
    write_register(ADDR_SLOT_COUNT, 32'hFFFF, 1);
    write_register(ADDR_FREE_SLOTS, 32'h0, 1);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_SLOT_COUNT, 32'h0);
    expect_register(ADDR_FREE_SLOTS, PHYSICAL_SLOTS);
    expect_register(ADDR_MBIST_CTRL, 32'h0);
    write_register(ADDR_SLOT_CFG, 32'h0001_0000, 1);
    write_register(ADDR_SLOT_CFG, 32'h0001_0019, 1);
    write_register(ADDR_SLOT_CFG, 32'h0001_0C18, 1);
    write_register(ADDR_SLOT_CFG, 32'h0000_0018, 1);
    write_register(ADDR_SLOT_CFG, 32'h000F_0018, 1);
    expect_register(ADDR_SLOT_CFG, 32'h000E_0798);
    write_register(ADDR_SLOT_CFG, 32'h0001_0C00);
    expect_register(ADDR_SLOT_CFG, 32'h0001_0C00, 32'h000F_0FFF);

    // corrupt slot 0's streams and set reserved header bits in slot 1
    u_smp.add_change(8 * 5 + 3, 1'b1, '0);
    u_smp.add_change(8 * 9 + 7, 1'b1, '0);
    u_chn.add_change(50, 1'b1, '0);
    u_chn.add_change(BUNDLE_BEATS, 1'b0, 128'h5 << 32);
    u_chn.add_change(chn_slot_start(1), 1'b0, {90'h2AA_AAAA_AAAA_AAAA_AAAA_AAAA, 38'h0});
    u_chn.add_change(chn_slot_start(1) + BUNDLE_BEATS, 1'b0, {90'h3FF_FFFF_FFFF_FFFF_FFFF_FFFF, 38'h0});

    write_register(ADDR_IRQ_EN, 32'h7);
    program_registers(0);
    if (irq !== 1'b0)
      fail("irq high before any error");
    write_register(ADDR_SLOT_CFG, 32'h0001_0030, 1);

    note("slot 0 with a wrong tlast on each input and a wrong bundle index");
    u_sym.expect_limit = u_sym.count;
    u_sym.enable = 1;
    u_smp.limit = smp_slot_start(1);
    feed_channel(chn_slot_start(1));
    wait_symbols(sym_slot_start(1), 40000, "slot 0 with protocol errors");
    expect_register(ADDR_STATUS, 32'h7, 32'h1F);
    waited = 0;
    while (irq !== 1'b1 && waited < 40) begin
      @(posedge pclk);
      waited++;
    end
    if (irq !== 1'b1)
      fail("irq stays low with STATUS 7 and IRQ_EN 7");

    // reset the APB side alone; irq falls with it and returns once the bridge is out of reset
    reset_apb(4);
    waited = 0;
    while (irq !== 1'b1 && waited < 20) begin
      @(posedge pclk);
      waited++;
    end
    if (waited < 5 || irq !== 1'b1)
      fail($sformatf("irq back %0d pclk cycles after presetn with STATUS 7 still set, expected 5 to 20",
                     waited));

    // clear one bit, then mask and clear the rest
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h5, 32'h1F);
    write_register(ADDR_IRQ_EN, 32'h2);
    repeat (20) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high with STATUS 5 and IRQ_EN 2");
    write_register(ADDR_STATUS, 32'h5);
    write_register(ADDR_IRQ_EN, 32'h1F);
    expect_register(ADDR_STATUS, 32'h0, 32'h1F);
    expect_register(ADDR_IRQ_EN, 32'h1F, 32'h1F);
    expect_register(ADDR_SLOT_CFG, (symbols << 16) | subcarriers, 32'h000F_0FFF);

    // Clearing DET_EN holds both inputs off, and SLOT_CFG stays locked while a bundle slot is in use.
    note("DET_EN cleared with the first bundle of slot 1 loaded");
    feed_channel(chn_slot_start(1) + BUNDLE_BEATS);
    wait_channel(chn_slot_start(1) + BUNDLE_BEATS, 4000, "first bundle of slot 1");
    write_register(ADDR_CTRL, 32'h0);
    held_smp = u_smp.sent;
    held_chn = u_chn.sent;
    u_smp.limit = smp_slot_start(1) + 16;
    u_chn.limit = chn_slot_start(1) + BUNDLE_BEATS + 1;
    wait_core(400);
    if (u_smp.sent != held_smp || u_chn.sent != held_chn)
      fail("a stream beat was accepted while DET_EN was zero");
    check_free_slots();
    write_register(ADDR_SLOT_CFG, 32'h0001_0018, 1);
    expect_register(ADDR_SLOT_CFG, (symbols << 16) | subcarriers, 32'h000F_0FFF);
    streams_off = 0;
    write_register(ADDR_CTRL, 32'h1);

    note("remaining slots with reserved header bits set");
    run_to_end();
    end_checks(slots);

    // Once every bundle slot is free, a new slot shape may be written with DET_EN cleared.
    sent_before = slots;
    switch_case("slots");
    u_smp.limit = smp_per_slot;
    u_sym.expect_limit = sym_per_slot;
    u_sym.enable = 1;
    feed_channel(chn_per_slot);
    wait_symbols(sym_per_slot, 40000, "first slot of the new shape");
    end_checks(sent_before + 1);
  endtask

  // TAP status register: pending, busy, done, fail, failing memory, request waiting
  task automatic tap_status(output logic [11:0] status);
    logic [63:0] data;
    u_tap.shift(1'b0, 64'h0, 12, data);
    status = data[11:0];
  endtask

  task automatic tap_start_mbist();
    logic [63:0] data;
    u_tap.shift(1'b1, 64'h8, 4, data);
    u_tap.shift(1'b0, 64'h1, 1, data);
    u_tap.shift(1'b1, 64'h9, 4, data);
  endtask

  // MBIST from the TAP on an idle detector, cut while busy by trst_n or by a change to IDCODE
  task automatic tap_mbist_abort(input bit by_instruction);
    logic [11:0] status;
    logic [31:0] data;
    logic [63:0] scratch;
    int polls;
    realtime cut;
    string how;

    how = by_instruction ? "loading IDCODE" : "trst_n";
    note($sformatf("MBIST from the TAP, aborted by %s while busy", how));
    tap_start_mbist();
    polls = 0;
    do begin
      tap_status(status);
      polls++;
    end while (!status[1] && !status[2] && polls < 40);
    if (!status[1])
      fail($sformatf("TAP-started MBIST not busy after %0d polls, status %03h", polls, status));
    if (by_instruction) begin
      u_tap.shift(1'b1, 64'h1, 4, scratch);
      cut = $realtime;
    end else begin
      cut = $realtime;
      reset_tap(1);
      u_tap.reset_by_tms();
    end
    polls = 0;
    do begin
      repeat (5) @(posedge pclk);
      read_register(ADDR_MBIST_STATUS, data);
      polls++;
    end while (data[1] && polls < 160);
    if ((data & 32'h7) != 0)
      fail($sformatf("MBIST_STATUS %08h after %s aborted a TAP-started run, expected pending, busy and done low",
                     data, how));
    else
      note($sformatf("TAP-started run aborted, BUSY low %0.0f ns after %s", $realtime - cut, how));

    // The engines stop at the abort, so BUSY must fall long before the run would have ended.
    if ($realtime - cut > 1000.0)
      fail($sformatf("BUSY fell %0.0f ns after %s aborted the run, expected within 1 us", $realtime - cut, how));
    if (by_instruction) begin
      check_idcode("after the abort");
      u_tap.reset_by_tms();
    end
  endtask

  // trst_n at several times just after the Update-DR of a TAP request on an idle detector. The
  // request is dropped, or the run aborted, wherever it is, so that no run ends and none stays
  // pending or busy.
  task automatic tap_mbist_drop();
    logic [31:0] data;
    logic [63:0] scratch;
    bit seen;
    int polls;

    note("trst_n from 8 to 36 ns after the Update-DR of each TAP request");
    for (int offset = 8; offset <= 36; offset += 2) begin
      u_tap.shift(1'b1, 64'h8, 4, scratch);
      u_tap.steps(16'b001, 3);
      u_tap.step(1'b1, 1'b1, seen);
      u_tap.step(1'b1, 1'b0, seen);
      #(offset * 1.0);
      trst_n = 1'b0;
      repeat (2) @(posedge tck);
      #(tck_period / 4.0);
      trst_n = 1'b1;
      u_tap.reset_by_tms();
      polls = 0;
      do begin
        read_register(ADDR_MBIST_STATUS, data);
        polls++;
      end while (data[1:0] != 2'b00 && polls < 40);
      if (data[2:0] !== 3'b000)
        fail($sformatf("MBIST_STATUS %08h after trst_n %0d ns after a TAP request's Update-DR, expected idle",
                       data, offset));
    end
  endtask

  // MBIST from the TAP on an idle detector, polled there to the end. Switching to MBIST_CTRL
  // and back while busy must not abort the run.
  task automatic tap_mbist_clean();
    logic [11:0] status;
    logic [63:0] scratch;
    int polls;
    bit seen_busy;
    bit switched;

    note("MBIST from the TAP to the end, with MBIST_CTRL loaded again while busy");
    tap_start_mbist();
    polls = 0;
    seen_busy = 0;
    switched = 0;
    do begin
      tap_status(status);
      seen_busy |= status[1];
      if (status[1] && !switched) begin
        u_tap.shift(1'b1, 64'h8, 4, scratch);
        u_tap.shift(1'b0, 64'h0, 1, scratch);
        u_tap.shift(1'b1, 64'h9, 4, scratch);
        switched = 1;
      end
      polls++;
    end while (!status[2] && polls < 100);
    if (!seen_busy)
      fail("TAP-started MBIST reached DONE without BUSY seen");
    if (!status[2] || status[3] || status[10:4] != 0)
      fail($sformatf("TAP MBIST_STATUS %03h after %0d polls, expected done without failure", status, polls));
    else
      note($sformatf("TAP MBIST_STATUS %03h", status));
    u_tap.reset_by_tms();
    expect_register(ADDR_MBIST_STATUS, 32'h4, 32'hF);
    expect_register(ADDR_STATUS, 32'h8, 32'h18);
    write_register(ADDR_STATUS, 32'h8);
  endtask

  // Wait for DONE over APB. BUSY must come first, and FAIL must read zero until DONE.
  task automatic apb_mbist_wait(output logic [31:0] data, output bit seen_busy);
    int polls;
    seen_busy = 0;
    polls = 0;
    do begin
      repeat (20) @(posedge pclk);
      read_register(ADDR_MBIST_STATUS, data);
      if (!data[2] && data[14:3] != 0)
        fail($sformatf("MBIST_STATUS %08h shows a result before DONE", data));
      seen_busy |= data[1];
      polls++;
    end while (!data[2] && polls < 400);
  endtask

  // Fault one memory, or two with the same cell, before the next MBIST run.
  task automatic set_fault(input mud_macro_fault_pkg::fault_kind_t kind, input string target,
                           input string second_target, input int victim_address, input bit victim_value,
                           input int aggressor_address = 0, input bit aggressor_rising = 1'b1);
    mud_macro_fault_pkg::kind = kind;
    mud_macro_fault_pkg::target = target;
    mud_macro_fault_pkg::second_target = second_target;
    mud_macro_fault_pkg::victim_address = victim_address;
    mud_macro_fault_pkg::victim_bit = 8'd37;
    mud_macro_fault_pkg::victim_value = victim_value;
    mud_macro_fault_pkg::aggressor_address = aggressor_address;
    mud_macro_fault_pkg::aggressor_rising = aggressor_rising;
  endtask

  // Run MBIST with the fault set and check the failing memory on both interfaces. A run from
  // APB is disturbed while busy by trst_n, an IDCODE load and presetn, none of which may stop it,
  // and its failure must raise irq through IRQ_EN.MBIST_FAIL.
  task automatic fault_mbist(input bit from_tap, input logic [6:0] memory);
    logic [31:0] data;
    logic [63:0] scratch;
    logic [11:0] status;
    bit seen_busy;
    bit busy_before;
    int polls;
    int waited;

    note($sformatf("MBIST from %s with a %s fault in %s%s, expecting memory %0d",
                   from_tap ? string'("the TAP") : string'("APB"),
                   mud_macro_fault_pkg::kind == mud_macro_fault_pkg::FAULT_COUPLING ?
                     string'("coupling") : string'("stuck-at"),
                   mud_macro_fault_pkg::target,
                   mud_macro_fault_pkg::second_target == "" ? string'("") :
                     {" and ", mud_macro_fault_pkg::second_target},
                   memory));

    // run to the end
    seen_busy = 0;
    if (from_tap) begin
      tap_start_mbist();
      polls = 0;
      do begin
        tap_status(status);
        if (!status[2] && status[10:3] != 0)
          fail($sformatf("TAP MBIST_STATUS %03h shows a result before DONE", status));
        if (polls == 0 && status[2])
          fail($sformatf("TAP MBIST_STATUS %03h: DONE still set after a new request", status));
        seen_busy |= status[1];
        polls++;
      end while (!status[2] && polls < 100);
      u_tap.reset_by_tms();
      read_register(ADDR_MBIST_STATUS, data);
    end else begin
      write_register(ADDR_IRQ_EN, 32'h10);
      write_register(ADDR_MBIST_CTRL, 32'h1);
      read_register(ADDR_MBIST_STATUS, data);
      if (data[2] || data[1:0] == 2'b00)
        fail($sformatf("MBIST_STATUS %08h just after a request, expected PENDING or BUSY without DONE", data));
      seen_busy = data[1];
      polls = 0;
      while (!data[1] && !data[2] && polls < 20) begin
        read_register(ADDR_MBIST_STATUS, data);
        seen_busy |= data[1];
        polls++;
      end
      if (data[1]) begin
        reset_tap(1);
        u_tap.shift(1'b1, 64'h1, 4, scratch);
        reset_apb(4);
        u_tap.reset_by_tms();
        note("trst_n, an IDCODE load and presetn while the APB-started run is busy");
      end
      busy_before = seen_busy;
      apb_mbist_wait(data, seen_busy);
      seen_busy |= busy_before;
      u_tap.shift(1'b1, 64'h9, 4, scratch);
      tap_status(status);
      u_tap.reset_by_tms();
    end

    // check the result
    if (!seen_busy)
      fail("MBIST reached DONE without BUSY seen");
    if (data[14:0] !== {memory, 8'h0C})
      fail($sformatf("MBIST_STATUS %08h with a fault, expected DONE, FAIL and memory %0d", data, memory));
    else if (status[10:2] !== {memory, 2'b11})
      fail($sformatf("TAP MBIST_STATUS %03h with a fault, expected DONE, FAIL and memory %0d", status, memory));
    else
      note($sformatf("MBIST reports memory %0d failing on APB and the TAP", memory));
    expect_register(ADDR_STATUS, 32'h18, 32'h18);
    if (!from_tap) begin
      waited = 0;
      while (irq !== 1'b1 && waited < 20) begin
        @(posedge pclk);
        waited++;
      end
      if (irq !== 1'b1)
        fail("irq low with STATUS.MBIST_FAIL and IRQ_EN 10");
    end
    write_register(ADDR_STATUS, 32'h18);
    if (!from_tap) begin
      repeat (10) @(posedge pclk);
      if (irq !== 1'b0)
        fail("irq still high after STATUS.MBIST_FAIL was cleared");
      write_register(ADDR_IRQ_EN, 32'h0);
    end
    mud_macro_fault_pkg::kind = mud_macro_fault_pkg::FAULT_NONE;
  endtask

  // rst_core_n ends a busy run without a result, and a TAP request made during the reset waits
  // for its acknowledge, then is dropped when the core leaves reset.
  task automatic core_reset_mbist();
    logic [31:0] data;
    logic [11:0] status;
    int polls;

    note("rst_core_n while an APB-started run is busy, with a TAP request during the reset");
    write_register(ADDR_MBIST_CTRL, 32'h1);
    polls = 0;
    do begin
      read_register(ADDR_MBIST_STATUS, data);
      polls++;
    end while (!data[1] && polls < 20);
    if (!data[1])
      fail($sformatf("MBIST_STATUS %08h, not busy after a request on an idle detector", data));

    fork
      reset_core(3000);
    join_none
    wait (!rst_core_n);
    tap_start_mbist();
    tap_status(status);
    if (rst_core_n)
      fail("the TAP request outlasted the core reset, so the acknowledge was not tested");
    else if (status !== 12'h800)
      fail($sformatf("TAP MBIST_STATUS %03h during rst_core_n, expected only the waiting request (800)", status));
    wait (rst_core_n);
    u_smp.hold = 0;
    u_chn.hold = 0;
    u_sym.enable = 1;
    repeat (10) @(posedge tck);
    tap_status(status);
    if (status !== 12'h000)
      fail($sformatf("TAP MBIST_STATUS %03h after rst_core_n, expected the request dropped (000)", status));
    u_tap.reset_by_tms();
    check_reset_values();
  endtask

  // request MBIST during detection with the next slot loaded
  task automatic test_mbist();
    logic [31:0] data;
    logic [31:0] previous;
    int busy_smp;
    int busy_chn;
    int busy_sym;
    bit busy_before;
    int polls;
    bit seen_busy;
    bit tap_checked = 0;
    if (slots < 2)
      fail("mbist needs two slots");

    note("TAP: IDCODE, instruction capture and BYPASS");
    check_idcode("after trst_n");
    check_bypass();

    write_register(ADDR_IRQ_EN, 32'h8);
    program_registers(0);
    u_sym.expect_limit = u_sym.count;
    u_sym.enable = 1;
    feed_channel(chn_slot_start(2));
    u_smp.limit = u_smp.count;
    wait_channel(chn_slot_start(2), 40000, "slots 0 and 1 loaded");
    wait_samples(smp_per_slot / 2, 40000, "half of slot 0");

    // A TAP request made during detection waits, and trst_n drops it.
    begin
      logic [11:0] status;
      tap_start_mbist();
      tap_status(status);
      if (status[2:0] != 3'b001)
        fail($sformatf("TAP MBIST_STATUS %03h during detection, expected pending", status));
      reset_tap(1);
      u_tap.reset_by_tms();
      repeat (4) @(posedge pclk);
      expect_register(ADDR_MBIST_STATUS, 32'h0, 32'h7);
      note("TAP request during detection dropped by trst_n");
    end

    note($sformatf("MBIST requested at sample beat %0d with slot 1 loaded", u_smp.sent));
    write_register(ADDR_MBIST_CTRL, 32'h1);
    expect_register(ADDR_MBIST_STATUS, 32'h1, 32'h3);

    // A second request while one is pending is ignored, so DONE rises once and nothing stays pending.
    write_register(ADDR_MBIST_CTRL, 32'h1);
    fork
      feed_channel(u_chn.count);
    join_none

    // Poll until done. No stream may move between two reads that both see BUSY.
    busy_before = 0;
    seen_busy = 0;
    polls = 0;
    watchdog_cycles = 400000;
    do begin
      read_register(ADDR_MBIST_STATUS, data);
      if (data[1] && busy_before && (u_smp.sent != busy_smp || u_chn.sent != busy_chn || u_sym.received != busy_sym))
        fail("a stream moved while MBIST was busy");
      if (data[1] && !seen_busy)
        note($sformatf("MBIST busy at sample beat %0d, channel beat %0d, output beat %0d",
                       u_smp.sent, u_chn.sent, u_sym.received));
      seen_busy |= data[1];
      busy_before = data[1];
      busy_smp = u_smp.sent;
      busy_chn = u_chn.sent;
      busy_sym = u_sym.received;
      repeat (100) @(posedge pclk);
      polls++;
    end while (!data[2] && polls < 2000 && !finished);
    watchdog_cycles = 40000;

    if (!data[2])
      fail($sformatf("MBIST not done after %0d polls, MBIST_STATUS %08h", polls, data));
    else if (!seen_busy)
      fail("MBIST reached DONE without BUSY seen");
    else if (data[3])
      fail($sformatf("MBIST reports a failure in memory %0d", data[14:8]));
    else
      note("MBIST done without failure");
    expect_register(ADDR_MBIST_STATUS, 32'h4, 32'hF);
    expect_register(ADDR_STATUS, 32'h8, 32'h18);
    if (irq !== 1'b1)
      fail("irq low with STATUS.MBIST_DONE and IRQ_EN 8");

    wait_symbols(u_sym.count, 100000, "traffic around MBIST");
    write_register(ADDR_STATUS, 32'h8);
    expect_register(ADDR_SLOT_COUNT, slots, 32'hFFFF);

    tap_mbist_abort(1'b0);
    tap_mbist_abort(1'b1);
    tap_mbist_drop();

    // one fault in each kind of memory, and two at once where the lower number must win
    set_fault(mud_macro_fault_pkg::FAULT_STUCK, "u_cluster1.g_state[1].u_dual.u_rf", "", 33, 1'b1);
    fault_mbist(1'b0, 7'd31);
    set_fault(mud_macro_fault_pkg::FAULT_COUPLING, "u_out_buffer.g_ram[4].u_ram.u_ram", "", 200, 1'b1, 10, 1'b1);
    fault_mbist(1'b1, 7'd76);
    set_fault(mud_macro_fault_pkg::FAULT_STUCK, "u_cluster0.g_channel[4].u_sram.u_ram",
              "u_cluster0.g_channel[2].u_sram.u_ram", 130, 1'b0);
    fault_mbist(1'b0, 7'd2);
    set_fault(mud_macro_fault_pkg::FAULT_STUCK, "u_cluster3.g_channel[0].u_sram.u_ram",
              "u_cluster2.g_inverse[1].u_sram.u_ram", 255, 1'b1);
    fault_mbist(1'b1, 7'd43);
    set_fault(mud_macro_fault_pkg::FAULT_STUCK, "u_gain_unit.u_gain_ram.u_ram",
              "u_cluster3.g_state[2].u_operand.u_rf", 0, 1'b0);
    fault_mbist(1'b0, 7'd71);
    set_fault(mud_macro_fault_pkg::FAULT_COUPLING, "u_gain_unit.u_gain_ram.u_ram", "", 5, 1'b0, 60, 1'b0);
    fault_mbist(1'b1, 7'd78);

    core_reset_mbist();
    tap_mbist_clean();

    // The core reset cleared the registers and SLOT_COUNT.
    note("slot 0 again after MBIST and rst_core_n");
    program_registers(0);
    u_smp.limit = u_smp.count + smp_per_slot;
    u_sym.expect_limit = u_sym.count + sym_per_slot;
    feed_channel(u_chn.count + chn_per_slot);
    fork
      begin
        note("TAP: capture without shift, EXTEST, SAMPLE and TDO in Run-Test/Idle, alongside the traffic");
        check_tap_paths();
        tap_checked = 1;
      end
    join_none
    wait_symbols(u_sym.expect_limit, 60000, "slot 0 after MBIST");
    wait (tap_checked);
    end_checks(1);
  endtask

  // sustain full-rate detection for throughput and power
  task automatic test_workload();
    realtime first;
    realtime last;
    real interval;
    int between;
    program_registers(0);
    note("full-rate traffic");
    run_to_end();

    if (bundles < 3) begin
      fail("workload needs three bundles or more");
    end else begin
      // Bundle 1 and the last bundle leave after their last subcarriers, 96 and the slot's last.
      first = u_sym.accept_time[48];
      last = u_sym.accept_time[48 * (bundles - 1)];
      between = subcarriers - 96;
      interval = (last - first) / core_period / between;
      $display("FIGURE subcarrier_cycles %0.3f", interval);
      $display("FIGURE peak_start_ns %0.1f", first);
      $display("FIGURE peak_end_ns %0.1f", first + 30000.0 * core_period);
      note($sformatf("bundle 1 to bundle %0d: %0.1f cycles for %0d subcarriers",
                     bundles - 1, (last - first) / core_period, between));
      if (last - first < 30000.0 * core_period)
        fail($sformatf("full-rate window is %0.0f cycles, under 30000", (last - first) / core_period));
    end
    end_checks(slots);
  endtask

  // run the test that the plusargs name
  initial begin
    string text;
    int start;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    // +case=A,B runs case A, then B
    if ($value$plusargs("case=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          case_list.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
      end
      case_name = case_list[0];
    end else begin
      case_list.push_back(case_name);
    end
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("repeat=%d", repeats));

    u_smp.seed(seed * 7 + 1);
    u_chn.seed(seed * 11 + 2);
    u_sym.seed(seed * 13 + 3);
    start_clocks();
    $display("%s %s: case %s, seed %0d, clk_core %0.3f ns", now(), test_name, case_name, seed, core_period);
    load_case();
    time_limit_ns = ((test_name == "mbist") ? 400000.0 : 150000.0) * case_list.size();

    // All three resets together; at minimum length in the reset run, which starts from random state.
    if (test_name == "resets") begin
      u_smp.hold = 1;
      u_chn.hold = 1;
      u_smp.limit = smp_slot_start(1);
      u_chn.limit = 1;
      fork
        begin
          reset_core(16);
          u_smp.hold = 0;
          u_chn.hold = 0;
        end
        begin
          reset_apb(4);
          check_apb_duration = 0;
          expect_register(ADDR_ID, ID_VALUE);
          check_apb_duration = 1;
        end
        begin
          reset_tap(1);
          check_idcode("read from the tck cycle after trst_n");
        end
      join
    end else begin
      fork
        reset_core(32);
        reset_apb(8);
        reset_tap(2);
      join
    end
    u_smp.hold = 0;
    u_chn.hold = 0;

    case (test_name)
      "normal": test_normal();
      "stalls": test_stalls();
      "holds": test_holds();
      "radio": test_radio();
      "resets": test_resets();
      "errors": test_errors();
      "mbist": test_mbist();
      "workload": test_workload();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
