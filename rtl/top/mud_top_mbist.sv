// Top MBIST controller

module mud_top_mbist #(
  parameter int STATUS_DELAY = 16,
  parameter int HOLD_SETTLE = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            apb_start,
  input  logic            tap_request,
  input  logic            tap_select,
  output logic            tap_acknowledge,
  input  logic            tap_status_request,
  output logic            tap_status_acknowledge,
  output logic [10:0]     tap_status,
  input  logic            det_idle,
  output logic            mbist_hold,
  output logic            status_pending,
  output logic            status_busy,
  output logic            status_done,
  output logic            status_fail,
  output logic [6:0]      status_fail_mem,
  output logic            obuf_bist_en,
  output logic            obuf_ce,
  output logic            obuf_we,
  output logic [7:0]      obuf_addr,
  output logic [63:0]     obuf_wdata,
  input  logic [6*64-1:0] obuf_rdata,
  output logic            gain_bist_en,
  output logic            gain_ce,
  output logic            gain_we,
  output logic [5:0]      gain_addr,
  output logic [255:0]    gain_wdata,
  input  logic [255:0]    gain_rdata,
  output logic            cluster_start,
  output logic            cluster_abort,
  input  logic [3:0]      cluster_busy,
  input  logic [3:0]      cluster_done,
  input  logic [3:0]      cluster_fail,
  input  logic [19:0]     cluster_fail_mem
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    SETTLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic        tap_owned;
  logic        request_q;
  logic        select_q;
  logic [1:0]  wake;
  logic        tap_armed;
  logic        tap_start;
  logic        abort_request;
  logic        launch;
  logic        stop;
  logic        obuf_value;
  logic        obuf_done;
  logic        obuf_check;
  logic        obuf_check_value;
  logic        obuf_finished;
  logic        gain_value;
  logic        gain_done;
  logic        gain_check;
  logic        gain_check_value;
  logic        gain_finished;
  logic [6:0]  mismatch;
  logic [2:0]  first_top;
  logic        top_fail;
  logic [2:0]  top_fail_mem;
  logic [3:0]  busy_q;
  logic [3:0]  done_q;
  logic [3:0]  fail_q;
  logic [19:0] fail_mem_q;
  logic        clusters_quiet;
  logic        finished;
  logic        any_fail;
  logic [6:0]  result_mem;
  logic [3:0]  cluster_bad;

  // Synchronize the TAP's request and instruction levels
  mud_sync2 #(
    .WIDTH (2)
  ) u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tap_select, tap_request}),
    .q     ({select_q, request_q})
  );

  assign tap_acknowledge = request_q;

  // Count out the synchronizer after reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      wake <= 2'd0;
    else if (wake != 2'd3)
      wake <= wake + 2'd1;
  end

  // Take one start per request; a request found high after reset is acknowledged and dropped
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_armed <= 1'b0;
    else if (wake == 2'd3 && !request_q)
      tap_armed <= 1'b1;
    else if (tap_start)
      tap_armed <= 1'b0;
  end

  assign tap_start = request_q && tap_armed;
  assign abort_request = tap_owned && !select_q;

  // Register the cluster results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 4'd0;
      done_q <= 4'd0;
      fail_q <= 4'd0;
      fail_mem_q <= 20'd0;
    end else begin
      busy_q <= cluster_busy;
      done_q <= cluster_done;
      fail_q <= cluster_fail;
      fail_mem_q <= cluster_fail_mem;
    end
  end

  assign clusters_quiet = (busy_q == 4'd0) && (count == 5'd0);
  assign finished = (obuf_finished || obuf_done) && (gain_finished || gain_done) && clusters_quiet;

  // Sequence a run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
      tap_owned <= 1'b0;
      mbist_hold <= 1'b0;
      cluster_start <= 1'b0;
      cluster_abort <= 1'b0;
      status_pending <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
    end else begin
      cluster_start <= 1'b0;
      cluster_abort <= 1'b0;
      if (count != 5'd0)
        count <= count - 5'd1;
      case (state)
        IDLE: begin
          if (apb_start || tap_start) begin
            state <= PENDING;
            tap_owned <= !apb_start;
            status_pending <= 1'b1;
            status_done <= 1'b0;
          end
        end
        PENDING: begin
          if (abort_request) begin
            state <= IDLE;
            status_pending <= 1'b0;
          end else if (det_idle) begin
            state <= SETTLE;
            mbist_hold <= 1'b1;
            count <= 5'(HOLD_SETTLE);
          end
        end
        SETTLE: begin
          if (abort_request) begin
            state <= IDLE;
            mbist_hold <= 1'b0;
            status_pending <= 1'b0;
          end else if (!det_idle) begin
            state <= PENDING;
            mbist_hold <= 1'b0;
          end else if (count == 5'd0) begin
            state <= RUN;
            cluster_start <= 1'b1;
            count <= 5'(STATUS_DELAY);
            status_pending <= 1'b0;
            status_busy <= 1'b1;
          end
        end
        RUN: begin
          if (abort_request) begin
            state <= DRAIN;
            cluster_abort <= 1'b1;
            count <= 5'(STATUS_DELAY);
          end else if (finished) begin
            state <= IDLE;
            mbist_hold <= 1'b0;
            status_busy <= 1'b0;
            status_done <= 1'b1;
          end
        end
        DRAIN: begin
          if (clusters_quiet) begin
            state <= IDLE;
            mbist_hold <= 1'b0;
            status_busy <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign launch = (state == SETTLE) && !abort_request && det_idle && (count == 5'd0);
  assign stop = (state == RUN) && abort_request;

  // Test the output buffer and the gain memory
  mud_march #(
    .ADDR_WIDTH (8)
  ) u_obuf_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (launch),
    .stop        (stop),
    .done        (obuf_done),
    .mem_en      (obuf_bist_en),
    .mem_ce      (obuf_ce),
    .mem_we      (obuf_we),
    .mem_addr    (obuf_addr),
    .mem_value   (obuf_value),
    .check       (obuf_check),
    .check_value (obuf_check_value)
  );

  mud_march #(
    .ADDR_WIDTH (6)
  ) u_gain_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (launch),
    .stop        (stop),
    .done        (gain_done),
    .mem_en      (gain_bist_en),
    .mem_ce      (gain_ce),
    .mem_we      (gain_we),
    .mem_addr    (gain_addr),
    .mem_value   (gain_value),
    .check       (gain_check),
    .check_value (gain_check_value)
  );

  assign obuf_wdata = {64{obuf_value}};
  assign gain_wdata = {256{gain_value}};

  for (genvar m = 0; m < 6; m++) begin : g_obuf
    mud_mbist_compare #(
      .WIDTH (64)
    ) u_compare (
      .clk         (clk),
      .rst_n       (rst_n),
      .check       (obuf_check),
      .check_value (obuf_check_value),
      .rdata       (obuf_rdata[m*64 +: 64]),
      .mismatch    (mismatch[m])
    );
  end

  mud_mbist_compare #(
    .WIDTH (256)
  ) u_gain_compare (
    .clk         (clk),
    .rst_n       (rst_n),
    .check       (gain_check),
    .check_value (gain_check_value),
    .rdata       (gain_rdata),
    .mismatch    (mismatch[6])
  );

  // Record the first failing top memory
  always_comb begin
    first_top = 3'd0;
    for (int m = 6; m >= 0; m--) begin
      if (mismatch[m])
        first_top = 3'(m);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obuf_finished <= 1'b0;
      gain_finished <= 1'b0;
      top_fail <= 1'b0;
      top_fail_mem <= 3'd0;
    end else if (launch) begin
      obuf_finished <= 1'b0;
      gain_finished <= 1'b0;
      top_fail <= 1'b0;
      top_fail_mem <= 3'd0;
    end else if (state == RUN) begin
      if (obuf_done)
        obuf_finished <= 1'b1;
      if (gain_done)
        gain_finished <= 1'b1;
      if (|mismatch && !top_fail) begin
        top_fail <= 1'b1;
        top_fail_mem <= first_top;
      end
    end
  end

  // Count a cluster that reports no result as failing at its first memory
  assign cluster_bad = fail_q | ~done_q;

  assign any_fail = (cluster_bad != 4'd0) || top_fail;

  always_comb begin
    result_mem = 7'd72 + 7'(top_fail_mem);
    if (cluster_bad[0])
      result_mem = {2'd0, fail_q[0] ? fail_mem_q[4:0] : 5'd0};
    else if (cluster_bad[1])
      result_mem = 7'd18 + 7'(fail_q[1] ? fail_mem_q[9:5] : 5'd0);
    else if (cluster_bad[2])
      result_mem = 7'd36 + 7'(fail_q[2] ? fail_mem_q[14:10] : 5'd0);
    else if (cluster_bad[3])
      result_mem = 7'd54 + 7'(fail_q[3] ? fail_mem_q[19:15] : 5'd0);
  end

  // Hold the result from the cycle that sets DONE until the next run ends or rst_n. The APB read
  // of MBIST_STATUS and the TAP's capture of its polled word show it only while DONE is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_fail <= 1'b0;
      status_fail_mem <= 7'd0;
    end else if (state == RUN && !abort_request && finished) begin
      status_fail <= any_fail;
      status_fail_mem <= any_fail ? result_mem : 7'd0;
    end
  end

  // Answer the TAP's status polls
  mud_tap_status u_tap_status (
    .clk                (clk),
    .status_request     (tap_status_request),
    .status_acknowledge (tap_status_acknowledge),
    .status             ({status_fail_mem, status_fail, status_done, status_busy, status_pending}),
    .word               (tap_status)
  );

endmodule
