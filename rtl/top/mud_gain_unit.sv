// Bundle scale and layer gains
module mud_gain_unit (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  header_valid,
  input  logic [5:0]            header_slot,
  input  logic [31:0]           header_noise,
  input  logic [16:0]           header_rho,

  input  logic [3:0]            dia_valid,
  input  logic [3:0][5:0]       dia_slot,
  input  logic [3:0][2:0]       dia_layer,
  input  logic [3:0][31:0]      dia_data,

  output logic                  gain_done,
  output logic [5:0]            gain_done_slot,
  output logic [63:0][15:0]     scale_table,

  input  logic                  gain_read,
  input  logic [5:0]            gain_read_slot,
  output logic                  gain_read_grant,
  output logic                  gain_row_valid,
  output logic [127:0]          gain_row,

  input  logic                  bist_en,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [5:0]            bist_addr,
  input  logic [255:0]          bist_wdata,
  output logic [255:0]          memory_rdata,

  output logic                  idle
);

  localparam int DIA_DEPTH = 8;

  // Memory row: s_b in 15:0, gain u in 16u+31:16u+16, noise variance in 175:144

  // Divider sequence states

  typedef enum logic [2:0] {
    IDLE,
    SCALE_DIVIDE,
    SCALE_WRITE,
    ROW_READ,
    ROW_WAIT,
    GAIN_DIVIDE,
    ROW_WRITE
  } state_t;

  state_t           state;
  logic             header_start;

  // Header job

  logic        header_pending;
  logic [5:0]  header_job_slot;
  logic [31:0] header_job_noise;
  logic [45:0] header_job_rho;

  // Keep the header until the divider is free. Headers come at least 129
  // cycles apart, far more than one job takes, so one register is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else if (header_valid) begin
      header_pending <= 1'b1;
    end else if (header_start) begin
      header_pending <= 1'b0;
    end
  end

  // Take the header, with 4 rho in units of 2^-16
  logic header_clk;

  mud_clock_gate u_header_gate (
    .clk     (clk),
    .en      (header_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_job_slot <= header_slot;
    header_job_noise <= header_noise;
    header_job_rho <= 46'({header_rho[11:0], 2'b00}) << header_rho[16:12];
  end

  // Diagonal queues, one per cluster

  logic [3:0]         dia_empty;
  logic [3:0][40:0]   dia_head;
  logic [3:0][3:0]    dia_count;
  logic               dia_pop;

  for (genvar c = 0; c < 4; c++) begin : g_dia
    mud_beat_fifo #(
      .WIDTH (41),
      .DEPTH (DIA_DEPTH)
    ) u_dia_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (dia_valid[c]),
      .push_data ({dia_slot[c], dia_layer[c], dia_data[c]}),
      .pop       (dia_pop),
      .empty     (dia_empty[c]),
      .head      (dia_head[c]),
      .count     (dia_count[c])
    );
  end

  // Sum the four clusters' diagonals

  logic             gain_active;
  logic [3:0]       pops;
  logic             pair_valid;
  logic [2:0]       pair_layer;
  logic [5:0]       pair_slot;
  logic [32:0]      pair_low;
  logic [32:0]      pair_high;
  logic [7:0][33:0] diagonal;
  logic [5:0]       gain_slot;
  logic             job_finish;

  assign dia_pop = !gain_active && (pops != 4'd8) && (dia_empty == 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pops <= 4'd0;
      gain_active <= 1'b0;
    end else begin
      pair_valid <= dia_pop;
      if (dia_pop) begin
        pops <= pops + 1'b1;
      end else if (job_finish) begin
        pops <= 4'd0;
      end
      if (pair_valid && (pair_layer == 3'd7)) begin
        gain_active <= 1'b1;
      end else if (job_finish) begin
        gain_active <= 1'b0;
      end
    end
  end

  logic pair_clk;
  logic slot_clk;

  mud_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (dia_pop || !rst_n),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low <= {1'b0, dia_head[0][31:0]} + {1'b0, dia_head[1][31:0]};
    pair_high <= {1'b0, dia_head[2][31:0]} + {1'b0, dia_head[3][31:0]};
    pair_layer <= dia_head[0][34:32];
    pair_slot <= dia_head[0][40:35];
  end

  // Keep each layer's diagonal sum behind its own gate
  for (genvar u = 0; u < 8; u++) begin : g_diagonal
    logic        diagonal_clk;
    logic [33:0] stored;

    mud_clock_gate u_gate (
      .clk     (clk),
      .en      ((pair_valid && (pair_layer == 3'(u))) || !rst_n),
      .test_en (scan_en),
      .gclk    (diagonal_clk)
    );

    always_ff @(posedge diagonal_clk) begin
      stored <= {1'b0, pair_low} + {1'b0, pair_high};
    end

    assign diagonal[u] = stored;
  end

  mud_clock_gate u_slot_gate (
    .clk     (clk),
    .en      (pair_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    gain_slot <= pair_slot;
  end

  // Divider sequence

  logic             divide_start;
  logic [45:0]      divide_numerator;
  logic [45:0]      divide_other;
  logic             divide_saturates;
  logic             divide_busy;
  logic             divide_done;
  logic [15:0]      divide_quotient;
  logic [2:0]       layer;
  logic             noise_loaded;
  logic [31:0]      gain_noise;
  logic [15:0]      gain_scale;
  logic [7:0][15:0] gains;
  logic [15:0]      header_scale;
  logic [1:0]       read_wait;

  assign header_start = (state == IDLE) && header_pending;
  assign job_finish = (state == ROW_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      divide_start <= 1'b0;
      layer <= 3'd0;
      noise_loaded <= 1'b0;
      gain_done <= 1'b0;
      read_wait <= 2'd0;
    end else begin
      divide_start <= 1'b0;
      gain_done <= 1'b0;
      case (state)
        IDLE: begin
          if (header_pending) begin
            divide_start <= 1'b1;
            state <= SCALE_DIVIDE;
          end else if (gain_active && !noise_loaded) begin
            state <= ROW_READ;
          end else if (gain_active) begin
            divide_start <= 1'b1;
            state <= GAIN_DIVIDE;
          end
        end
        SCALE_DIVIDE: begin
          if (divide_done) begin
            state <= SCALE_WRITE;
          end
        end
        SCALE_WRITE: begin
          state <= IDLE;
        end
        ROW_READ: begin
          read_wait <= 2'd1;
          state <= ROW_WAIT;
        end
        ROW_WAIT: begin
          if (read_wait == 2'd0) begin
            noise_loaded <= 1'b1;
            state <= IDLE;
          end else begin
            read_wait <= read_wait - 1'b1;
          end
        end
        GAIN_DIVIDE: begin
          if (divide_done) begin
            layer <= layer + 1'b1;
            state <= (layer == 3'd7) ? ROW_WRITE : IDLE;
          end
        end
        ROW_WRITE: begin
          noise_loaded <= 1'b0;
          gain_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Set up the divider operands in the cycle that starts a division, because
  // the divider reads them only with its start.
  logic operand_clk;

  mud_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (((state == IDLE) && (header_pending || (gain_active && noise_loaded))) || !rst_n),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (header_pending) begin
      divide_numerator <= header_job_rho;
      divide_other <= {6'd0, header_job_noise, 8'd0};
      divide_saturates <= 1'b1;
    end else begin
      divide_numerator <= {12'd0, diagonal[layer]};
      divide_other <= {14'd0, gain_noise};
      divide_saturates <= 1'b0;
    end
  end

  mud_gain_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (divide_start),
    .numerator      (divide_numerator),
    .other          (divide_other),
    .zero_saturates (divide_saturates),
    .busy           (divide_busy),
    .done           (divide_done),
    .quotient       (divide_quotient)
  );

  // Keep the scale. One gate serves the whole table, since its entries are
  // narrow and a gate per entry would draw more clock power than it saves.
  logic scale_clk;
  logic done_clk;

  mud_clock_gate u_scale_gate (
    .clk     (clk),
    .en      (((state == SCALE_DIVIDE) && divide_done) || !rst_n),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      scale_table <= '0;
    end else begin
      scale_table[header_job_slot] <= divide_quotient;
    end
  end

  always_ff @(posedge scale_clk) begin
    header_scale <= divide_quotient;
  end

  // keep each layer's gain
  for (genvar u = 0; u < 8; u++) begin : g_gain
    logic        gain_clk;
    logic [15:0] stored;

    mud_clock_gate u_gate (
      .clk     (clk),
      .en      (((state == GAIN_DIVIDE) && divide_done && (layer == 3'(u))) || !rst_n),
      .test_en (scan_en),
      .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      stored <= divide_quotient;
    end

    assign gains[u] = stored;
  end

  mud_clock_gate u_done_gate (
    .clk     (clk),
    .en      ((state == ROW_WRITE) || !rst_n),
    .test_en (scan_en),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk) begin
    gain_done_slot <= gain_slot;
  end

  // Gain memory

  logic         own_access;
  logic         memory_ce;
  logic         memory_we;
  logic [5:0]   memory_addr;
  logic [255:0] memory_wdata;
  logic [175:0] row_data;
  logic [1:0]   grant_delay;

  // Give the unit's own accesses the memory first. The output buffer waits.
  assign own_access = (state == SCALE_WRITE) || (state == ROW_READ) || (state == ROW_WRITE);
  assign gain_read_grant = gain_read && !own_access;
  assign memory_ce = own_access || gain_read;
  assign memory_we = (state == SCALE_WRITE) || (state == ROW_WRITE);

  always_comb begin
    memory_addr = gain_read_slot;
    memory_wdata = '0;
    if (state == SCALE_WRITE) begin
      memory_addr = header_job_slot;
      memory_wdata[175:144] = header_job_noise;
      memory_wdata[15:0] = header_scale;
    end else if (state == ROW_READ) begin
      memory_addr = gain_slot;
    end else if (state == ROW_WRITE) begin
      memory_addr = gain_slot;
      memory_wdata[175:144] = gain_noise;
      memory_wdata[143:16] = gains;
      memory_wdata[15:0] = gain_scale;
    end
  end

  mud_sram_64x256 u_gain_ram (
    .clk        (clk),
    .ce         (memory_ce),
    .we         (memory_we),
    .addr       (memory_addr),
    .wdata      (memory_wdata),
    .rdata      (memory_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Register the read data in the cycle after a read by either reader, the
  // unit itself (ROW_WAIT with one wait left) or the output buffer (grant_delay[0]).
  logic row_clk;

  mud_clock_gate u_row_gate (
    .clk     (clk),
    .en      (((state == ROW_WAIT) && (read_wait == 2'd1)) || grant_delay[0] || !rst_n),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= memory_rdata[175:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delay <= 2'b00;
    end else begin
      grant_delay <= {grant_delay[0], gain_read_grant};
    end
  end

  assign gain_row_valid = grant_delay[1];
  assign gain_row = row_data[143:16];

  // take the noise variance and scale back for the gains
  logic noise_clk;

  mud_clock_gate u_noise_gate (
    .clk     (clk),
    .en      (((state == ROW_WAIT) && (read_wait == 2'd0)) || !rst_n),
    .test_en (scan_en),
    .gclk    (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    gain_noise <= row_data[175:144];
    gain_scale <= row_data[15:0];
  end

  assign idle = (state == IDLE) && !header_pending && !gain_active && (pops == 4'd0) && !divide_busy
                && (dia_count == '0);

endmodule
