// Frame sequencer

module mud_frame_seq #(
  parameter int LANES = 16,
  parameter int PASS_BITS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame,
  input  logic        issue,
  input  logic [5:0]  issue_tag,
  input  logic [5:0]  issue_slot,
  input  logic        writer_request,
  input  logic [5:0]  writer_slot,
  input  logic [2:0]  writer_layer,
  output logic        writer_grant,
  input  logic        engine_read_request,
  input  logic [5:0]  engine_read_slot,
  input  logic [2:0]  engine_read_layer,
  output logic        engine_read_grant,
  output logic        engine_read_valid,
  input  logic        inverse_write_request,
  input  logic [5:0]  inverse_write_slot,
  input  logic [1:0]  inverse_write_row,
  output logic        inverse_write_grant,
  input  logic        queue_head_valid,
  input  logic [5:0]  queue_head_slot,
  output logic [5:0]  param_slot,
  output logic        head_params_valid,
  input  logic [39:0] param_shifts,
  input  logic [5:0]  param_filter_shift,
  input  logic [5:0]  param_exponent,
  input  logic [16:0] param_rho,
  input  logic [7:0]  param_gamma,
  output logic        channel_ce,
  output logic        channel_we,
  output logic        channel_bank,
  output logic [7:0]  channel_addr,
  output logic        inverse_ce,
  output logic        inverse_we,
  output logic [7:0]  inverse_addr,
  output logic        operand_re,
  output logic [5:0]  operand_raddr,
  output logic        dual_re,
  output logic [5:0]  dual_raddr,
  output logic [PASS_BITS-1:0] lane_pass,
  output logic        lane_matched_filter,
  output logic        lane_use_hold,
  output logic        sample_release,
  output logic        filter_valid,
  output logic [2:0]  filter_layer,
  output logic [5:0]  filter_tag,
  output logic        solve_valid,
  output logic [1:0]  solve_number,
  output logic [1:0]  solve_pair,
  output logic [5:0]  solve_tag,
  output logic [4:0]  solve_shift_even,
  output logic [4:0]  solve_shift_odd,
  output logic [5:0]  solve_exponent,
  output logic [16:0] solve_rho,
  output logic [7:0]  solve_gamma,
  output logic [5:0]  solve_filter_shift,
  output logic [5:0]  filter_shift
);

  localparam int FILTER_STAGES = 10;
  localparam int SOLVE_STAGES = 8;
  localparam int PASSES = (16 + LANES - 1) / LANES;

  logic [4:0]  count;
  logic        running;
  logic [4:0]  phase;
  logic        active;
  logic        step_end;
  logic        release_last;
  logic        filter_last;
  logic        solve_last;
  logic        history_valid [6];
  logic [5:0]  history_tag [6];
  logic [5:0]  history_slot [6];
  logic        filter_now;
  logic [5:0]  filter_now_tag;
  logic [5:0]  filter_now_slot;
  logic [1:0]  solve_now_number;
  logic        solve_entry_valid;
  logic [5:0]  solve_entry_tag;
  logic [5:0]  solve_entry_slot;
  logic        solve_now;
  logic        channel_free;
  logic        inverse_free;
  logic        param_for_solve;
  logic [1:0]  param_solve_number;
  logic        param_solve_pending;
  logic [1:0]  param_solve_captured;
  logic [76:0] solve_params [3];
  logic        param_for_filter;
  logic        param_filter_pending;
  logic        filter_pipe_valid [FILTER_STAGES];
  logic [2:0]  filter_pipe_layer [FILTER_STAGES];
  logic [5:0]  filter_pipe_tag [FILTER_STAGES];
  logic        solve_pipe_valid [SOLVE_STAGES];
  logic [1:0]  solve_pipe_number [SOLVE_STAGES];
  logic [1:0]  solve_pipe_pair [SOLVE_STAGES];
  logic [5:0]  solve_pipe_tag [SOLVE_STAGES];
  logic [76:0] solve_selected;
  logic [2:0]  engine_pipe;

  // Count the frame steps, each PASSES cycles long
  assign phase = frame ? 5'd0 : count;
  assign active = frame || running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      running <= 1'b0;
    end else if (frame) begin
      count <= {4'd0, step_end};
      running <= 1'b1;
    end else if (running && step_end) begin
      count <= count + 5'd1;
      running <= count != 5'd19;
    end
  end

  // Count the passes of each step and carry them with the lane control
  if (PASSES > 1) begin : g_passes
    logic [PASS_BITS-1:0] pass;
    logic [PASS_BITS-1:0] pass_now;
    logic [PASS_BITS-1:0] pass_pipe [FILTER_STAGES];

    assign pass_now = frame ? '0 : pass;
    assign step_end = pass_now == PASS_BITS'(PASSES - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass <= '0;
      end else if (active) begin
        pass <= step_end ? '0 : pass_now + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      pass_pipe[0] <= pass_now;
      for (int j = 1; j < FILTER_STAGES; j++) begin
        pass_pipe[j] <= pass_pipe[j-1];
      end
    end

    assign lane_pass = pass_pipe[2];
    assign release_last = pass_pipe[2] == PASS_BITS'(PASSES - 1);
    assign filter_last = pass_pipe[FILTER_STAGES-1] == PASS_BITS'(PASSES - 1);
    assign solve_last = pass_pipe[SOLVE_STAGES-1] == PASS_BITS'(PASSES - 1);
  end else begin : g_single_pass
    assign step_end = 1'b1;
    assign lane_pass = '0;
    assign release_last = 1'b1;
    assign filter_last = 1'b1;
    assign solve_last = 1'b1;
  end

  // Shift the issue history once a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 6; j++) begin
        history_valid[j] <= 1'b0;
      end
    end else if (frame) begin
      history_valid[0] <= issue;
      for (int j = 1; j < 6; j++) begin
        history_valid[j] <= history_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame) begin
      history_tag[0] <= issue_tag;
      history_slot[0] <= issue_slot;
      for (int j = 1; j < 6; j++) begin
        history_tag[j] <= history_tag[j-1];
        history_slot[j] <= history_slot[j-1];
      end
    end
  end

  // Read one channel row a cycle for the matched filter in steps 0 to 7
  assign filter_now = active && (phase < 5'd8) && (frame ? issue : history_valid[0]);
  assign filter_now_tag = frame ? issue_tag : history_tag[0];
  assign filter_now_slot = frame ? issue_slot : history_slot[0];

  // Read one inverse row a cycle for solves 1, 2 and 3 in steps 8 to 19
  assign solve_now_number = 2'(phase[4:2] - 3'd1);

  always_comb begin
    case (solve_now_number)
      2'd2: begin
        solve_entry_valid = history_valid[3];
        solve_entry_tag = history_tag[3];
        solve_entry_slot = history_slot[3];
      end
      2'd3: begin
        solve_entry_valid = history_valid[5];
        solve_entry_tag = history_tag[5];
        solve_entry_slot = history_slot[5];
      end
      default: begin
        solve_entry_valid = history_valid[1];
        solve_entry_tag = history_tag[1];
        solve_entry_slot = history_slot[1];
      end
    endcase
  end

  assign solve_now = active && (phase >= 5'd8) && solve_entry_valid;

  // Give the free cycles to the writer first, then to the engine
  assign channel_free = !(active && (phase < 5'd8));
  assign inverse_free = !(active && (phase >= 5'd8));
  assign writer_grant = channel_free && writer_request;
  assign engine_read_grant = channel_free && !writer_request && engine_read_request;
  assign inverse_write_grant = inverse_free && inverse_write_request;

  // Drive the channel memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_ce <= 1'b0;
      channel_we <= 1'b0;
    end else begin
      channel_ce <= filter_now || writer_grant || engine_read_grant;
      channel_we <= writer_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_now) begin
      channel_bank <= filter_now_slot[5];
      channel_addr <= {filter_now_slot[4:0], phase[2:0]};
    end else if (writer_grant) begin
      channel_bank <= writer_slot[5];
      channel_addr <= {writer_slot[4:0], writer_layer};
    end else begin
      channel_bank <= engine_read_slot[5];
      channel_addr <= {engine_read_slot[4:0], engine_read_layer};
    end
  end

  // Return engine reads with the channel row register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_pipe <= '0;
    end else begin
      engine_pipe <= {engine_pipe[1:0], engine_read_grant};
    end
  end

  assign engine_read_valid = engine_pipe[2];

  // Drive the inverse memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inverse_ce <= 1'b0;
      inverse_we <= 1'b0;
    end else begin
      inverse_ce <= solve_now || inverse_write_grant;
      inverse_we <= inverse_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_now) begin
      inverse_addr <= {solve_entry_slot, phase[1:0]};
    end else begin
      inverse_addr <= {inverse_write_slot, inverse_write_row};
    end
  end

  // Read the operand memory for the operands of solves 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_re <= 1'b0;
    end else begin
      operand_re <= solve_now && (solve_now_number != 2'd1) && (phase[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    operand_raddr <= solve_entry_tag;
  end

  // Read the slot parameters of the matched filter in step 1 and of the three
  // solves in steps 5 to 7, else those of the queue head
  assign param_for_filter = active && (phase == 5'd1);
  assign param_for_solve = active && (phase >= 5'd5) && (phase < 5'd8);
  assign param_solve_number = 2'(phase - 5'd4);

  always_ff @(posedge clk) begin
    if (param_for_filter) begin
      param_slot <= history_slot[0];
    end else if (!param_for_solve) begin
      param_slot <= queue_head_slot;
    end else if (param_solve_number == 2'd1) begin
      param_slot <= history_slot[1];
    end else if (param_solve_number == 2'd2) begin
      param_slot <= history_slot[3];
    end else begin
      param_slot <= history_slot[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_params_valid <= 1'b0;
      param_solve_pending <= 1'b0;
    end else begin
      head_params_valid <= !param_for_solve && !param_for_filter && queue_head_valid;
      param_solve_pending <= param_for_solve;
      param_filter_pending <= param_for_filter;
    end
  end

  // Take the parameters of the matched filter and of the three solves
  always_ff @(posedge clk) begin
    if (param_filter_pending) begin
      filter_shift <= param_filter_shift;
    end
  end

  always_ff @(posedge clk) begin
    param_solve_captured <= param_solve_number;
  end

  for (genvar index = 0; index < 3; index++) begin : g_solve_params
    logic gated_clk;
    logic [76:0] stored;

    mud_clock_gate u_gate (
      .clk    (clk),
      .en     (param_solve_pending && (param_solve_captured == 2'(index + 1))),
      .test_en(scan_en),
      .gclk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {param_filter_shift, param_gamma, param_rho, param_exponent, param_shifts};
    end

    assign solve_params[index] = stored;
  end

  // Delay the matched filter control to the lanes and the rounding stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < FILTER_STAGES; j++) begin
        filter_pipe_valid[j] <= 1'b0;
      end
    end else begin
      filter_pipe_valid[0] <= filter_now;
      for (int j = 1; j < FILTER_STAGES; j++) begin
        filter_pipe_valid[j] <= filter_pipe_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    filter_pipe_layer[0] <= phase[2:0];
    filter_pipe_tag[0] <= filter_now_tag;
    for (int j = 1; j < FILTER_STAGES; j++) begin
      filter_pipe_layer[j] <= filter_pipe_layer[j-1];
      filter_pipe_tag[j] <= filter_pipe_tag[j-1];
    end
  end

  // Delay the solve control to the lanes and the scaling stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < SOLVE_STAGES; j++) begin
        solve_pipe_valid[j] <= 1'b0;
      end
      dual_re <= 1'b0;
    end else begin
      solve_pipe_valid[0] <= solve_now;
      for (int j = 1; j < SOLVE_STAGES; j++) begin
        solve_pipe_valid[j] <= solve_pipe_valid[j-1];
      end
      dual_re <= solve_pipe_valid[SOLVE_STAGES-1] && solve_last && (solve_pipe_number[SOLVE_STAGES-1] != 2'd1)
               && (solve_pipe_pair[SOLVE_STAGES-1] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    solve_pipe_number[0] <= solve_now_number;
    solve_pipe_pair[0] <= phase[1:0];
    solve_pipe_tag[0] <= solve_entry_tag;
    for (int j = 1; j < SOLVE_STAGES; j++) begin
      solve_pipe_number[j] <= solve_pipe_number[j-1];
      solve_pipe_pair[j] <= solve_pipe_pair[j-1];
      solve_pipe_tag[j] <= solve_pipe_tag[j-1];
    end
    dual_raddr <= solve_pipe_tag[SOLVE_STAGES-1];
  end

  // Select the operands in the lanes
  assign lane_matched_filter = filter_pipe_valid[2];
  assign lane_use_hold = solve_pipe_number[2] == 2'd1;
  assign sample_release = filter_pipe_valid[2] && (filter_pipe_layer[2] == 3'd7) && release_last;

  // Hand the tokens of the last pass to the vector unit
  assign filter_valid = filter_pipe_valid[FILTER_STAGES-1] && filter_last;
  assign filter_layer = filter_pipe_layer[FILTER_STAGES-1];
  assign filter_tag = filter_pipe_tag[FILTER_STAGES-1];

  assign solve_valid = solve_pipe_valid[SOLVE_STAGES-1] && solve_last;
  assign solve_number = solve_pipe_number[SOLVE_STAGES-1];
  assign solve_pair = solve_pipe_pair[SOLVE_STAGES-1];
  assign solve_tag = solve_pipe_tag[SOLVE_STAGES-1];
  assign solve_selected = (solve_number == 2'd3) ? solve_params[2] : (solve_number == 2'd2) ? solve_params[1] : solve_params[0];
  assign solve_shift_even = solve_selected[10*solve_pair +: 5];
  assign solve_shift_odd = solve_selected[10*solve_pair + 5 +: 5];
  assign solve_exponent = solve_selected[45:40];
  assign solve_rho = solve_selected[62:46];
  assign solve_gamma = solve_selected[70:63];
  assign solve_filter_shift = solve_selected[76:71];

endmodule
