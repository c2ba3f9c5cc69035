// Scan flush testbench
module mud_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 38;
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int TAIL = 64;

  // chain table
  string table_file = "chains.txt";
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  int longest = 0;

  // verdict
  int errors = 0;
  int checked [CHAINS];

  // clocks and ports
  // All three clocks share one 200 MHz waveform, which the shift allows because no chain crosses a domain.
  real period = 5.0;
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [37:0] scan_in = '0;
  logic [37:0] scan_out;
  logic [255:0] m_axis_sym_tdata;
  logic m_axis_sym_tvalid;
  logic m_axis_sym_tlast;
  logic s_axis_smp_tready;
  logic s_axis_chn_tready;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic tdo;

  mud_top dut (
    .clk_core          (clock),
    .rst_core_n        (1'b1),
    .s_axis_smp_tdata  (192'd0),
    .s_axis_smp_tvalid (1'b0),
    .s_axis_smp_tready (s_axis_smp_tready),
    .s_axis_smp_tlast  (1'b0),
    .s_axis_chn_tdata  (128'd0),
    .s_axis_chn_tvalid (1'b0),
    .s_axis_chn_tready (s_axis_chn_tready),
    .s_axis_chn_tlast  (1'b0),
    .m_axis_sym_tdata  (m_axis_sym_tdata),
    .m_axis_sym_tvalid (m_axis_sym_tvalid),
    .m_axis_sym_tready (1'b0),
    .m_axis_sym_tlast  (m_axis_sym_tlast),
    .pclk              (clock),
    .presetn           (1'b1),
    .paddr             (12'd0),
    .psel              (1'b0),
    .penable           (1'b0),
    .pwrite            (1'b0),
    .pwdata            (32'd0),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .tck               (clock),
    .trst_n            (1'b1),
    .tms               (1'b1),
    .tdi               (1'b0),
    .tdo               (tdo),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #(period / 2.0) clock = ~clock;

  // bit shifted in at a position: the marker, then 0011 repeated
  function automatic bit pattern(input int position);
    if (position < 8)
      return MARKER[7 - position];
    return ((position - 8) % 4) >= 2;
  endfunction

  task automatic read_table();
    int fd;
    int chain;
    int flops;
    int inversion;
    fd = $fopen(table_file, "r");
    if (fd == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", table_file);
    end
    while ($fscanf(fd, "%d %d %d", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "SCAN FAIL: bad row %0d %0d %0d in %s", chain, flops, inversion, table_file);
      end
      length[chain] = flops;
      inverted[chain] = inversion[0];
      listed[chain] = 1'b1;
      if (flops > longest)
        longest = flops;
    end
    $fclose(fd);
  endtask

  initial begin
    int shifts;
    realtime first_rise;
    realtime measured;
    void'($value$plusargs("chains=%s", table_file));
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("SCAN FAIL: chain %0d is not in %s", chain, table_file);
        errors++;
      end
    end
    shifts = longest + TAIL;

    // measure the shift clock, which must be the shift mode's 5 ns (200 MHz)
    @(posedge clock);
    first_rise = $realtime;
    @(posedge clock);
    measured = $realtime - first_rise;
    if (measured != 5.0) begin
      $fatal(1, "SCAN FAIL: shift clock period %0.3f ns, expected 5.000 ns", measured);
    end
    $display("%0t scan: shift clock period %0.3f ns (%0.0f MHz) on clk_core, pclk and tck", $time, measured,
             1000.0 / measured);
    $display("%0t scan: shifting %0d cycles, longest chain %0d flops", $time, shifts, longest);

    // shift every chain at once; inputs change and outputs are read at the falling edge
    @(negedge clock);
    scan_in = {CHAINS{pattern(0)}};
    for (int cycle = 1; cycle <= shifts; cycle++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (listed[chain] && cycle >= length[chain] && cycle - length[chain] < TAIL) begin
          logic expected;
          expected = pattern(cycle - length[chain]) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("%0t scan: ERROR chain %0d after %0d shifts reads %b, expected %b", $time, chain, cycle,
                       scan_out[chain], expected);
          end
          checked[chain]++;
        end
        scan_in[chain] = pattern(cycle);
      end
      if (cycle % 500 == 0)
        $display("%0t scan: %0d of %0d shifts, %0d errors", $time, cycle, shifts, errors);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] && checked[chain] != TAIL) begin
        $display("scan: ERROR chain %0d checked %0d bits of %0d", chain, checked[chain], TAIL);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan: %0d chains flushed, %0d bits each checked after their length", CHAINS, TAIL);
      $display("SCAN PASS");
      $finish(0);
    end
    $fatal(1, "SCAN FAIL: %0d errors", errors);
  end

endmodule
