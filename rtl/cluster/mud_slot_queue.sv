// Inversion slot queue

module mud_slot_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [5:0]  push_slot,
  output logic        head_valid,
  output logic [5:0]  head_slot,
  input  logic        head_params_valid,
  input  logic [39:0] head_shifts,
  input  logic [16:0] head_rho,
  input  logic        start_ready,
  output logic        start,
  output logic [5:0]  start_slot,
  output logic [39:0] start_shifts,
  output logic [16:0] start_rho
);

  logic [5:0] entries [64];
  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] count;
  logic       pop;
  logic [1:0] hold_count;

  // Store the slots in arrival order
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic gated_clk;
    logic [5:0] stored;

    mud_clock_gate u_gate (
      .clk    (clk),
      .en     (push && (tail == 6'(entry))),
      .test_en(scan_en),
      .gclk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_slot;
    end

    assign entries[entry] = stored;
  end

`ifndef SYNTHESIS
  // Start checking at the first reset, because a random power-up state
  // breaks the invariant until the reset has reached this level.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      checks_on <= 1'b1;
  end

  // Every slot is queued at most once before its inversion starts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(push && !pop && (count == 7'd64)));
`endif

  assign head_valid = count != 7'd0;
  assign head_slot = entries[head];

  // Start the engine on the head slot once its parameters are read.
  // A start is followed by three idle cycles, so that start_ready has fallen
  // and the parameter address holds the new head before the next start.
  assign pop = head_valid && head_params_valid && start_ready && (hold_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      start <= 1'b0;
      hold_count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 6'd1;
      end
      if (pop) begin
        head <= head + 6'd1;
      end
      count <= count + 7'(push) - 7'(pop);
      start <= pop;
      if (pop) begin
        hold_count <= 2'd3;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

  // Hold the start arguments
  always_ff @(posedge clk) begin
    if (pop) begin
      start_slot <= head_slot;
      start_shifts <= head_shifts;
      start_rho <= head_rho;
    end
  end

endmodule
