// Cluster MBIST handshake monitor

module mud_cluster_mbist_monitor (
  input logic       clk_core,
  input logic       rst_n,
  input logic       bist_start,
  input logic       bist_abort,
  input logic       bist_busy,
  input logic       bist_done,
  input logic       bist_fail,
  input logic [4:0] bist_fail_mem
);

  localparam longint RUN_CYCLES = 5127;
  localparam longint PULSE_DELAY = 3;
  localparam longint STATE_DELAY = 2;

  longint now = 0;
  bit     armed = 1'b0;
  bit     reset_last = 1'b0;
  longint reset_at = 0;

  // Current run: the edges at which busy rises and falls
  bit     run_valid = 1'b0;
  longint run_rise = 0;
  longint run_end = 0;
  bit     run_aborted = 1'b0;
  bit     done_held = 1'b0;
  bit     run_taken = 1'b0;

  bit       busy_last = 1'b0;
  bit       fail_last = 1'b0;
  logic [4:0] fail_mem_last = 5'd0;

  bit     expect_busy;
  bit     expect_done;
  bit     checked;

  always @(posedge clk_core) begin
    now <= now + 1;

    // Start checking at the first reset, because the power-up state is random
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
      run_valid <= 1'b0;
      done_held <= 1'b0;
      run_taken <= 1'b0;
      if (!armed || reset_last)
        reset_at <= now;
    end

    // Skip the edge in which the reset reaches only part of the outputs
    checked = armed && (now != reset_at + 1);

    // Expected outputs at this edge
    expect_busy = 1'b0;
    expect_done = done_held;
    if (run_valid && now >= run_rise) begin
      expect_busy = now < run_end;
      expect_done = (now >= run_end) && !run_aborted;
    end

    if (checked) begin
      if (bist_busy !== expect_busy)
        $error("%m: bist_busy is %b, the handshake gives %b (run from edge %0d to %0d)", bist_busy, expect_busy, run_rise, run_end);
      if (bist_done !== expect_done)
        $error("%m: bist_done is %b, the handshake gives %b (run from edge %0d to %0d, aborted %0d)", bist_done, expect_done, run_rise, run_end, run_aborted);
      if (run_valid && now == run_rise && bist_fail !== 1'b0)
        $error("%m: bist_fail is still high as the run starts");
      if (!run_taken && bist_fail !== 1'b0)
        $error("%m: bist_fail is high with no run since reset");
      if (bist_fail && !fail_last && !busy_last)
        $error("%m: bist_fail rises outside a run");
      if (bist_fail && bist_fail_mem > 5'd17)
        $error("%m: bist_fail_mem is %0d, beyond memory 17", bist_fail_mem);
      if (bist_fail && fail_last && bist_fail_mem !== fail_mem_last)
        $error("%m: bist_fail_mem changes from %0d to %0d while bist_fail is high", fail_mem_last, bist_fail_mem);
    end

    busy_last <= bist_busy;
    fail_last <= bist_fail;
    fail_mem_last <= bist_fail_mem;

    // Take a start, unless it comes with an abort, in reset or during a run.
    // The run that a start meets is the one that bist_busy shows two edges later.
    if (armed && rst_n === 1'b1 && reset_last && bist_start === 1'b1 && bist_abort !== 1'b1
        && !(run_valid && now + STATE_DELAY >= run_rise && now + STATE_DELAY < run_end)) begin
      run_valid <= 1'b1;
      run_rise <= now + PULSE_DELAY;
      run_end <= now + RUN_CYCLES;
      run_aborted <= 1'b0;
      done_held <= expect_done;
      run_taken <= 1'b1;
    end

    // End the run on an abort that comes before its last cycle
    if (armed && rst_n === 1'b1 && reset_last && bist_abort === 1'b1 && run_valid
        && now >= run_rise - PULSE_DELAY + 1 && now + PULSE_DELAY <= run_end) begin
      run_end <= now + PULSE_DELAY;
      run_aborted <= 1'b1;
    end

    reset_last <= rst_n === 1'b1;
  end

endmodule
