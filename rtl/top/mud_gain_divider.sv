// Sequential ratio divider
module mud_gain_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [45:0] numerator,
  input  logic [45:0] other,
  input  logic        zero_saturates,
  output logic        busy,
  output logic        done,
  output logic [15:0] quotient
);

  // The result is min(65535, floor(2^16 * numerator / (numerator + other))).
  // It never exceeds 2^16, so the division starts with numerator/2 as the
  // remainder and produces 17 quotient bits, one a cycle.

  logic [46:0] divisor;
  logic [46:0] remainder;
  logic [47:0] shifted;
  logic [46:0] difference;
  logic        fits;
  logic [16:0] bits;
  logic [4:0]  step;
  logic        low_bit;
  logic        saturate_zero;

  assign shifted = {remainder, (step == 5'd16) ? low_bit : 1'b0};
  assign fits = shifted >= {1'b0, divisor};
  assign difference = shifted[46:0] - divisor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 5'd16;
      end else if (busy) begin
        if (step == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          step <= step - 1'b1;
        end
      end
    end
  end

  // Form the divisor at the start
  logic start_clk;
  logic step_clk;

  mud_clock_gate u_start_gate (
    .clk     (clk),
    .en      (start || !rst_n),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    divisor <= {1'b0, numerator} + {1'b0, other};
    low_bit <= numerator[0];
    saturate_zero <= zero_saturates;
  end

  // Step the remainder and collect quotient bits
  mud_clock_gate u_step_gate (
    .clk     (clk),
    .en      (start || busy || !rst_n),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= {2'b00, numerator[45:1]};
    end else if (fits) begin
      remainder <= difference;
    end else begin
      remainder <= shifted[46:0];
    end
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      bits <= 17'd0;
    end else begin
      bits <= {bits[15:0], fits};
    end
  end

  // Return the saturated ratio; a zero divisor gives the limit for s_b and zero for a gain.
  always_comb begin
    if (divisor == 47'd0) begin
      quotient = saturate_zero ? 16'hFFFF : 16'h0000;
    end else if (bits[16]) begin
      quotient = 16'hFFFF;
    end else begin
      quotient = bits[15:0];
    end
  end

endmodule
