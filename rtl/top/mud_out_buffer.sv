// Output reorder buffer
module mud_out_buffer #(
  parameter int REGIONS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_reset_n,
  input  logic                 scan_en,

  input  logic                 region_valid,
  input  logic [3:0]           region_symbol,
  input  logic [5:0]           region_bundle,
  input  logic [5:0]           region_slot,
  input  logic                 region_half,
  input  logic                 region_symbol_last,
  input  logic                 region_slot_last,

  input  logic                 vector_valid,
  input  logic [1:0]           vector_pair,
  input  logic [47:0]          vector_data,

  output logic                 gain_read,
  output logic [5:0]           gain_read_slot,
  input  logic                 gain_read_grant,
  input  logic                 gain_row_valid,
  input  logic [127:0]         gain_row,

  output logic [255:0]         m_axis_sym_tdata,
  output logic                 m_axis_sym_tvalid,
  input  logic                 m_axis_sym_tready,
  output logic                 m_axis_sym_tlast,

  output logic                 region_release,
  output logic                 slot_release,
  output logic [5:0]           slot_release_slot,
  output logic                 slot_sent,
  output logic                 empty,

  input  logic                 bist_en,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic [63:0]          bist_wdata,
  output logic [5:0][63:0]     memory_rdata
);

  localparam int REGION_ROWS = 48;
  localparam int BUFFER_ROWS = REGIONS * REGION_ROWS;
  localparam int INDEX = $clog2(REGIONS);

  // Region descriptors

  logic [3:0]  descriptor_symbol [REGIONS];
  logic [5:0]  descriptor_bundle [REGIONS];
  logic [5:0]  descriptor_slot [REGIONS];
  logic        descriptor_half [REGIONS];
  logic        descriptor_symbol_last [REGIONS];
  logic        descriptor_slot_last [REGIONS];
  logic [REGIONS-1:0] complete;
  logic [INDEX-1:0]   push_region;
  logic [INDEX:0]     regions_held;

  for (genvar r = 0; r < REGIONS; r++) begin : g_descriptor
    logic       descriptor_clk;
    logic [3:0] stored_symbol;
    logic [5:0] stored_bundle;
    logic [5:0] stored_slot;
    logic       stored_half;
    logic       stored_symbol_last;
    logic       stored_slot_last;

    mud_clock_gate u_gate (
      .clk     (clk),
      .en      ((region_valid && (push_region == INDEX'(r))) || !rst_n),
      .test_en (scan_en),
      .gclk    (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      stored_symbol <= region_symbol;
      stored_bundle <= region_bundle;
      stored_slot <= region_slot;
      stored_half <= region_half;
      stored_symbol_last <= region_symbol_last;
      stored_slot_last <= region_slot_last;
    end

    assign descriptor_symbol[r] = stored_symbol;
    assign descriptor_bundle[r] = stored_bundle;
    assign descriptor_slot[r] = stored_slot;
    assign descriptor_half[r] = stored_half;
    assign descriptor_symbol_last[r] = stored_symbol_last;
    assign descriptor_slot_last[r] = stored_slot_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_region <= '0;
      regions_held <= '0;
    end else begin
      if (region_valid) begin
        push_region <= (push_region == INDEX'(REGIONS - 1)) ? '0 : push_region + 1'b1;
      end
      if (region_valid && !region_release) begin
        regions_held <= regions_held + 1'b1;
      end else if (region_release && !region_valid) begin
        regions_held <= regions_held - 1'b1;
      end
    end
  end

  assign empty = (regions_held == '0);

  // Write side: collect the four pairs of a vector into one row

  logic [3:0][47:0]   row_buffer;
  logic               read_finish;
  logic               beat_complete;
  logic [INDEX-1:0]   send_region;
  logic               write_request;
  logic [INDEX-1:0]   fill_region;
  logic [8:0]         fill_base;
  logic [5:0]         fill_offset;
  logic [8:0]         write_row;
  logic               fill_end;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic        pair_clk;
    logic [47:0] stored;

    mud_clock_gate u_gate (
      .clk     (clk),
      .en      ((vector_valid && (vector_pair == 2'(p))) || !rst_n),
      .test_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      stored <= vector_data;
    end

    assign row_buffer[p] = stored;
  end

  // Select the region being filled and the region being sent with a compare
  // per entry, because a 4-bit index would also address the six entries that
  // do not exist.
  logic       fill_half;
  logic [3:0] send_symbol;
  logic [5:0] send_bundle;
  logic [5:0] send_slot;
  logic       send_half;
  logic       send_symbol_last;
  logic       send_slot_last;
  logic       send_complete;

  always_comb begin
    fill_half = 1'b0;
    send_symbol = '0;
    send_bundle = '0;
    send_slot = '0;
    send_half = 1'b0;
    send_symbol_last = 1'b0;
    send_slot_last = 1'b0;
    send_complete = 1'b0;
    for (int r = 0; r < REGIONS; r++) begin
      if (fill_region == INDEX'(r)) begin
        fill_half = descriptor_half[r];
      end
      if (send_region == INDEX'(r)) begin
        send_symbol = descriptor_symbol[r];
        send_bundle = descriptor_bundle[r];
        send_slot = descriptor_slot[r];
        send_half = descriptor_half[r];
        send_symbol_last = descriptor_symbol_last[r];
        send_slot_last = descriptor_slot_last[r];
        send_complete = complete[r];
      end
    end
  end

  assign write_row = fill_base + {3'd0, fill_offset};
  assign fill_end = fill_offset == (fill_half ? 6'd23 : 6'd47);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      fill_region <= '0;
      fill_base <= 9'd0;
      fill_offset <= 6'd0;
      complete <= '0;
    end else begin
      write_request <= vector_valid && (vector_pair == 2'd3);
      if (write_request) begin
        if (fill_end) begin
          fill_offset <= 6'd0;
          fill_region <= (fill_region == INDEX'(REGIONS - 1)) ? '0 : fill_region + 1'b1;
          fill_base <= (fill_base == 9'(BUFFER_ROWS - REGION_ROWS)) ? 9'd0 : fill_base + 9'(REGION_ROWS);
        end else begin
          fill_offset <= fill_offset + 1'b1;
        end
      end
      for (int r = 0; r < REGIONS; r++) begin
        if (read_finish && (send_region == INDEX'(r))) begin
          complete[r] <= 1'b0;
        end else if (write_request && fill_end && (fill_region == INDEX'(r))) begin
          complete[r] <= 1'b1;
        end
      end
    end
  end

  // Read side: eight rows give one beat of one layer

  typedef enum logic [2:0] {
    WAIT_REGION,
    GAIN_REQUEST,
    GAIN_WAIT,
    READ_ROWS,
    WAIT_ROWS,
    HAND_OVER
  } read_state_t;

  read_state_t      read_state;
  logic [8:0]       send_base;
  logic [8:0]       group_base;
  logic [2:0]       layer;
  logic [2:0]       group;
  logic [2:0]       row_index;
  logic [8:0]       read_row;
  logic             read_issue;
  logic             read_blocked;
  logic             last_group;
  logic [7:0][15:0] gains;
  logic [1:0]       read_valid;
  logic [2:0]       read_index_1;
  logic [2:0]       read_index_2;
  logic             read_half_1;
  logic [191:0]     read_data;
  logic [7:0][23:0] beat_symbols;
  logic             output_free;
  logic             output_load;
  logic             sym_valid;
  logic             sym_valid_last;
  logic             sym_accepted;

  assign read_row = group_base + {6'd0, row_index};
  assign read_blocked = write_request && (write_row[8] == read_row[8]);
  assign read_issue = (read_state == READ_ROWS) && !read_blocked;
  assign last_group = group == (send_half ? 3'd2 : 3'd5);
  assign output_free = !sym_valid;
  assign output_load = (read_state == HAND_OVER) && output_free;

  // Drop tvalid as soon as the synchronized reset arrives, ahead of the distribution stages.
  assign m_axis_sym_tvalid = sym_valid && port_reset_n;
  assign read_finish = output_load && last_group && (layer == 3'd7);
  assign gain_read = (read_state == GAIN_REQUEST);
  assign gain_read_slot = send_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= WAIT_REGION;
      send_region <= '0;
      send_base <= 9'd0;
      group_base <= 9'd0;
      layer <= 3'd0;
      group <= 3'd0;
      row_index <= 3'd0;
    end else begin
      case (read_state)
        WAIT_REGION: begin
          if (send_complete) begin
            read_state <= GAIN_REQUEST;
          end
        end
        GAIN_REQUEST: begin
          if (gain_read_grant) begin
            read_state <= GAIN_WAIT;
          end
        end
        GAIN_WAIT: begin
          if (gain_row_valid) begin
            layer <= 3'd0;
            group <= 3'd0;
            group_base <= send_base;
            row_index <= 3'd0;
            read_state <= READ_ROWS;
          end
        end
        READ_ROWS: begin
          if (read_issue) begin
            row_index <= row_index + 1'b1;
            if (row_index == 3'd7) begin
              read_state <= WAIT_ROWS;
            end
          end
        end
        WAIT_ROWS: begin
          if (beat_complete) begin
            read_state <= HAND_OVER;
          end
        end
        HAND_OVER: begin
          if (output_free) begin
            if (!last_group) begin
              group <= group + 1'b1;
              group_base <= group_base + 9'd8;
              read_state <= READ_ROWS;
            end else if (layer != 3'd7) begin
              group <= 3'd0;
              group_base <= send_base;
              layer <= layer + 1'b1;
              read_state <= READ_ROWS;
            end else begin
              send_region <= (send_region == INDEX'(REGIONS - 1)) ? '0 : send_region + 1'b1;
              send_base <= (send_base == 9'(BUFFER_ROWS - REGION_ROWS)) ? 9'd0 : send_base + 9'(REGION_ROWS);
              read_state <= WAIT_REGION;
            end
          end
        end
        default: begin
          read_state <= WAIT_REGION;
        end
      endcase
    end
  end

  // keep the bundle's gains
  logic gains_clk;

  mud_clock_gate u_gains_gate (
    .clk     (clk),
    .en      (((read_state == GAIN_WAIT) && gain_row_valid) || !rst_n),
    .test_en (scan_en),
    .gclk    (gains_clk)
  );

  always_ff @(posedge gains_clk) begin
    gains <= gain_row;
  end

  // Buffer memories, two halves of three

  logic [1:0]       memory_ce;
  logic [1:0]       memory_we;
  logic [1:0][7:0]  memory_addr;
  logic [191:0]     row_bits;

  assign row_bits = row_buffer;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      memory_ce[h] = 1'b0;
      memory_we[h] = 1'b0;
      memory_addr[h] = read_row[7:0];
      if (write_request && (write_row[8] == h[0])) begin
        memory_ce[h] = 1'b1;
        memory_we[h] = 1'b1;
        memory_addr[h] = write_row[7:0];
      end else if (read_issue && (read_row[8] == h[0])) begin
        memory_ce[h] = 1'b1;
      end
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_ram
    mud_sram_256x64 u_ram (
      .clk        (clk),
      .ce         (memory_ce[m / 3]),
      .we         (memory_we[m / 3]),
      .addr       (memory_addr[m / 3]),
      .wdata      (row_bits[(m % 3) * 64 +: 64]),
      .rdata      (memory_rdata[m]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  // Register the rows read and pick the layer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= {read_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_index_1 <= row_index;
    read_half_1 <= read_row[8];
    read_index_2 <= read_index_1;
  end

  logic read_clk;

  mud_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_valid[0] || !rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_half_1 ? {memory_rdata[5], memory_rdata[4], memory_rdata[3]}
                             : {memory_rdata[2], memory_rdata[1], memory_rdata[0]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_symbol
    logic        symbol_clk;
    logic [23:0] stored;

    mud_clock_gate u_gate (
      .clk     (clk),
      .en      ((read_valid[1] && (read_index_2 == 3'(i))) || !rst_n),
      .test_en (scan_en),
      .gclk    (symbol_clk)
    );

    always_ff @(posedge symbol_clk) begin
      stored <= read_data[24 * layer +: 24];
    end

    assign beat_symbols[i] = stored;
  end

  assign beat_complete = read_valid[1] && (read_index_2 == 3'd7);

  // Output register

  logic       out_region_last;
  logic       out_slot_release;
  logic       out_slot_sent;
  logic [5:0] out_slot;

  // Let the demapper's tready reach this one flop and nothing else, because
  // most of the clock period is spent outside. A beat is loaded only while
  // sym_valid is low, so beats are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (sym_valid) begin
      sym_valid <= !(port_reset_n && m_axis_sym_tready);
    end else begin
      sym_valid <= output_load;
    end
  end

  // detect the accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid_last <= 1'b0;
    end else begin
      sym_valid_last <= sym_valid;
    end
  end

  assign sym_accepted = sym_valid_last && !sym_valid;

  logic output_clk;

  mud_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_load || !rst_n),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_sym_tdata <= {32'd0, send_symbol, send_bundle, group, layer, gains[layer], beat_symbols};
    m_axis_sym_tlast <= last_group && (layer == 3'd7) && send_symbol_last;
    out_region_last <= last_group && (layer == 3'd7);
    out_slot_release <= send_slot_last;
    out_slot_sent <= send_slot_last && send_symbol_last;
    out_slot <= send_slot;
  end

  // Release the region, and the slot after its last use, once the last beat is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_release <= 1'b0;
      slot_release <= 1'b0;
      slot_sent <= 1'b0;
    end else begin
      region_release <= sym_accepted && out_region_last;
      slot_release <= sym_accepted && out_region_last && out_slot_release;
      slot_sent <= sym_accepted && out_region_last && out_slot_sent;
    end
  end

  always_ff @(posedge clk) begin
    slot_release_slot <= out_slot;
  end

endmodule
