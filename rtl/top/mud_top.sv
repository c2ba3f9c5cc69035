// Margarite-MUD top level
module mud_top (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [191:0] s_axis_smp_tdata,
  input  logic         s_axis_smp_tvalid,
  output logic         s_axis_smp_tready,
  input  logic         s_axis_smp_tlast,

  input  logic [127:0] s_axis_chn_tdata,
  input  logic         s_axis_chn_tvalid,
  output logic         s_axis_chn_tready,
  input  logic         s_axis_chn_tlast,

  output logic [255:0] m_axis_sym_tdata,
  output logic         m_axis_sym_tvalid,
  input  logic         m_axis_sym_tready,
  output logic         m_axis_sym_tlast,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]  scan_out
);

  localparam int RESET_STAGES = 2;
  localparam int REGIONS = 10;

  logic clk;

  assign clk = clk_core;

  // Resets

  logic                   core_reset_n;
  logic                   apb_reset_n;
  logic                   apb_released;
  logic [RESET_STAGES-1:0] top_reset_stage;
  logic [3:0][RESET_STAGES-1:0] cluster_reset_stage;
  logic                   rst_n;

  mud_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_core_n),
    .rst_n       (core_reset_n),
    .released    ()
  );

  mud_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_n       (apb_reset_n),
    .released    (apb_released)
  );

  // Give the top and every cluster the same number of stages here. Each
  // cluster registers its rst_n once more, so the clusters leave reset one
  // cycle after the top.
  always_ff @(posedge clk) begin
    top_reset_stage <= {top_reset_stage[RESET_STAGES-2:0], core_reset_n};
    for (int c = 0; c < 4; c++) begin
      cluster_reset_stage[c] <= {cluster_reset_stage[c][RESET_STAGES-2:0], core_reset_n};
    end
  end

  assign rst_n = top_reset_stage[RESET_STAGES-1];

  // Cluster connections

  logic [3:0]       smp_valid;
  logic             smp_half;
  logic [191:0]     smp_data;
  logic [3:0]       chn_valid;
  logic             chn_header;
  logic [5:0]       chn_slot;
  logic [2:0]       chn_layer;
  logic [1:0]       chn_quarter;
  logic [127:0]     chn_data;
  logic [16:0]      cfg_rho;
  logic [7:0]       cfg_gamma;
  logic             seq_frame;
  logic             seq_issue;
  logic [5:0]       seq_tag;
  logic [5:0]       seq_slot;
  logic [3:0]       cns_o_valid;
  logic [3:0][5:0]  cns_o_tag;
  logic [3:0][1:0]  cns_o_solve;
  logic [3:0][1:0]  cns_o_pair;
  logic [3:0][63:0] cns_o_data;
  logic             cns_i_valid;
  logic [5:0]       cns_i_tag;
  logic [1:0]       cns_i_solve;
  logic [1:0]       cns_i_pair;
  logic [47:0]      cns_i_data;
  logic [3:0]       dia_valid;
  logic [3:0][5:0]  dia_slot;
  logic [3:0][2:0]  dia_layer;
  logic [3:0][31:0] dia_data;
  logic [3:0]       dia_done;
  logic [3:0][5:0]  dia_done_slot;
  logic [3:0]       bist_start;
  logic [3:0]       bist_abort;
  logic [3:0]       bist_busy;
  logic [3:0]       bist_done;
  logic [3:0]       bist_fail;
  logic [3:0][4:0]  bist_fail_mem;

  // south-west cluster
  mud_cluster u_cluster0 (
    .clk_core      (clk),
    .rst_n         (cluster_reset_stage[0][RESET_STAGES-1]),
    .smp_valid     (smp_valid[0]),
    .smp_half      (smp_half),
    .smp_data      (smp_data),
    .chn_valid     (chn_valid[0]),
    .chn_header    (chn_header),
    .chn_slot      (chn_slot),
    .chn_layer     (chn_layer),
    .chn_quarter   (chn_quarter),
    .chn_data      (chn_data),
    .cfg_rho       (cfg_rho),
    .cfg_gamma     (cfg_gamma),
    .seq_frame     (seq_frame),
    .seq_issue     (seq_issue),
    .seq_tag       (seq_tag),
    .seq_slot      (seq_slot),
    .cns_o_valid   (cns_o_valid[0]),
    .cns_o_tag     (cns_o_tag[0]),
    .cns_o_solve   (cns_o_solve[0]),
    .cns_o_pair    (cns_o_pair[0]),
    .cns_o_data    (cns_o_data[0]),
    .cns_i_valid   (cns_i_valid),
    .cns_i_tag     (cns_i_tag),
    .cns_i_solve   (cns_i_solve),
    .cns_i_pair    (cns_i_pair),
    .cns_i_data    (cns_i_data),
    .dia_valid     (dia_valid[0]),
    .dia_slot      (dia_slot[0]),
    .dia_layer     (dia_layer[0]),
    .dia_data      (dia_data[0]),
    .dia_done      (dia_done[0]),
    .dia_done_slot (dia_done_slot[0]),
    .bist_start    (bist_start[0]),
    .bist_abort    (bist_abort[0]),
    .bist_busy     (bist_busy[0]),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0]),
    .bist_fail_mem (bist_fail_mem[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  // north-west cluster
  mud_cluster u_cluster1 (
    .clk_core      (clk),
    .rst_n         (cluster_reset_stage[1][RESET_STAGES-1]),
    .smp_valid     (smp_valid[1]),
    .smp_half      (smp_half),
    .smp_data      (smp_data),
    .chn_valid     (chn_valid[1]),
    .chn_header    (chn_header),
    .chn_slot      (chn_slot),
    .chn_layer     (chn_layer),
    .chn_quarter   (chn_quarter),
    .chn_data      (chn_data),
    .cfg_rho       (cfg_rho),
    .cfg_gamma     (cfg_gamma),
    .seq_frame     (seq_frame),
    .seq_issue     (seq_issue),
    .seq_tag       (seq_tag),
    .seq_slot      (seq_slot),
    .cns_o_valid   (cns_o_valid[1]),
    .cns_o_tag     (cns_o_tag[1]),
    .cns_o_solve   (cns_o_solve[1]),
    .cns_o_pair    (cns_o_pair[1]),
    .cns_o_data    (cns_o_data[1]),
    .cns_i_valid   (cns_i_valid),
    .cns_i_tag     (cns_i_tag),
    .cns_i_solve   (cns_i_solve),
    .cns_i_pair    (cns_i_pair),
    .cns_i_data    (cns_i_data),
    .dia_valid     (dia_valid[1]),
    .dia_slot      (dia_slot[1]),
    .dia_layer     (dia_layer[1]),
    .dia_data      (dia_data[1]),
    .dia_done      (dia_done[1]),
    .dia_done_slot (dia_done_slot[1]),
    .bist_start    (bist_start[1]),
    .bist_abort    (bist_abort[1]),
    .bist_busy     (bist_busy[1]),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1]),
    .bist_fail_mem (bist_fail_mem[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  // south-east cluster
  mud_cluster u_cluster2 (
    .clk_core      (clk),
    .rst_n         (cluster_reset_stage[2][RESET_STAGES-1]),
    .smp_valid     (smp_valid[2]),
    .smp_half      (smp_half),
    .smp_data      (smp_data),
    .chn_valid     (chn_valid[2]),
    .chn_header    (chn_header),
    .chn_slot      (chn_slot),
    .chn_layer     (chn_layer),
    .chn_quarter   (chn_quarter),
    .chn_data      (chn_data),
    .cfg_rho       (cfg_rho),
    .cfg_gamma     (cfg_gamma),
    .seq_frame     (seq_frame),
    .seq_issue     (seq_issue),
    .seq_tag       (seq_tag),
    .seq_slot      (seq_slot),
    .cns_o_valid   (cns_o_valid[2]),
    .cns_o_tag     (cns_o_tag[2]),
    .cns_o_solve   (cns_o_solve[2]),
    .cns_o_pair    (cns_o_pair[2]),
    .cns_o_data    (cns_o_data[2]),
    .cns_i_valid   (cns_i_valid),
    .cns_i_tag     (cns_i_tag),
    .cns_i_solve   (cns_i_solve),
    .cns_i_pair    (cns_i_pair),
    .cns_i_data    (cns_i_data),
    .dia_valid     (dia_valid[2]),
    .dia_slot      (dia_slot[2]),
    .dia_layer     (dia_layer[2]),
    .dia_data      (dia_data[2]),
    .dia_done      (dia_done[2]),
    .dia_done_slot (dia_done_slot[2]),
    .bist_start    (bist_start[2]),
    .bist_abort    (bist_abort[2]),
    .bist_busy     (bist_busy[2]),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2]),
    .bist_fail_mem (bist_fail_mem[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  // north-east cluster
  mud_cluster u_cluster3 (
    .clk_core      (clk),
    .rst_n         (cluster_reset_stage[3][RESET_STAGES-1]),
    .smp_valid     (smp_valid[3]),
    .smp_half      (smp_half),
    .smp_data      (smp_data),
    .chn_valid     (chn_valid[3]),
    .chn_header    (chn_header),
    .chn_slot      (chn_slot),
    .chn_layer     (chn_layer),
    .chn_quarter   (chn_quarter),
    .chn_data      (chn_data),
    .cfg_rho       (cfg_rho),
    .cfg_gamma     (cfg_gamma),
    .seq_frame     (seq_frame),
    .seq_issue     (seq_issue),
    .seq_tag       (seq_tag),
    .seq_slot      (seq_slot),
    .cns_o_valid   (cns_o_valid[3]),
    .cns_o_tag     (cns_o_tag[3]),
    .cns_o_solve   (cns_o_solve[3]),
    .cns_o_pair    (cns_o_pair[3]),
    .cns_o_data    (cns_o_data[3]),
    .cns_i_valid   (cns_i_valid),
    .cns_i_tag     (cns_i_tag),
    .cns_i_solve   (cns_i_solve),
    .cns_i_pair    (cns_i_pair),
    .cns_i_data    (cns_i_data),
    .dia_valid     (dia_valid[3]),
    .dia_slot      (dia_slot[3]),
    .dia_layer     (dia_layer[3]),
    .dia_data      (dia_data[3]),
    .dia_done      (dia_done[3]),
    .dia_done_slot (dia_done_slot[3]),
    .bist_start    (bist_start[3]),
    .bist_abort    (bist_abort[3]),
    .bist_busy     (bist_busy[3]),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3]),
    .bist_fail_mem (bist_fail_mem[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[37:32] = 6'd0;

  // Registers

  logic        det_en;
  logic [11:0] slot_subcarriers;
  logic [3:0]  slot_symbols;
  logic [16:0] rho;
  logic [7:0]  gamma;
  logic        smp_last_err;
  logic        chn_last_err;
  logic        chn_index_err;
  logic        mbist_start;
  logic        mbist_pending;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic [6:0]  mbist_fail_mem;
  logic [15:0] slot_count;
  logic [6:0]  free_count;
  logic        det_idle;
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        reg_irq;

  mud_apb_bridge u_apb_bridge (
    .pclk      (pclk),
    .prst_n    (apb_reset_n),
    .preleased (apb_released),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_access (reg_access),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error),
    .reg_irq   (reg_irq)
  );

  mud_apb_regs u_apb_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .reg_irq          (reg_irq),
    .det_en           (det_en),
    .slot_subcarriers (slot_subcarriers),
    .slot_symbols     (slot_symbols),
    .rho              (rho),
    .gamma            (gamma),
    .smp_last_err     (smp_last_err),
    .chn_last_err     (chn_last_err),
    .chn_index_err    (chn_index_err),
    .mbist_start      (mbist_start),
    .mbist_pending    (mbist_pending),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_mem   (mbist_fail_mem),
    .slot_count       (slot_count),
    .free_slots       (free_count),
    .det_idle         (det_idle)
  );

  // Test access and memory test

  logic         tap_request;
  logic         tap_select;
  logic         tap_acknowledge;
  logic         tap_status_request;
  logic         tap_status_acknowledge;
  logic [10:0]  tap_status;
  logic         mbist_hold;
  logic         cluster_bist_start;
  logic         cluster_bist_abort;
  logic         gain_bist_en;
  logic         gain_bist_ce;
  logic         gain_bist_we;
  logic [5:0]   gain_bist_addr;
  logic [255:0] gain_bist_wdata;
  logic [255:0] gain_rdata;
  logic         out_bist_en;
  logic         out_bist_ce;
  logic         out_bist_we;
  logic [7:0]   out_bist_addr;
  logic [63:0]  out_bist_wdata;
  logic [383:0] out_rdata;

  mud_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .mbist_request      (tap_request),
    .mbist_select       (tap_select),
    .mbist_acknowledge  (tap_acknowledge),
    .status_request     (tap_status_request),
    .status_acknowledge (tap_status_acknowledge),
    .status             (tap_status)
  );

  mud_top_mbist u_mbist (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .apb_start              (mbist_start),
    .tap_request            (tap_request),
    .tap_select             (tap_select),
    .tap_acknowledge        (tap_acknowledge),
    .tap_status_request     (tap_status_request),
    .tap_status_acknowledge (tap_status_acknowledge),
    .tap_status             (tap_status),
    .det_idle               (det_idle),
    .mbist_hold             (mbist_hold),
    .status_pending         (mbist_pending),
    .status_busy            (mbist_busy),
    .status_done            (mbist_done),
    .status_fail            (mbist_fail),
    .status_fail_mem        (mbist_fail_mem),
    .obuf_bist_en           (out_bist_en),
    .obuf_ce                (out_bist_ce),
    .obuf_we                (out_bist_we),
    .obuf_addr              (out_bist_addr),
    .obuf_wdata             (out_bist_wdata),
    .obuf_rdata             (out_rdata),
    .gain_bist_en           (gain_bist_en),
    .gain_ce                (gain_bist_ce),
    .gain_we                (gain_bist_we),
    .gain_addr              (gain_bist_addr),
    .gain_wdata             (gain_bist_wdata),
    .gain_rdata             (gain_rdata),
    .cluster_start          (cluster_bist_start),
    .cluster_abort          (cluster_bist_abort),
    .cluster_busy           (bist_busy),
    .cluster_done           (bist_done),
    .cluster_fail           (bist_fail),
    .cluster_fail_mem       (bist_fail_mem)
  );

  assign bist_start = {4{cluster_bist_start}};
  assign bist_abort = {4{cluster_bist_abort}};

  // Hold-offs

  logic channel_idle;
  logic issue_idle;
  logic gain_idle;
  logic output_empty;

  // Report idle only while no memory holds live data. The sample buffers are
  // registers, so samples waiting for the next slot's channel may stay.
  assign det_idle = (free_count == 7'd64) && channel_idle && issue_idle && gain_idle && output_empty;

  // Datapath units

  logic             samples_available;
  logic             slot_available;
  logic [5:0]       free_slot;
  logic             header_valid;
  logic [5:0]       header_slot;
  logic [31:0]      header_noise;
  logic [16:0]      header_rho;
  logic             gain_done;
  logic [5:0]       gain_done_slot;
  logic [63:0][15:0] scale_table;
  logic             region_valid;
  logic [3:0]       region_symbol;
  logic [5:0]       region_bundle;
  logic [5:0]       region_slot;
  logic             region_half;
  logic             region_symbol_last;
  logic             region_slot_last;
  logic             region_release;
  logic             vector_valid;
  logic [1:0]       vector_pair;
  logic [47:0]      vector_data;
  logic             vector_done;
  logic             gain_read;
  logic [5:0]       gain_read_slot;
  logic             gain_read_grant;
  logic             gain_row_valid;
  logic [127:0]     gain_row;
  logic             slot_release;
  logic [5:0]       slot_release_slot;
  logic             slot_sent;

  mud_antenna_dist u_antenna_dist (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .hold_samples      (!det_en || mbist_hold),
    .hold_channel      (!det_en || mbist_hold),
    .hold_slot_start   (mbist_pending),
    .slot_subcarriers  (slot_subcarriers),
    .rho               (rho),
    .gamma             (gamma),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tready (s_axis_smp_tready),
    .s_axis_smp_tlast  (s_axis_smp_tlast),
    .s_axis_chn_tdata  (s_axis_chn_tdata),
    .s_axis_chn_tvalid (s_axis_chn_tvalid),
    .s_axis_chn_tready (s_axis_chn_tready),
    .s_axis_chn_tlast  (s_axis_chn_tlast),
    .smp_valid         (smp_valid),
    .smp_half          (smp_half),
    .smp_data          (smp_data),
    .chn_valid         (chn_valid),
    .chn_header        (chn_header),
    .chn_slot          (chn_slot),
    .chn_layer         (chn_layer),
    .chn_quarter       (chn_quarter),
    .chn_data          (chn_data),
    .cfg_rho           (cfg_rho),
    .cfg_gamma         (cfg_gamma),
    .issue             (seq_issue),
    .samples_available (samples_available),
    .slot_available    (slot_available),
    .free_slot         (free_slot),
    .header_valid      (header_valid),
    .header_slot       (header_slot),
    .header_noise      (header_noise),
    .header_rho        (header_rho),
    .channel_idle      (channel_idle),
    .smp_last_err      (smp_last_err),
    .chn_last_err      (chn_last_err),
    .chn_index_err     (chn_index_err)
  );

  mud_slot_list u_slot_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate       (header_valid),
    .allocate_slot  (header_slot),
    .release_valid  (slot_release),
    .release_slot   (slot_release_slot),
    .free_slot      (free_slot),
    .slot_available (slot_available),
    .free_count     (free_count)
  );

  mud_issue_ctrl #(
    .REGIONS (REGIONS)
  ) u_issue_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_subcarriers   (slot_subcarriers),
    .slot_symbols       (slot_symbols),
    .hold_issue         (mbist_hold),
    .header_valid       (header_valid),
    .header_slot        (header_slot),
    .inverse_done       (dia_done),
    .inverse_done_slot  (dia_done_slot),
    .gain_done          (gain_done),
    .gain_done_slot     (gain_done_slot),
    .samples_available  (samples_available),
    .region_release     (region_release),
    .vector_done        (vector_done),
    .seq_frame          (seq_frame),
    .seq_issue          (seq_issue),
    .seq_tag            (seq_tag),
    .seq_slot           (seq_slot),
    .region_valid       (region_valid),
    .region_symbol      (region_symbol),
    .region_bundle      (region_bundle),
    .region_slot        (region_slot),
    .region_half        (region_half),
    .region_symbol_last (region_symbol_last),
    .region_slot_last   (region_slot_last),
    .idle               (issue_idle)
  );

  mud_fusion u_fusion (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cns_o_valid  (cns_o_valid),
    .cns_o_tag    (cns_o_tag),
    .cns_o_solve  (cns_o_solve),
    .cns_o_pair   (cns_o_pair),
    .cns_o_data   (cns_o_data),
    .seq_issue    (seq_issue),
    .seq_tag      (seq_tag),
    .seq_slot     (seq_slot),
    .scale_table  (scale_table),
    .cns_i_valid  (cns_i_valid),
    .cns_i_tag    (cns_i_tag),
    .cns_i_solve  (cns_i_solve),
    .cns_i_pair   (cns_i_pair),
    .cns_i_data   (cns_i_data),
    .vector_valid (vector_valid),
    .vector_pair  (vector_pair),
    .vector_data  (vector_data),
    .vector_done  (vector_done)
  );

  mud_gain_unit u_gain_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .header_valid    (header_valid),
    .header_slot     (header_slot),
    .header_noise    (header_noise),
    .header_rho      (header_rho),
    .dia_valid       (dia_valid),
    .dia_slot        (dia_slot),
    .dia_layer       (dia_layer),
    .dia_data        (dia_data),
    .gain_done       (gain_done),
    .gain_done_slot  (gain_done_slot),
    .scale_table     (scale_table),
    .gain_read       (gain_read),
    .gain_read_slot  (gain_read_slot),
    .gain_read_grant (gain_read_grant),
    .gain_row_valid  (gain_row_valid),
    .gain_row        (gain_row),
    .bist_en         (gain_bist_en),
    .bist_ce         (gain_bist_ce),
    .bist_we         (gain_bist_we),
    .bist_addr       (gain_bist_addr),
    .bist_wdata      (gain_bist_wdata),
    .memory_rdata    (gain_rdata),
    .idle            (gain_idle)
  );

  mud_out_buffer #(
    .REGIONS (REGIONS)
  ) u_out_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .region_valid       (region_valid),
    .region_symbol      (region_symbol),
    .region_bundle      (region_bundle),
    .region_slot        (region_slot),
    .region_half        (region_half),
    .region_symbol_last (region_symbol_last),
    .region_slot_last   (region_slot_last),
    .vector_valid       (vector_valid),
    .vector_pair        (vector_pair),
    .vector_data        (vector_data),
    .gain_read          (gain_read),
    .gain_read_slot     (gain_read_slot),
    .gain_read_grant    (gain_read_grant),
    .gain_row_valid     (gain_row_valid),
    .gain_row           (gain_row),
    .m_axis_sym_tdata   (m_axis_sym_tdata),
    .m_axis_sym_tvalid  (m_axis_sym_tvalid),
    .m_axis_sym_tready  (m_axis_sym_tready),
    .m_axis_sym_tlast   (m_axis_sym_tlast),
    .region_release     (region_release),
    .slot_release       (slot_release),
    .slot_release_slot  (slot_release_slot),
    .slot_sent          (slot_sent),
    .empty              (output_empty),
    .bist_en            (out_bist_en),
    .bist_ce            (out_bist_ce),
    .bist_we            (out_bist_we),
    .bist_addr          (out_bist_addr),
    .bist_wdata         (out_bist_wdata),
    .memory_rdata       (out_rdata)
  );

  // count slots sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 16'd0;
    end else if (slot_sent) begin
      slot_count <= slot_count + 1'b1;
    end
  end

endmodule
