// Subcarrier issue and frame control
module mud_issue_ctrl #(
  parameter int REGIONS = 10
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [11:0]     slot_subcarriers,
  input  logic [3:0]      slot_symbols,
  input  logic            hold_issue,

  input  logic            header_valid,
  input  logic [5:0]      header_slot,
  input  logic [3:0]      inverse_done,
  input  logic [3:0][5:0] inverse_done_slot,
  input  logic            gain_done,
  input  logic [5:0]      gain_done_slot,
  input  logic            samples_available,
  input  logic            region_release,
  input  logic            vector_done,

  output logic            seq_frame,
  output logic            seq_issue,
  output logic [5:0]      seq_tag,
  output logic [5:0]      seq_slot,

  output logic            region_valid,
  output logic [3:0]      region_symbol,
  output logic [5:0]      region_bundle,
  output logic [5:0]      region_slot,
  output logic            region_half,
  output logic            region_symbol_last,
  output logic            region_slot_last,

  output logic            idle
);

  // A cluster of fewer than 16 lanes takes every frame step in two passes.
`ifdef MUD_LANES
  localparam int FRAME_CYCLES = 20 * ((16 + `MUD_LANES - 1) / `MUD_LANES);
`else
  localparam int FRAME_CYCLES = 20;
`endif
  localparam int FRAME_BITS = $clog2(FRAME_CYCLES);
  localparam int LOOKUP_CYCLES = 3;

  // Bundle to slot mapping

  logic [5:0]  slot_ring [64];
  logic [6:0]  ring_written;
  logic [6:0]  ring_base;
  logic [6:0]  ring_loaded;
  logic [5:0]  ring_index;

  // Record each header's slot in arrival order. One gate serves the whole
  // ring, since its entries are narrow.
  logic ring_clk;

  mud_clock_gate u_ring_gate (
    .clk     (clk),
    .en      (header_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    slot_ring[ring_written[5:0]] <= header_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_written <= 7'd0;
    end else if (header_valid) begin
      ring_written <= ring_written + 1'b1;
    end
  end

  // Slot readiness

  logic [3:0][63:0] inverse_ready;
  logic [63:0]      gain_ready;
  logic             ready_clk;

  mud_clock_gate u_ready_gate (
    .clk     (clk),
    .en      (header_valid || (inverse_done != 4'd0) || gain_done || !rst_n),
    .test_en (scan_en),
    .gclk    (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!rst_n) begin
      inverse_ready <= '0;
      gain_ready <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (inverse_done[c]) begin
          inverse_ready[c][inverse_done_slot[c]] <= 1'b1;
        end
        if (header_valid) begin
          inverse_ready[c][header_slot] <= 1'b0;
        end
      end
      if (gain_done) begin
        gain_ready[gain_done_slot] <= 1'b1;
      end
      if (header_valid) begin
        gain_ready[header_slot] <= 1'b0;
      end
    end
  end

  // Next subcarrier

  logic [3:0]  symbol;
  logic [11:0] subcarrier;
  logic [5:0]  bundle;
  logic [11:0] bundle_base;
  logic [5:0]  offset;
  logic        subcarrier_last;
  logic        bundle_last;
  logic        bundle_half;
  logic        symbol_last;

  assign subcarrier_last = (subcarrier == slot_subcarriers - 12'd1);
  assign bundle_last = ({1'b0, bundle_base} + 13'd48) >= {1'b0, slot_subcarriers};
  assign bundle_half = ({1'b0, bundle_base} + 13'd24) == {1'b0, slot_subcarriers};
  assign symbol_last = (symbol == slot_symbols - 4'd1);

  // Look up the bundle's slot and readiness in two register stages.
  logic       lookup_mapped;
  logic [5:0] lookup_slot;
  logic       candidate_ready;
  logic [5:0] candidate_slot;
  logic [1:0] settle;

  assign ring_loaded = ring_written - ring_base;
  assign ring_index = ring_base[5:0] + bundle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_mapped <= 1'b0;
      candidate_ready <= 1'b0;
    end else begin
      lookup_mapped <= ring_loaded > {1'b0, bundle};
      candidate_ready <= lookup_mapped && gain_ready[lookup_slot] && inverse_ready[0][lookup_slot]
                         && inverse_ready[1][lookup_slot] && inverse_ready[2][lookup_slot]
                         && inverse_ready[3][lookup_slot];
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= slot_ring[ring_index];
    candidate_slot <= lookup_slot;
  end

  // Frames

  logic       running;
  logic [FRAME_BITS-1:0] frame_cycle;
  logic       frame_end;
  logic       decide;
  logic       can_issue;
  logic       start_issue;
  logic       start_empty;
  logic [3:0] regions_used;
  logic [6:0] in_flight;
  logic [6:0] in_flight_after;
  logic [5:0] tag;

  assign frame_end = running && (frame_cycle == FRAME_BITS'(FRAME_CYCLES - 1));
  assign decide = frame_end || !running;
  assign in_flight_after = in_flight - {6'd0, vector_done};

  // Issue when the samples, the bundle and an output region are all ready.
  assign can_issue = (settle == 2'd0) && candidate_ready && samples_available && !hold_issue
                     && ((offset != 6'd0) || (regions_used != 4'(REGIONS)));
  assign start_issue = decide && can_issue;
  assign start_empty = frame_end && !can_issue && (in_flight_after != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_cycle <= '0;
      seq_frame <= 1'b0;
      seq_issue <= 1'b0;
    end else begin
      seq_frame <= start_issue || start_empty;
      seq_issue <= start_issue;
      if (start_issue || start_empty) begin
        running <= 1'b1;
        frame_cycle <= '0;
      end else if (frame_end) begin
        running <= 1'b0;
        frame_cycle <= '0;
      end else if (running) begin
        frame_cycle <= frame_cycle + 1'b1;
      end
    end
  end

  // count subcarriers inside the clusters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 7'd0;
    end else if (start_issue) begin
      in_flight <= in_flight_after + 1'b1;
    end else begin
      in_flight <= in_flight_after;
    end
  end

  assign idle = !running && (in_flight == 7'd0);

  // Wait for the lookup of the next position after an issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (start_issue) begin
      settle <= 2'(LOOKUP_CYCLES - 1);
    end else if (settle != 2'd0) begin
      settle <= settle - 1'b1;
    end
  end

  // Label the issue and advance the subcarrier position
  logic position_clk;

  mud_clock_gate u_position_gate (
    .clk     (clk),
    .en      (start_issue || !rst_n),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      seq_tag <= 6'd0;
      seq_slot <= 6'd0;
      tag <= 6'd0;
    end else begin
      seq_tag <= tag;
      seq_slot <= candidate_slot;
      tag <= tag + 1'b1;
    end
  end

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      symbol <= 4'd0;
      subcarrier <= 12'd0;
      bundle <= 6'd0;
      bundle_base <= 12'd0;
      offset <= 6'd0;
      ring_base <= 7'd0;
    end else if (subcarrier_last) begin
      subcarrier <= 12'd0;
      bundle <= 6'd0;
      bundle_base <= 12'd0;
      offset <= 6'd0;
      if (symbol_last) begin
        symbol <= 4'd0;
        ring_base <= ring_base + {1'b0, bundle} + 1'b1;
      end else begin
        symbol <= symbol + 1'b1;
      end
    end else begin
      subcarrier <= subcarrier + 1'b1;
      if (offset == 6'd47) begin
        offset <= 6'd0;
        bundle <= bundle + 1'b1;
        bundle_base <= bundle_base + 12'd48;
      end else begin
        offset <= offset + 1'b1;
      end
    end
  end

  // Reserve an output region at the first subcarrier of each bundle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_valid <= 1'b0;
      regions_used <= 4'd0;
    end else begin
      region_valid <= start_issue && (offset == 6'd0);
      if (start_issue && (offset == 6'd0) && !region_release) begin
        regions_used <= regions_used + 1'b1;
      end else if (region_release && !(start_issue && (offset == 6'd0))) begin
        regions_used <= regions_used - 1'b1;
      end
    end
  end

  logic region_clk;

  mud_clock_gate u_region_gate (
    .clk     (clk),
    .en      ((start_issue && (offset == 6'd0)) || !rst_n),
    .test_en (scan_en),
    .gclk    (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region_symbol <= symbol;
    region_bundle <= bundle;
    region_slot <= candidate_slot;
    region_half <= bundle_half;
    region_symbol_last <= bundle_last;
    region_slot_last <= symbol_last;
  end

endmodule
