// Reset synchronizer

module mud_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n,
  output logic released
);

  logic [1:0] release_stage;
  logic [1:0] align_stage;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // Two plain flops put the assertion on a clock edge as well, so that no
  // synchronous-reset register sees it arrive mid-cycle.
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], release_stage[1]};
  end

  assign rst_n = align_stage[1];

  // Tell other domains that this one has left reset; the flag drops with the
  // asynchronous assertion, before any register of the domain is cleared.
  assign released = release_stage[1];

endmodule
