// Lane array and adder trees

module mud_lane_array #(
  parameter int LANES = 16,
  parameter int PASS_BITS = 1
) (
  input  logic               clk,
  input  logic               matched_filter,
  input  logic               use_hold,
  input  logic [PASS_BITS-1:0] pass,
  input  logic [383:0]       channel_row,
  input  logic [383:0]       inverse_row,
  input  logic [383:0]       samples,
  input  logic [191:0]       q_hold,
  input  logic [191:0]       q_memory,
  output logic signed [27:0] even_re,
  output logic signed [27:0] even_im,
  output logic signed [27:0] odd_re,
  output logic signed [27:0] odd_im,
  output logic signed [28:0] total_re,
  output logic signed [28:0] total_im
);

  // A row holds 16 coefficients, taken in PASSES passes of LANES lanes. A lane
  // whose position lies past the row in every pass is not built.
  localparam int PASSES = (16 + LANES - 1) / LANES;
  localparam int BUILT_LANES = (LANES < 16) ? LANES : 16;

  logic        [191:0]       q_vector;
  logic        [767:0]       channel_span;
  logic        [767:0]       inverse_span;
  logic        [767:0]       sample_span;
  logic signed [25:0]        product_re [BUILT_LANES];
  logic signed [25:0]        product_im [BUILT_LANES];
  logic signed [25:0]        position_re [16];
  logic signed [25:0]        position_im [16];
  logic                      accumulate;
  logic signed [27:0]        even_carry_re;
  logic signed [27:0]        even_carry_im;
  logic signed [27:0]        odd_carry_re;
  logic signed [27:0]        odd_carry_im;
  logic signed [25:0]        level1_re [8];
  logic signed [25:0]        level1_im [8];
  logic signed [26:0]        level2_re [4];
  logic signed [26:0]        level2_im [4];

  // Pick the solve operand vector
  assign q_vector = use_hold ? q_hold : q_memory;

  // Pad the rows with zeros to all 32 positions that a lane can address
  assign channel_span = 768'(channel_row);
  assign inverse_span = 768'(inverse_row);
  assign sample_span = 768'(samples);

  // Multiply in the lanes, lane j on position pass * LANES + j
  for (genvar lane = 0; lane < BUILT_LANES; lane++) begin : g_lane
    logic [23:0] coefficient;
    logic [23:0] operand;
    logic [4:0]  position;

    assign position = 5'(pass * BUILT_LANES + lane);
    assign coefficient = matched_filter ? channel_span[24*position +: 24] : inverse_span[24*position +: 24];
    assign operand = matched_filter ? sample_span[24*position +: 24] : q_vector[24*position[2:0] +: 24];

    mud_lane u_lane (
      .clk        (clk),
      .conjugate  (matched_filter),
      .coefficient(coefficient),
      .operand    (operand),
      .product_re (product_re[lane]),
      .product_im (product_im[lane])
    );
  end

  // Sort the products by row position and carry the sums over the passes
  if (PASSES > 1) begin : g_passes
    logic [PASS_BITS-1:0] pass_delay [5];

    always_ff @(posedge clk) begin
      pass_delay[0] <= pass;
      for (int stage = 1; stage < 5; stage++) begin
        pass_delay[stage] <= pass_delay[stage-1];
      end
    end

    for (genvar index = 0; index < 16; index++) begin : g_position
      logic taken;

      assign taken = pass_delay[2] == PASS_BITS'(index / LANES);
      assign position_re[index] = taken ? product_re[index % LANES] : 26'sd0;
      assign position_im[index] = taken ? product_im[index % LANES] : 26'sd0;
    end

    assign accumulate = pass_delay[4] != '0;
  end else begin : g_single_pass
    assign position_re = product_re;
    assign position_im = product_im;
    assign accumulate = 1'b0;
  end

  assign even_carry_re = even_re & {28{accumulate}};
  assign even_carry_im = even_im & {28{accumulate}};
  assign odd_carry_re = odd_re & {28{accumulate}};
  assign odd_carry_im = odd_im & {28{accumulate}};

  // Join the products of neighbouring positions
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      level1_re[i] <= 26'(27'(position_re[2*i]) + 27'(position_re[2*i+1]));
      level1_im[i] <= 26'(27'(position_im[2*i]) + 27'(position_im[2*i+1]));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      level2_re[i] <= 27'(level1_re[2*i]) + 27'(level1_re[2*i+1]);
      level2_im[i] <= 27'(level1_im[2*i]) + 27'(level1_im[2*i+1]);
    end
  end

  // Close the two eight-position trees
  always_ff @(posedge clk) begin
    even_re <= even_carry_re + 28'(level2_re[0]) + 28'(level2_re[1]);
    even_im <= even_carry_im + 28'(level2_im[0]) + 28'(level2_im[1]);
    odd_re <= odd_carry_re + 28'(level2_re[2]) + 28'(level2_re[3]);
    odd_im <= odd_carry_im + 28'(level2_im[2]) + 28'(level2_im[3]);
  end

  // Join them for the matched filter
  always_ff @(posedge clk) begin
    total_re <= 29'(even_re) + 29'(odd_re);
    total_im <= 29'(even_im) + 29'(odd_im);
  end

endmodule
