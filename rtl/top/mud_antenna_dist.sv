// Antenna and channel distribution
module mud_antenna_dist (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_reset_n,
  input  logic                  scan_en,

  input  logic                  hold_samples,
  input  logic                  hold_channel,
  input  logic                  hold_slot_start,
  input  logic [11:0]           slot_subcarriers,
  input  logic [16:0]           rho,
  input  logic [7:0]            gamma,

  input  logic [191:0]          s_axis_smp_tdata,
  input  logic                  s_axis_smp_tvalid,
  output logic                  s_axis_smp_tready,
  input  logic                  s_axis_smp_tlast,

  input  logic [127:0]          s_axis_chn_tdata,
  input  logic                  s_axis_chn_tvalid,
  output logic                  s_axis_chn_tready,
  input  logic                  s_axis_chn_tlast,

  output logic [3:0]            smp_valid,
  output logic                  smp_half,
  output logic [191:0]          smp_data,

  output logic [3:0]            chn_valid,
  output logic                  chn_header,
  output logic [5:0]            chn_slot,
  output logic [2:0]            chn_layer,
  output logic [1:0]            chn_quarter,
  output logic [127:0]          chn_data,
  output logic [16:0]           cfg_rho,
  output logic [7:0]            cfg_gamma,

  input  logic                  issue,
  output logic                  samples_available,

  input  logic                  slot_available,
  input  logic [5:0]            free_slot,
  output logic                  header_valid,
  output logic [5:0]            header_slot,
  output logic [31:0]           header_noise,
  output logic [16:0]           header_rho,
  output logic                  channel_idle,

  output logic                  smp_last_err,
  output logic                  chn_last_err,
  output logic                  chn_index_err
);

  localparam int SAMPLE_DEPTH = 4;
  localparam int FRAME_CYCLES = 20;

  // Sample stream

  logic         smp_ready;
  logic         smp_accept;
  logic         smp_in_valid;
  logic [192:0] smp_in_beat;
  logic         smp_fifo_empty;
  logic [192:0] smp_fifo_head;
  logic [2:0]   smp_fifo_count;
  logic         smp_pop;
  logic [2:0]   smp_position;
  logic [1:0]   entries_used;
  logic [4:0]   release_countdown;
  logic         entry_release;
  logic [1:0]   complete_delay;
  logic [1:0]   complete_count;
  logic [3:0]   smp_occupied;

  assign s_axis_smp_tready = smp_ready & port_reset_n;
  assign smp_accept = s_axis_smp_tvalid & s_axis_smp_tready;
  assign smp_occupied = {1'b0, smp_fifo_count} + {3'b000, smp_in_valid};

  // Grant ready one cycle ahead with room for the beat that may arrive meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else if (smp_accept) begin
      smp_ready <= !hold_samples && (smp_occupied <= 4'(SAMPLE_DEPTH - 2));
    end else begin
      smp_ready <= !hold_samples && (smp_occupied <= 4'(SAMPLE_DEPTH - 1));
    end
  end

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_in_valid <= 1'b0;
    end else begin
      smp_in_valid <= smp_accept;
    end
  end

  always_ff @(posedge clk) begin
    smp_in_beat <= {s_axis_smp_tlast, s_axis_smp_tdata};
  end

  mud_beat_fifo #(
    .WIDTH (193),
    .DEPTH (SAMPLE_DEPTH)
  ) u_smp_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (smp_in_valid),
    .push_data (smp_in_beat),
    .pop       (smp_pop),
    .empty     (smp_fifo_empty),
    .head      (smp_fifo_head),
    .count     (smp_fifo_count)
  );

  // Start a subcarrier only while a cluster buffer entry is free.
  assign smp_pop = !smp_fifo_empty && ((smp_position != 3'd0) || (entries_used != 2'd2));

  // send beats 2c and 2c+1 to cluster c
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 4'b0000;
      smp_half <= 1'b0;
      smp_position <= 3'd0;
      smp_last_err <= 1'b0;
    end else begin
      smp_valid <= 4'b0000;
      smp_last_err <= 1'b0;
      if (smp_pop) begin
        smp_valid[smp_position[2:1]] <= 1'b1;
        smp_half <= smp_position[0];
        smp_position <= smp_position + 1'b1;
        smp_last_err <= smp_fifo_head[192] != (smp_position == 3'd7);
      end
    end
  end

  logic smp_data_clk;

  mud_clock_gate u_smp_data_gate (
    .clk     (clk),
    .en      (smp_pop || !rst_n),
    .test_en (scan_en),
    .gclk    (smp_data_clk)
  );

  always_ff @(posedge smp_data_clk) begin
    smp_data <= smp_fifo_head[191:0];
  end

  // Free a buffer entry at the end of the frame that issued it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_countdown <= 5'd0;
    end else if (issue) begin
      release_countdown <= 5'(FRAME_CYCLES);
    end else if (release_countdown != 5'd0) begin
      release_countdown <= release_countdown - 1'b1;
    end
  end

  assign entry_release = (release_countdown == 5'd1);

  // count buffer entries in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_used <= 2'd0;
    end else begin
      if (smp_pop && (smp_position == 3'd0) && !entry_release) begin
        entries_used <= entries_used + 1'b1;
      end else if (entry_release && !(smp_pop && (smp_position == 3'd0))) begin
        entries_used <= entries_used - 1'b1;
      end
    end
  end

  // Count a subcarrier as held two cycles after its last beat, so that the
  // cluster has written it before the issue reaches the cluster.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_delay <= 2'b00;
      complete_count <= 2'd0;
    end else begin
      complete_delay <= {complete_delay[0], smp_pop && (smp_position == 3'd7)};
      if (complete_delay[1] && !issue) begin
        complete_count <= complete_count + 1'b1;
      end else if (issue && !complete_delay[1]) begin
        complete_count <= complete_count - 1'b1;
      end
    end
  end

  assign samples_available = (complete_count != 2'd0);

  // Channel stream

  logic         chn_ready;
  logic         chn_accept;
  logic [7:0]   chn_port_position;
  logic [7:0]   chn_port_next;
  logic [11:0]  chn_port_base;
  logic         chn_header_refused;
  logic         chn_in_valid;
  logic [7:0]   chn_in_position;
  logic         chn_in_last;
  logic [127:0] chn_in_data;
  logic         chn_in_header;
  logic [6:0]   coefficient;
  logic [5:0]   bundle_slot;
  logic [5:0]   expected_bundle;
  logic [11:0]  expected_base;
  logic         last_bundle;

  assign s_axis_chn_tready = chn_ready & port_reset_n;
  assign chn_accept = s_axis_chn_tvalid & s_axis_chn_tready;
  assign chn_port_next = (chn_port_position == 8'd128) ? 8'd0 : chn_port_position + 1'b1;

  // count beats at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_port_position <= 8'd0;
    end else if (chn_accept) begin
      chn_port_position <= chn_port_next;
    end
  end

  // track the first header of each slot at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_port_base <= 12'd0;
    end else if (chn_accept && (chn_port_position == 8'd0)) begin
      if (({1'b0, chn_port_base} + 13'd48) >= {1'b0, slot_subcarriers}) begin
        chn_port_base <= 12'd0;
      end else begin
        chn_port_base <= chn_port_base + 12'd48;
      end
    end
  end

  // Refuse a header while no physical slot is free, and the first header of
  // a slot while MBIST is pending.
  assign chn_header_refused = !slot_available || (hold_slot_start && (chn_port_base == 12'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_ready <= 1'b0;
    end else if (chn_accept) begin
      chn_ready <= !hold_channel && ((chn_port_next != 8'd0) || !chn_header_refused);
    end else begin
      chn_ready <= !hold_channel && ((chn_port_position != 8'd0) || !chn_header_refused);
    end
  end

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_in_valid <= 1'b0;
    end else begin
      chn_in_valid <= chn_accept;
    end
  end

  always_ff @(posedge clk) begin
    chn_in_position <= chn_port_position;
    chn_in_last <= s_axis_chn_tlast;
    chn_in_data <= s_axis_chn_tdata;
  end

  assign chn_in_header = (chn_in_position == 8'd0);
  assign coefficient = 7'(chn_in_position - 8'd1);
  assign last_bundle = ({1'b0, expected_base} + 13'd48) >= {1'b0, slot_subcarriers};

  // route coefficient beat k to cluster (k mod 16)/4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_valid <= 4'b0000;
      chn_header <= 1'b0;
      header_valid <= 1'b0;
      chn_last_err <= 1'b0;
      chn_index_err <= 1'b0;
    end else begin
      chn_valid <= 4'b0000;
      chn_header <= 1'b0;
      header_valid <= 1'b0;
      chn_last_err <= 1'b0;
      chn_index_err <= 1'b0;
      if (chn_in_valid) begin
        chn_last_err <= chn_in_last != (chn_in_position == 8'd128);
        if (chn_in_header) begin
          chn_valid <= 4'b1111;
          chn_header <= 1'b1;
          header_valid <= 1'b1;
          chn_index_err <= chn_in_data[37:32] != expected_bundle;
        end else begin
          chn_valid[coefficient[3:2]] <= 1'b1;
        end
      end
    end
  end

  // Label the beat
  logic beat_clk;
  logic header_clk;

  mud_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (chn_in_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    chn_data <= chn_in_data;
    chn_layer <= coefficient[6:4];
    chn_quarter <= coefficient[1:0];
    chn_slot <= chn_in_header ? free_slot : bundle_slot;
  end

  // Take the header's fields and advance the expected bundle
  mud_clock_gate u_header_gate (
    .clk     (clk),
    .en      ((chn_in_valid && chn_in_header) || !rst_n),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    bundle_slot <= free_slot;
    cfg_rho <= rho;
    cfg_gamma <= gamma;
    header_slot <= free_slot;
    header_noise <= chn_in_data[31:0];
    header_rho <= rho;
  end

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      expected_bundle <= 6'd0;
      expected_base <= 12'd0;
    end else if (last_bundle) begin
      expected_bundle <= 6'd0;
      expected_base <= 12'd0;
    end else begin
      expected_bundle <= expected_bundle + 1'b1;
      expected_base <= expected_base + 12'd48;
    end
  end

  // Count a slot whose first bundles have arrived and whose later ones have
  // not as busy, because one-symbol slots free each bundle's physical slot
  // as soon as its own output has left.
  assign channel_idle = (chn_port_position == 8'd0) && (chn_port_base == 12'd0) && !chn_in_valid && !header_valid;

endmodule
