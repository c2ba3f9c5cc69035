// Cluster partition testbench

module mud_cluster_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BUNDLES = 6;

  real core_period = 0.714;
  int  errors = 0;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         chn_valid = 1'b0;
  logic         chn_header = 1'b0;
  logic [5:0]   chn_slot = '0;
  logic [2:0]   chn_layer = '0;
  logic [1:0]   chn_quarter = '0;
  logic [127:0] chn_data = '0;
  logic [16:0]  cfg_rho = '0;
  logic [7:0]   cfg_gamma = '0;
  logic         bist_start = 1'b0;
  logic         bist_abort = 1'b0;

  logic         cns_o_valid;
  logic [5:0]   cns_o_tag;
  logic [1:0]   cns_o_solve;
  logic [1:0]   cns_o_pair;
  logic [63:0]  cns_o_data;
  logic         dia_valid;
  logic [5:0]   dia_slot;
  logic [2:0]   dia_layer;
  logic [31:0]  dia_data;
  logic         dia_done;
  logic [5:0]   dia_done_slot;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [4:0]   bist_fail_mem;
  logic [7:0]   scan_out;

  int done_count = 0;

  mud_cluster dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .smp_valid    (1'b0),
    .smp_half     (1'b0),
    .smp_data     (192'd0),
    .chn_valid    (chn_valid),
    .chn_header   (chn_header),
    .chn_slot     (chn_slot),
    .chn_layer    (chn_layer),
    .chn_quarter  (chn_quarter),
    .chn_data     (chn_data),
    .cfg_rho      (cfg_rho),
    .cfg_gamma    (cfg_gamma),
    .seq_frame    (1'b0),
    .seq_issue    (1'b0),
    .seq_tag      (6'd0),
    .seq_slot     (6'd0),
    .cns_o_valid  (cns_o_valid),
    .cns_o_tag    (cns_o_tag),
    .cns_o_solve  (cns_o_solve),
    .cns_o_pair   (cns_o_pair),
    .cns_o_data   (cns_o_data),
    .cns_i_valid  (1'b0),
    .cns_i_tag    (6'd0),
    .cns_i_solve  (2'd0),
    .cns_i_pair   (2'd0),
    .cns_i_data   (48'd0),
    .dia_valid    (dia_valid),
    .dia_slot     (dia_slot),
    .dia_layer    (dia_layer),
    .dia_data     (dia_data),
    .dia_done     (dia_done),
    .dia_done_slot(dia_done_slot),
    .bist_start   (bist_start),
    .bist_abort   (bist_abort),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_fail_mem(bist_fail_mem),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  mud_cluster_mbist_monitor u_mbist_monitor (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .bist_start   (bist_start),
    .bist_abort   (bist_abort),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_fail_mem(bist_fail_mem)
  );

  mud_cluster_bundle_monitor u_bundle_monitor (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .chn_valid    (chn_valid),
    .chn_header   (chn_header),
    .chn_quarter  (chn_quarter),
    .seq_frame    (1'b0),
    .dia_valid    (dia_valid),
    .dia_slot     (dia_slot),
    .dia_layer    (dia_layer),
    .dia_done     (dia_done),
    .dia_done_slot(dia_done_slot)
  );

  // Clock
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("%0.3f ns cluster: clk_core %0.3f ns", $realtime, core_period);
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  always @(posedge clk_core) begin
    if (rst_n && dia_done)
      done_count <= done_count + 1;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.05;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
  endtask

  // Reset for the specification's 16 cycles
  task automatic reset_core();
    rst_n = 1'b0;
    cycles(16);
    rst_n = 1'b1;
    cycles(8);
  endtask

  // Send one bundle: a header and 32 coefficient beats, one every four cycles
  task automatic send_bundle(input int slot);
    chn_valid = 1'b1;
    chn_header = 1'b1;
    chn_slot = 6'(slot);
    cfg_rho = {5'd3, 12'(100 + 37 * slot)};
    cfg_gamma = 8'd64;
    cycles(1);
    chn_valid = 1'b0;
    chn_header = 1'b0;
    cycles(3);
    for (int layer = 0; layer < 8; layer++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        chn_valid = 1'b1;
        chn_layer = 3'(layer);
        chn_quarter = 2'(quarter);
        for (int part = 0; part < 8; part++)
          chn_data[16*part +: 16] = 16'($signed(12'($urandom)) >>> (layer % 4));
        cycles(1);
        chn_valid = 1'b0;
        cycles(3);
      end
    end
  endtask

  task automatic pulse_start();
    bist_start = 1'b1;
    cycles(1);
    bist_start = 1'b0;
  endtask

  task automatic pulse_abort();
    bist_abort = 1'b1;
    cycles(1);
    bist_abort = 1'b0;
  endtask

  task automatic wait_done(input int count, input int limit);
    int waited = 0;
    while (done_count < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (done_count < count)
      fail($sformatf("%0d of %0d inverses done after %0d cycles", done_count, count, limit));
  endtask

  task automatic run_mbist();
    int waited = 0;
    pulse_start();
    while (!bist_done && waited < 6000) begin
      cycles(1);
      waited++;
    end
    if (!bist_done || bist_fail)
      fail($sformatf("MBIST ended with done %b fail %b after %0d cycles", bist_done, bist_fail, waited));
  endtask

  initial begin
    cycles(3);
    reset_core();

    // Invert bundles one at a time, then back to back
    $display("%0.3f ns cluster: bundles", $realtime);
    send_bundle(0);
    wait_done(1, 2000);
    send_bundle(1);
    wait_done(2, 2000);
    for (int slot = 2; slot < BUNDLES; slot++)
      send_bundle(slot);
    wait_done(BUNDLES, 4000);
    $display("%0.3f ns cluster: %0d inverses done", $realtime, done_count);

    // Run MBIST to its end, then from its result again
    $display("%0.3f ns cluster: MBIST runs", $realtime);
    run_mbist();
    cycles(10);
    run_mbist();

    // Abort in mid-run, in the cycle after the start and with the start
    pulse_start();
    cycles(700);
    pulse_abort();
    cycles(20);
    if (bist_busy || bist_done)
      fail("MBIST busy or done after an abort");
    pulse_start();
    pulse_abort();
    cycles(20);
    bist_start = 1'b1;
    bist_abort = 1'b1;
    cycles(1);
    bist_start = 1'b0;
    bist_abort = 1'b0;
    cycles(20);

    // Start again during a run, which must be ignored
    pulse_start();
    cycles(2000);
    pulse_start();
    cycles(4000);
    if (!bist_done)
      fail("MBIST not done after a second start during the run");

    // Cut a run with the reset, then invert a bundle and run MBIST after it
    pulse_start();
    cycles(300);
    reset_core();
    if (bist_busy || bist_done || bist_fail)
      fail("MBIST outputs not low after the reset");
    send_bundle(7);
    wait_done(BUNDLES + 1, 2000);
    run_mbist();

    cycles(20);
    $finish;
  end

  // Give the verdict last
  final begin
    if (errors == 0 && done_count == BUNDLES + 1)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d inverses done", errors, done_count);
  end

  // Watchdog
  initial begin
    #60us;
    fail("watchdog");
    $finish;
  end

endmodule
