// Beat FIFO
module mud_beat_fifo #(
  parameter int WIDTH = 193,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       empty,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;

  assign empty = (count == 0);
  assign head = entries[read_pointer];

`ifndef SYNTHESIS
  // Start checking at the first reset, because a random power-up state
  // breaks the invariant until the reset has reached this level.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      checks_on <= 1'b1;
  end

  // The writer must never push into a full queue.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(push && !pop && (count == ($clog2(DEPTH+1))'(DEPTH))));
`endif

  // Store beats, with a clock gate on each entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    mud_clock_gate u_gate (
      .clk     (clk),
      .en      ((push && (write_pointer == POINTER'(entry))) || !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  // advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
