// Channel writer

module mud_chn_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_header,
  input  logic [5:0]   beat_slot,
  input  logic [2:0]   beat_layer,
  input  logic [1:0]   beat_quarter,
  input  logic [127:0] beat_data,
  input  logic [16:0]  header_rho,
  input  logic [7:0]   header_gamma,
  output logic         bundle_valid,
  output logic [5:0]   bundle_slot,
  output logic [39:0]  bundle_shifts,
  output logic [16:0]  bundle_rho,
  output logic [7:0]   bundle_gamma,
  output logic         write_request,
  output logic [5:0]   write_slot,
  output logic [2:0]   write_layer,
  input  logic         write_grant,
  output logic [383:0] write_data,
  output logic         queue_push,
  output logic [5:0]   queue_slot
);

  logic                coefficient_beat;
  logic                row_end;
  logic        [16:0]  beat_magnitude;
  logic        [16:0]  row_magnitude;
  logic        [16:0]  gathered_magnitude;
  logic        [127:0] gathered [4];
  logic        [4:0]   magnitude_bits;
  logic signed [4:0]   row_shift;
  logic                raw_valid;
  logic        [5:0]   raw_slot;
  logic        [2:0]   raw_layer;
  logic signed [4:0]   raw_shift;
  logic        [16:0]  hold_rho;
  logic        [7:0]   hold_gamma;
  logic        [34:0]  collected_shifts;
  logic                collect_clk;
  logic                round_active;
  logic        [1:0]   round_quarter;
  logic        [127:0] round_source;
  logic        [95:0]  rounded_quarter;
  logic        [383:0] fifo_row [3];
  logic        [5:0]   fifo_slot [3];
  logic        [2:0]   fifo_layer [3];
  logic        [1:0]   fifo_head;
  logic        [1:0]   fifo_tail;
  logic        [1:0]   fifo_count;
  logic                fifo_push;
  logic        [383:0] head_row;
  logic        [5:0]   head_slot;
  logic        [2:0]   head_layer;
  logic                write_clk;

  assign coefficient_beat = beat_valid && !beat_header;
  assign row_end = coefficient_beat && (beat_quarter == 2'd3);

  // Take the magnitude bits of the beat
  always_comb begin
    beat_magnitude = '0;
    for (int i = 0; i < 8; i++) begin
      logic signed [16:0] part;
      part = 17'($signed(beat_data[16*i +: 16]));
      beat_magnitude = beat_magnitude | (part[16] ? -part : part);
    end
  end

  assign row_magnitude = gathered_magnitude | beat_magnitude;

  // Find the layer shift from the bit length of the row maximum
  always_comb begin
    magnitude_bits = '0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (row_magnitude[bit_index]) begin
        magnitude_bits = 5'(bit_index + 1);
      end
    end
  end

  assign row_shift = (magnitude_bits <= 5'd1) ? -5'sd10 : $signed(magnitude_bits - 5'd11);

  always_ff @(posedge clk) begin
    if (coefficient_beat) begin
      gathered_magnitude <= (beat_quarter == 2'd0) ? beat_magnitude : row_magnitude;
    end
  end

  // Gather the four quarters of a row
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_gather
    logic gated_clk;
    logic [127:0] stored;

    mud_clock_gate u_gate (
      .clk    (clk),
      .en     (coefficient_beat && (beat_quarter == 2'(quarter))),
      .test_en(scan_en),
      .gclk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= beat_data;
    end

    assign gathered[quarter] = stored;
  end

  // Keep the shift and address of the complete row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      raw_slot <= beat_slot;
      raw_layer <= beat_layer;
      raw_shift <= row_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_header) begin
      hold_rho <= header_rho;
      hold_gamma <= header_gamma;
    end
  end

  // Collect the layer shifts
  mud_clock_gate u_collect_gate (
    .clk    (clk),
    .en     (raw_valid),
    .test_en(scan_en),
    .gclk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collected_shifts <= {raw_shift, collected_shifts[34:5]};
  end

  // Write the slot parameters after the last layer of the bundle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
    end else begin
      bundle_valid <= raw_valid && (raw_layer == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    bundle_slot <= raw_slot;
    bundle_shifts <= {raw_shift, collected_shifts};
    bundle_rho <= hold_rho;
    bundle_gamma <= hold_gamma;
  end

  // Round the row one quarter a cycle. Quarter q of a row is read in the
  // cycle that quarter q of the next row can arrive at the earliest, before
  // its register is overwritten.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_active <= 1'b0;
      round_quarter <= '0;
    end else if (row_end) begin
      round_active <= 1'b1;
      round_quarter <= '0;
    end else if (round_active) begin
      round_active <= round_quarter != 2'd3;
      round_quarter <= round_quarter + 2'd1;
    end
  end

  assign round_source = gathered[round_quarter];

  // Round each coefficient to twelve bits; a left shift is exact by the choice of s_u
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      logic signed [15:0] value;
      logic signed [16:0] tie;
      logic signed [16:0] shifted;
      logic        [11:0] result;

      value = round_source[16*part +: 16];
      tie = 17'(value[15]);
      case (raw_shift)
        5'sd1: shifted = (17'(value) + 17'sd1 - tie) >>> 1;
        5'sd2: shifted = (17'(value) + 17'sd2 - tie) >>> 2;
        5'sd3: shifted = (17'(value) + 17'sd4 - tie) >>> 3;
        5'sd4: shifted = (17'(value) + 17'sd8 - tie) >>> 4;
        default: shifted = (17'(value) + 17'sd16 - tie) >>> 5;
      endcase
      if (raw_shift[4]) begin
        result = 12'(value <<< 4'(-raw_shift));
      end else if (raw_shift == 5'sd0) begin
        result = value[11:0];
      end else if (shifted > 17'sd2047) begin
        result = 12'h7FF;
      end else begin
        result = shifted[11:0];
      end
      rounded_quarter[12*part +: 12] = result;
    end
  end

  // Assemble rounded rows in the tail entry of a three-row queue
  assign fifo_push = round_active && (round_quarter == 2'd3);

  for (genvar entry = 0; entry < 3; entry++) begin : g_fifo
    logic [383:0] stored_row;
    logic [5:0]   stored_slot;
    logic [2:0]   stored_layer;
    logic         address_clk;

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic gated_clk;
      logic [95:0] stored_quarter;

      mud_clock_gate u_gate (
        .clk    (clk),
        .en     (round_active && (round_quarter == 2'(quarter)) && (fifo_tail == 2'(entry))),
        .test_en(scan_en),
        .gclk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_quarter <= rounded_quarter;
      end

      assign stored_row[96*quarter +: 96] = stored_quarter;
    end

    mud_clock_gate u_address_gate (
      .clk    (clk),
      .en     (fifo_push && (fifo_tail == 2'(entry))),
      .test_en(scan_en),
      .gclk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      stored_slot <= raw_slot;
      stored_layer <= raw_layer;
    end

    assign fifo_row[entry] = stored_row;
    assign fifo_slot[entry] = stored_slot;
    assign fifo_layer[entry] = stored_layer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
      end
      if (write_grant) begin
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(write_grant);
    end
  end

`ifndef SYNTHESIS
  // Start checking at the first reset, because a random power-up state
  // breaks the invariant until the reset has reached this level.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      checks_on <= 1'b1;
  end

  // The frame leaves at most eight cycles without a write slot, so the row in
  // assembly always finds its entry free
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(round_active && (round_quarter == 2'd0) && (fifo_count == 2'd3)));

  // The pointers wrap at entry 2, so the default branch of the head select is never used
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (fifo_head != 2'd3) && (fifo_tail != 2'd3));
`endif

  // Select the head entry
  // Code 3 of the head pointer is never reached from reset but can be shifted
  // in by scan, so it reads entry 0 rather than past the end of the queue.
  always_comb begin
    case (fifo_head)
      2'd1: begin
        head_row = fifo_row[1];
        head_slot = fifo_slot[1];
        head_layer = fifo_layer[1];
      end
      2'd2: begin
        head_row = fifo_row[2];
        head_slot = fifo_slot[2];
        head_layer = fifo_layer[2];
      end
      default: begin
        head_row = fifo_row[0];
        head_slot = fifo_slot[0];
        head_layer = fifo_layer[0];
      end
    endcase
  end

  assign write_request = fifo_count != 2'd0;
  assign write_slot = head_slot;
  assign write_layer = head_layer;

  // Load the memory write data
  mud_clock_gate u_write_gate (
    .clk    (clk),
    .en     (write_grant),
    .test_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= head_row;
  end

  // Queue the slot for inversion once its last layer is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= write_grant && (write_layer == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      queue_slot <= write_slot;
    end
  end

endmodule
