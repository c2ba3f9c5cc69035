// Two-flop synchronizer, proof model

module mud_sync2 #(
  parameter int WIDTH = 1,
  parameter int EXTRA = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int LATE_WIDTH = $clog2(EXTRA + 1);

  wire [WIDTH-1:0] hold = $anyseq;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic                  first;
    logic                  second;
    logic [LATE_WIDTH-1:0] late;

    // Let the first stage keep its old value for up to EXTRA edges after a change
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= 1'b0;
        second <= 1'b0;
        late <= '0;
      end else begin
        if (first != d[i] && hold[i] && late < LATE_WIDTH'(EXTRA)) begin
          late <= late + 1'b1;
        end else begin
          first <= d[i];
          late <= '0;
        end
        second <= first;
      end
    end

    assign q[i] = second;
  end

endmodule
