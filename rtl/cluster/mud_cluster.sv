// Cluster partition

module mud_cluster #(
`ifdef MUD_LANES
  parameter int LANES = `MUD_LANES
`else
  parameter int LANES = 16
`endif
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic         smp_half,
  input  logic [191:0] smp_data,
  input  logic         chn_valid,
  input  logic         chn_header,
  input  logic [5:0]   chn_slot,
  input  logic [2:0]   chn_layer,
  input  logic [1:0]   chn_quarter,
  input  logic [127:0] chn_data,
  input  logic [16:0]  cfg_rho,
  input  logic [7:0]   cfg_gamma,
  input  logic         seq_frame,
  input  logic         seq_issue,
  input  logic [5:0]   seq_tag,
  input  logic [5:0]   seq_slot,
  output logic         cns_o_valid,
  output logic [5:0]   cns_o_tag,
  output logic [1:0]   cns_o_solve,
  output logic [1:0]   cns_o_pair,
  output logic [63:0]  cns_o_data,
  input  logic         cns_i_valid,
  input  logic [5:0]   cns_i_tag,
  input  logic [1:0]   cns_i_solve,
  input  logic [1:0]   cns_i_pair,
  input  logic [47:0]  cns_i_data,
  output logic         dia_valid,
  output logic [5:0]   dia_slot,
  output logic [2:0]   dia_layer,
  output logic [31:0]  dia_data,
  output logic         dia_done,
  output logic [5:0]   dia_done_slot,
  input  logic         bist_start,
  input  logic         bist_abort,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [4:0]   bist_fail_mem,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Lanes below 16 take each row in two passes
  localparam int PASSES = (16 + LANES - 1) / LANES;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;

  logic         clk;
  logic         reset_n;
  logic         inverse_wdata_clk;
  logic         channel_row_clk;
  logic         inverse_row_clk;
  logic         filter_row_clk;
  logic         dual_row_clk;
  logic         operand_row_clk;

  // Input port registers
  logic         smp_valid_q;
  logic         smp_half_q;
  logic [191:0] smp_data_q;
  logic         chn_valid_q;
  logic         chn_header_q;
  logic [5:0]   chn_slot_q;
  logic [2:0]   chn_layer_q;
  logic [1:0]   chn_quarter_q;
  logic [127:0] chn_data_q;
  logic [16:0]  cfg_rho_q;
  logic [7:0]   cfg_gamma_q;
  logic         seq_frame_q;
  logic         seq_issue_q;
  logic [5:0]   seq_tag_q;
  logic [5:0]   seq_slot_q;
  logic         cns_i_valid_q;
  logic [5:0]   cns_i_tag_q;
  logic [1:0]   cns_i_solve_q;
  logic [1:0]   cns_i_pair_q;
  logic [47:0]  cns_i_data_q;
  logic         bist_start_q;
  logic         bist_abort_q;

  // Channel writer and slot parameters
  logic         bundle_valid;
  logic [5:0]   bundle_slot;
  logic [39:0]  bundle_shifts;
  logic [16:0]  bundle_rho;
  logic [7:0]   bundle_gamma;
  logic         writer_request;
  logic [5:0]   writer_slot;
  logic [2:0]   writer_layer;
  logic         writer_grant;
  logic [383:0] writer_data;
  logic         queue_push;
  logic [5:0]   queue_slot;
  logic         queue_head_valid;
  logic [5:0]   queue_head_slot;
  logic         head_params_valid;
  logic [5:0]   param_slot;
  logic [39:0]  param_shifts;
  logic [5:0]   param_filter_shift;
  logic [5:0]   param_exponent;
  logic [16:0]  param_rho;
  logic [7:0]   param_gamma;

  // Inversion engine
  logic         engine_start;
  logic [5:0]   engine_start_slot;
  logic [39:0]  engine_start_shifts;
  logic [16:0]  engine_start_rho;
  logic         engine_start_ready;
  logic         engine_read_request;
  logic [5:0]   engine_read_slot;
  logic [2:0]   engine_read_layer;
  logic         engine_read_grant;
  logic         engine_read_valid;
  logic         engine_write_request;
  logic [5:0]   engine_write_slot;
  logic [1:0]   engine_write_row;
  logic [383:0] engine_write_data;
  logic         engine_write_grant;
  logic         engine_exp_valid;
  logic [5:0]   engine_exp_slot;
  logic [5:0]   engine_exp_value;
  logic [5:0]   engine_exp_filter_shift;
  logic         engine_dia_valid;
  logic [5:0]   engine_dia_slot;
  logic [2:0]   engine_dia_layer;
  logic [31:0]  engine_dia_data;
  logic         engine_done;
  logic [5:0]   engine_done_slot;

  // Memory ports
  logic         channel_ce;
  logic         channel_we;
  logic         channel_bank;
  logic [7:0]   channel_addr;
  logic         inverse_ce;
  logic         inverse_we;
  logic [7:0]   inverse_addr;
  logic [383:0] inverse_wdata;
  logic         operand_re;
  logic [5:0]   operand_raddr;
  logic         operand_we;
  logic [5:0]   operand_waddr;
  logic [191:0] operand_wdata;
  logic         dual_re;
  logic [5:0]   dual_raddr;
  logic         dual_we;
  logic [5:0]   dual_waddr;
  logic [191:0] dual_wdata;
  logic         filter_re;
  logic [5:0]   filter_raddr;
  logic         filter_we;
  logic [5:0]   filter_waddr;
  logic [191:0] filter_wdata;
  logic [767:0] channel_rdata;
  logic [383:0] inverse_rdata;
  logic [575:0] state_rdata;
  logic         channel_read_d;
  logic [5:0]   channel_bank_d;
  logic         inverse_read_d;
  logic         operand_read_d;
  logic         dual_read_d;
  logic         filter_read_d;
  logic [383:0] channel_row;
  logic [383:0] inverse_row;
  logic [191:0] operand_row;
  logic [191:0] dual_row;
  logic [191:0] filter_row;

  // Datapath
  logic [383:0] samples;
  logic         sample_release;
  logic [PASS_BITS-1:0] lane_pass;
  logic         lane_matched_filter;
  logic         lane_use_hold;
  logic [191:0] q_hold;
  logic signed [27:0] even_re;
  logic signed [27:0] even_im;
  logic signed [27:0] odd_re;
  logic signed [27:0] odd_im;
  logic signed [28:0] total_re;
  logic signed [28:0] total_im;
  logic         filter_valid;
  logic [2:0]   filter_layer;
  logic [5:0]   filter_tag;
  logic         solve_valid;
  logic [1:0]   solve_number;
  logic [1:0]   solve_pair;
  logic [5:0]   solve_tag;
  logic [4:0]   solve_shift_even;
  logic [4:0]   solve_shift_odd;
  logic [5:0]   solve_exponent;
  logic [16:0]  solve_rho;
  logic [7:0]   solve_gamma;
  logic [5:0]   solve_filter_shift;
  logic [5:0]   filter_shift;

  // MBIST
  logic          bist_en;
  logic          mbist_busy;
  logic          mbist_done;
  logic          mbist_fail;
  logic [4:0]    mbist_fail_mem;
  logic          ram_ce;
  logic          ram_we;
  logic [7:0]    ram_addr;
  logic [127:0]  ram_wdata;
  logic          rf_re;
  logic [5:0]    rf_raddr;
  logic          rf_we;
  logic [5:0]    rf_waddr;
  logic [63:0]   rf_wdata;

  // Refuse a lane count outside the specification's range
  if (LANES < 8 || LANES > 18) begin : g_lanes_range
    $fatal(1, "mud_cluster: LANES is %0d, outside the range of 8 to 18", LANES);

    // Stop the simulation too, because a simulator may take the line above as a warning
    initial begin
      assert (0) else $fatal(1, "mud_cluster: LANES is %0d, outside the range of 8 to 18", LANES);
    end
  end

  assign clk = clk_core;

  // Register the reset like every other port
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the control inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_valid_q <= 1'b0;
      chn_valid_q <= 1'b0;
      seq_frame_q <= 1'b0;
      seq_issue_q <= 1'b0;
      cns_i_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
      bist_abort_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      chn_valid_q <= chn_valid;
      seq_frame_q <= seq_frame;
      seq_issue_q <= seq_issue && seq_frame;
      cns_i_valid_q <= cns_i_valid;
      bist_start_q <= bist_start;
      bist_abort_q <= bist_abort;
    end
  end

  // Register the data inputs
  always_ff @(posedge clk) begin
    smp_half_q <= smp_half;
    smp_data_q <= smp_data;
    chn_header_q <= chn_header;
    chn_slot_q <= chn_slot;
    chn_layer_q <= chn_layer;
    chn_quarter_q <= chn_quarter;
    chn_data_q <= chn_data;
    cfg_rho_q <= cfg_rho;
    cfg_gamma_q <= cfg_gamma;
    seq_tag_q <= seq_tag;
    seq_slot_q <= seq_slot;
    cns_i_tag_q <= cns_i_tag;
    cns_i_solve_q <= cns_i_solve;
    cns_i_pair_q <= cns_i_pair;
    cns_i_data_q <= cns_i_data;
  end

  // Sample buffer
  mud_smp_buffer u_smp_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (smp_valid_q),
    .beat_half    (smp_half_q),
    .beat_data    (smp_data_q),
    .release_entry(sample_release),
    .samples      (samples)
  );

  // Channel writer
  mud_chn_writer u_chn_writer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (chn_valid_q),
    .beat_header  (chn_header_q),
    .beat_slot    (chn_slot_q),
    .beat_layer   (chn_layer_q),
    .beat_quarter (chn_quarter_q),
    .beat_data    (chn_data_q),
    .header_rho   (cfg_rho_q),
    .header_gamma (cfg_gamma_q),
    .bundle_valid (bundle_valid),
    .bundle_slot  (bundle_slot),
    .bundle_shifts(bundle_shifts),
    .bundle_rho   (bundle_rho),
    .bundle_gamma (bundle_gamma),
    .write_request(writer_request),
    .write_slot   (writer_slot),
    .write_layer  (writer_layer),
    .write_grant  (writer_grant),
    .write_data   (writer_data),
    .queue_push   (queue_push),
    .queue_slot   (queue_slot)
  );

  // Slot parameters
  mud_slot_params u_slot_params (
    .clk                  (clk),
    .scan_en              (scan_en),
    .bundle_valid         (bundle_valid),
    .bundle_slot          (bundle_slot),
    .bundle_shifts        (bundle_shifts),
    .bundle_rho           (bundle_rho),
    .bundle_gamma         (bundle_gamma),
    .exponent_valid       (engine_exp_valid),
    .exponent_slot        (engine_exp_slot),
    .exponent_value       (engine_exp_value),
    .exponent_filter_shift(engine_exp_filter_shift),
    .read_slot            (param_slot),
    .read_shifts          (param_shifts),
    .read_filter_shift    (param_filter_shift),
    .read_exponent        (param_exponent),
    .read_rho             (param_rho),
    .read_gamma           (param_gamma)
  );

  // Inversion queue
  mud_slot_queue u_slot_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .push             (queue_push),
    .push_slot        (queue_slot),
    .head_valid       (queue_head_valid),
    .head_slot        (queue_head_slot),
    .head_params_valid(head_params_valid),
    .head_shifts      (param_shifts),
    .head_rho         (param_rho),
    .start_ready      (engine_start_ready),
    .start            (engine_start),
    .start_slot       (engine_start_slot),
    .start_shifts     (engine_start_shifts),
    .start_rho        (engine_start_rho)
  );

  // Inversion engine
  mud_inv_engine u_inv_engine (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (engine_start),
    .start_slot  (engine_start_slot),
    .start_shifts(engine_start_shifts),
    .start_rho   (engine_start_rho),
    .start_ready (engine_start_ready),
    .chn_rd_req  (engine_read_request),
    .chn_rd_slot (engine_read_slot),
    .chn_rd_layer(engine_read_layer),
    .chn_rd_grant(engine_read_grant),
    .chn_rd_valid(engine_read_valid),
    .chn_rd_data (channel_row),
    .inv_wr_req  (engine_write_request),
    .inv_wr_slot (engine_write_slot),
    .inv_wr_row  (engine_write_row),
    .inv_wr_data (engine_write_data),
    .inv_wr_grant(engine_write_grant),
    .exp_valid   (engine_exp_valid),
    .exp_slot    (engine_exp_slot),
    .exp_value   (engine_exp_value),
    .exp_filter_shift(engine_exp_filter_shift),
    .dia_valid   (engine_dia_valid),
    .dia_slot    (engine_dia_slot),
    .dia_layer   (engine_dia_layer),
    .dia_data    (engine_dia_data),
    .done        (engine_done),
    .done_slot   (engine_done_slot)
  );

  // Frame sequencer
  mud_frame_seq #(
    .LANES    (LANES),
    .PASS_BITS(PASS_BITS)
  ) u_frame_seq (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .frame                (seq_frame_q),
    .issue                (seq_issue_q),
    .issue_tag            (seq_tag_q),
    .issue_slot           (seq_slot_q),
    .writer_request       (writer_request),
    .writer_slot          (writer_slot),
    .writer_layer         (writer_layer),
    .writer_grant         (writer_grant),
    .engine_read_request  (engine_read_request),
    .engine_read_slot     (engine_read_slot),
    .engine_read_layer    (engine_read_layer),
    .engine_read_grant    (engine_read_grant),
    .engine_read_valid    (engine_read_valid),
    .inverse_write_request(engine_write_request),
    .inverse_write_slot   (engine_write_slot),
    .inverse_write_row    (engine_write_row),
    .inverse_write_grant  (engine_write_grant),
    .queue_head_valid     (queue_head_valid),
    .queue_head_slot      (queue_head_slot),
    .param_slot           (param_slot),
    .head_params_valid    (head_params_valid),
    .param_shifts         (param_shifts),
    .param_filter_shift   (param_filter_shift),
    .param_exponent       (param_exponent),
    .param_rho            (param_rho),
    .param_gamma          (param_gamma),
    .channel_ce           (channel_ce),
    .channel_we           (channel_we),
    .channel_bank         (channel_bank),
    .channel_addr         (channel_addr),
    .inverse_ce           (inverse_ce),
    .inverse_we           (inverse_we),
    .inverse_addr         (inverse_addr),
    .operand_re           (operand_re),
    .operand_raddr        (operand_raddr),
    .dual_re              (dual_re),
    .dual_raddr           (dual_raddr),
    .lane_pass            (lane_pass),
    .lane_matched_filter  (lane_matched_filter),
    .lane_use_hold        (lane_use_hold),
    .sample_release       (sample_release),
    .filter_valid         (filter_valid),
    .filter_layer         (filter_layer),
    .filter_tag           (filter_tag),
    .solve_valid          (solve_valid),
    .solve_number         (solve_number),
    .solve_pair           (solve_pair),
    .solve_tag            (solve_tag),
    .solve_shift_even     (solve_shift_even),
    .solve_shift_odd      (solve_shift_odd),
    .solve_exponent       (solve_exponent),
    .solve_rho            (solve_rho),
    .solve_gamma          (solve_gamma),
    .solve_filter_shift   (solve_filter_shift),
    .filter_shift         (filter_shift)
  );

  // Latch the inverse rows that the engine writes
  mud_clock_gate u_inverse_wdata_gate (
    .clk    (clk),
    .en     (engine_write_grant),
    .test_en(scan_en),
    .gclk   (inverse_wdata_clk)
  );

  always_ff @(posedge inverse_wdata_clk) begin
    inverse_wdata <= engine_write_data;
  end

  // Channel memory, two banks of three macros
  for (genvar macro = 0; macro < 6; macro++) begin : g_channel
    mud_sram_256x128 u_sram (
      .clk       (clk),
      .ce        (channel_ce && (channel_bank == 1'(macro / 3))),
      .we        (channel_we),
      .addr      (channel_addr),
      .wdata     (writer_data[128*(macro%3) +: 128]),
      .rdata     (channel_rdata[128*macro +: 128]),
      .bist_en   (bist_en),
      .bist_ce   (ram_ce),
      .bist_we   (ram_we),
      .bist_addr (ram_addr),
      .bist_wdata(ram_wdata)
    );
  end

  // Inverse memory
  for (genvar macro = 0; macro < 3; macro++) begin : g_inverse
    mud_sram_256x128 u_sram (
      .clk       (clk),
      .ce        (inverse_ce),
      .we        (inverse_we),
      .addr      (inverse_addr),
      .wdata     (inverse_wdata[128*macro +: 128]),
      .rdata     (inverse_rdata[128*macro +: 128]),
      .bist_en   (bist_en),
      .bist_ce   (ram_ce),
      .bist_we   (ram_we),
      .bist_addr (ram_addr),
      .bist_wdata(ram_wdata)
    );
  end

  // State memories: matched filter, duals and solve operands
  for (genvar macro = 0; macro < 3; macro++) begin : g_state
    mud_rf_64x64 u_filter (
      .clk       (clk),
      .re        (filter_re),
      .raddr     (filter_raddr),
      .rdata     (state_rdata[64*macro +: 64]),
      .we        (filter_we),
      .waddr     (filter_waddr),
      .wdata     (filter_wdata[64*macro +: 64]),
      .bist_en   (bist_en),
      .bist_re   (rf_re),
      .bist_raddr(rf_raddr),
      .bist_we   (rf_we),
      .bist_waddr(rf_waddr),
      .bist_wdata(rf_wdata)
    );

    mud_rf_64x64 u_dual (
      .clk       (clk),
      .re        (dual_re),
      .raddr     (dual_raddr),
      .rdata     (state_rdata[192 + 64*macro +: 64]),
      .we        (dual_we),
      .waddr     (dual_waddr),
      .wdata     (dual_wdata[64*macro +: 64]),
      .bist_en   (bist_en),
      .bist_re   (rf_re),
      .bist_raddr(rf_raddr),
      .bist_we   (rf_we),
      .bist_waddr(rf_waddr),
      .bist_wdata(rf_wdata)
    );

    mud_rf_64x64 u_operand (
      .clk       (clk),
      .re        (operand_re),
      .raddr     (operand_raddr),
      .rdata     (state_rdata[384 + 64*macro +: 64]),
      .we        (operand_we),
      .waddr     (operand_waddr),
      .wdata     (operand_wdata[64*macro +: 64]),
      .bist_en   (bist_en),
      .bist_re   (rf_re),
      .bist_raddr(rf_raddr),
      .bist_we   (rf_we),
      .bist_waddr(rf_waddr),
      .bist_wdata(rf_wdata)
    );
  end

  // Register every memory read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      channel_read_d <= 1'b0;
      inverse_read_d <= 1'b0;
      operand_read_d <= 1'b0;
      dual_read_d <= 1'b0;
      filter_read_d <= 1'b0;
    end else begin
      channel_read_d <= channel_ce && !channel_we;
      inverse_read_d <= inverse_ce && !inverse_we;
      operand_read_d <= operand_re;
      dual_read_d <= dual_re;
      filter_read_d <= filter_re;
    end
  end

  // Keep one bank select for each 64-bit part of the row
  // The six copies must stay separate registers, because a single one would
  // drive all 384 read multiplexers along the memory row.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 6; part++) begin
      channel_bank_d[part] <= channel_bank;
    end
  end

  mud_clock_gate u_channel_row_gate (
    .clk    (clk),
    .en     (channel_read_d),
    .test_en(scan_en),
    .gclk   (channel_row_clk)
  );

  for (genvar part = 0; part < 6; part++) begin : g_channel_row
    always_ff @(posedge channel_row_clk) begin
      channel_row[64*part +: 64] <= channel_bank_d[part] ? channel_rdata[384 + 64*part +: 64] : channel_rdata[64*part +: 64];
    end
  end

  mud_clock_gate u_inverse_row_gate (
    .clk    (clk),
    .en     (inverse_read_d),
    .test_en(scan_en),
    .gclk   (inverse_row_clk)
  );

  always_ff @(posedge inverse_row_clk) begin
    inverse_row <= inverse_rdata;
  end

  mud_clock_gate u_filter_row_gate (
    .clk    (clk),
    .en     (filter_read_d),
    .test_en(scan_en),
    .gclk   (filter_row_clk)
  );

  always_ff @(posedge filter_row_clk) begin
    filter_row <= state_rdata[191:0];
  end

  mud_clock_gate u_dual_row_gate (
    .clk    (clk),
    .en     (dual_read_d),
    .test_en(scan_en),
    .gclk   (dual_row_clk)
  );

  always_ff @(posedge dual_row_clk) begin
    dual_row <= state_rdata[383:192];
  end

  mud_clock_gate u_operand_row_gate (
    .clk    (clk),
    .en     (operand_read_d),
    .test_en(scan_en),
    .gclk   (operand_row_clk)
  );

  always_ff @(posedge operand_row_clk) begin
    operand_row <= state_rdata[575:384];
  end

  // Lane array
  mud_lane_array #(
    .LANES    (LANES),
    .PASS_BITS(PASS_BITS)
  ) u_lane_array (
    .clk           (clk),
    .matched_filter(lane_matched_filter),
    .use_hold      (lane_use_hold),
    .pass          (lane_pass),
    .channel_row   (channel_row),
    .inverse_row   (inverse_row),
    .samples       (samples),
    .q_hold        (q_hold),
    .q_memory      (operand_row),
    .even_re       (even_re),
    .even_im       (even_im),
    .odd_re        (odd_re),
    .odd_im        (odd_im),
    .total_re      (total_re),
    .total_im      (total_im)
  );

  // Vector unit
  mud_vector_unit u_vector_unit (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .filter_valid    (filter_valid),
    .filter_layer    (filter_layer),
    .filter_tag      (filter_tag),
    .total_re        (total_re),
    .total_im        (total_im),
    .solve_valid     (solve_valid),
    .solve_number    (solve_number),
    .solve_pair      (solve_pair),
    .solve_tag       (solve_tag),
    .solve_shift_even(solve_shift_even),
    .solve_shift_odd (solve_shift_odd),
    .solve_exponent  (solve_exponent),
    .solve_rho       (solve_rho),
    .solve_gamma     (solve_gamma),
    .solve_filter_shift(solve_filter_shift),
    .filter_shift    (filter_shift),
    .even_re         (even_re),
    .even_im         (even_im),
    .odd_re          (odd_re),
    .odd_im          (odd_im),
    .dual_row        (dual_row),
    .filter_row      (filter_row),
    .consensus_valid (cns_i_valid_q),
    .consensus_solve (cns_i_solve_q),
    .consensus_pair  (cns_i_pair_q),
    .consensus_tag   (cns_i_tag_q),
    .consensus_data  (cns_i_data_q),
    .q_hold          (q_hold),
    .filter_we       (filter_we),
    .filter_waddr    (filter_waddr),
    .filter_wdata    (filter_wdata),
    .filter_re       (filter_re),
    .filter_raddr    (filter_raddr),
    .dual_we         (dual_we),
    .dual_waddr      (dual_waddr),
    .dual_wdata      (dual_wdata),
    .operand_we      (operand_we),
    .operand_waddr   (operand_waddr),
    .operand_wdata   (operand_wdata),
    .cns_o_valid     (cns_o_valid),
    .cns_o_tag       (cns_o_tag),
    .cns_o_solve     (cns_o_solve),
    .cns_o_pair      (cns_o_pair),
    .cns_o_data      (cns_o_data)
  );

  // Register the Gram diagonals and the inverse completion
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dia_valid <= 1'b0;
      dia_done <= 1'b0;
    end else begin
      dia_valid <= engine_dia_valid;
      dia_done <= engine_done;
    end
  end

  always_ff @(posedge clk) begin
    dia_slot <= engine_dia_slot;
    dia_layer <= engine_dia_layer;
    dia_data <= engine_dia_data;
    dia_done_slot <= engine_done_slot;
  end

  // MBIST engine
  mud_cluster_mbist u_mbist (
    .clk      (clk),
    .rst_n    (reset_n),
    .start    (bist_start_q),
    .abort    (bist_abort_q),
    .busy     (mbist_busy),
    .done     (mbist_done),
    .fail     (mbist_fail),
    .fail_mem (mbist_fail_mem),
    .bist_en  (bist_en),
    .ram_ce   (ram_ce),
    .ram_we   (ram_we),
    .ram_addr (ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata({inverse_rdata, channel_rdata}),
    .rf_re    (rf_re),
    .rf_raddr (rf_raddr),
    .rf_we    (rf_we),
    .rf_waddr (rf_waddr),
    .rf_wdata (rf_wdata),
    .rf_rdata (state_rdata)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_busy <= mbist_busy;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_mem <= mbist_fail_mem;
  end

  // Leave the scan outputs to chain stitching in layout
  assign scan_out = 8'd0;

endmodule
