// Slot parameter array

module mud_slot_params (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bundle_valid,
  input  logic [5:0]  bundle_slot,
  input  logic [39:0] bundle_shifts,
  input  logic [16:0] bundle_rho,
  input  logic [7:0]  bundle_gamma,
  input  logic        exponent_valid,
  input  logic [5:0]  exponent_slot,
  input  logic [5:0]  exponent_value,
  input  logic [5:0]  exponent_filter_shift,
  input  logic [5:0]  read_slot,
  output logic [39:0] read_shifts,
  output logic [5:0]  read_filter_shift,
  output logic [5:0]  read_exponent,
  output logic [16:0] read_rho,
  output logic [7:0]  read_gamma
);

  logic [64:0] bundle_entry [64];
  logic [11:0] exponent_entry [64];
  logic [64:0] bundle_read;
  logic [11:0] exponent_read;

  // Store each slot behind two clock gates, one per writer
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic bundle_clk;
    logic exponent_clk;
    logic [64:0] stored_bundle;
    logic [11:0] stored_exponent;

    mud_clock_gate u_bundle_gate (
      .clk    (clk),
      .en     (bundle_valid && (bundle_slot == 6'(slot))),
      .test_en(scan_en),
      .gclk   (bundle_clk)
    );

    always_ff @(posedge bundle_clk) begin
      stored_bundle <= {bundle_gamma, bundle_rho, bundle_shifts};
    end

    mud_clock_gate u_exponent_gate (
      .clk    (clk),
      .en     (exponent_valid && (exponent_slot == 6'(slot))),
      .test_en(scan_en),
      .gclk   (exponent_clk)
    );

    always_ff @(posedge exponent_clk) begin
      stored_exponent <= {exponent_filter_shift, exponent_value};
    end

    assign bundle_entry[slot] = stored_bundle;
    assign exponent_entry[slot] = stored_exponent;
  end

  // Read one slot
  assign bundle_read = bundle_entry[read_slot];
  assign exponent_read = exponent_entry[read_slot];
  assign read_shifts = bundle_read[39:0];
  assign read_rho = bundle_read[56:40];
  assign read_gamma = bundle_read[64:57];
  assign read_exponent = exponent_read[5:0];
  assign read_filter_shift = exponent_read[11:6];

endmodule
