// TAP status answer

module mud_tap_status #(
  parameter int WIDTH = 11
) (
  input  logic             clk,
  input  logic             status_request,
  output logic             status_acknowledge,
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] word
);

  logic request_q;

  // Synchronize the TAP's request
  mud_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (request_q)
  );

  // Answer each request with the whole word, loaded on the edge that raises
  // the acknowledge. Nothing here is reset, so that polls go on through a
  // reset of clk_core and return the reset state, and a reset never cuts a
  // poll short. The acknowledge settles while the TAP is in Test-Logic-Reset.
  always_ff @(posedge clk) begin
    status_acknowledge <= request_q;
    if (request_q && !status_acknowledge)
      word <= status;
  end

endmodule
