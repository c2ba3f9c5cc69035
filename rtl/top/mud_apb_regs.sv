// APB registers

module mud_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        reg_irq,
  output logic        det_en,
  output logic [11:0] slot_subcarriers,
  output logic [3:0]  slot_symbols,
  output logic [16:0] rho,
  output logic [7:0]  gamma,
  input  logic        smp_last_err,
  input  logic        chn_last_err,
  input  logic        chn_index_err,
  output logic        mbist_start,
  input  logic        mbist_pending,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [6:0]  mbist_fail_mem,
  input  logic [15:0] slot_count,
  input  logic [6:0]  free_slots,
  input  logic        det_idle
);

  localparam logic [31:0] BLOCK_ID = 32'h4D554401;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_SLOT_CFG = 10'h002;
  localparam logic [9:0] ADDR_RHO = 10'h003;
  localparam logic [9:0] ADDR_GAMMA = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h006;
  localparam logic [9:0] ADDR_MBIST_CTRL = 10'h007;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h008;
  localparam logic [9:0] ADDR_SLOT_COUNT = 10'h009;
  localparam logic [9:0] ADDR_FREE_SLOTS = 10'h00A;

  logic [9:0]  word;
  logic        read_only;
  logic        listed;
  logic        slot_cfg_valid;
  logic        slot_cfg_error;
  logic        error;
  logic        write_ok;
  logic [31:0] read_value;
  logic [11:0] new_subcarriers;
  logic [3:0]  new_symbols;
  logic [8:0]  eighths;
  logic [1:0]  remainder_three;
  logic [5:0]  status;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic [5:0]  irq_en;
  logic        mbist_done_q;
  logic        det_idle_q;

  assign word = reg_addr[11:2];

  // Decode the address
  always_comb begin
    listed = 1'b1;
    read_only = 1'b0;
    case (word)
      ADDR_ID:           read_only = 1'b1;
      ADDR_CTRL:         read_only = 1'b0;
      ADDR_SLOT_CFG:     read_only = 1'b0;
      ADDR_RHO:          read_only = 1'b0;
      ADDR_GAMMA:        read_only = 1'b0;
      ADDR_STATUS:       read_only = 1'b0;
      ADDR_IRQ_EN:       read_only = 1'b0;
      ADDR_MBIST_CTRL:   read_only = 1'b0;
      ADDR_MBIST_STATUS: read_only = 1'b1;
      ADDR_SLOT_COUNT:   read_only = 1'b1;
      ADDR_FREE_SLOTS:   read_only = 1'b1;
      default:           listed = 1'b0;
    endcase
  end

  // Check a slot configuration: subcarriers a multiple of 24 up to 3072, 1 to 14 symbols
  assign new_subcarriers = reg_wdata[11:0];
  assign new_symbols = reg_wdata[19:16];
  assign eighths = new_subcarriers[11:3];

  always_comb begin
    remainder_three = 2'd0;
    for (int i = 8; i >= 0; i--) begin
      case ({remainder_three, eighths[i]})
        3'b000:  remainder_three = 2'd0;
        3'b001:  remainder_three = 2'd1;
        3'b010:  remainder_three = 2'd2;
        3'b011:  remainder_three = 2'd0;
        3'b100:  remainder_three = 2'd1;
        3'b101:  remainder_three = 2'd2;
        default: remainder_three = 2'd0;
      endcase
    end
  end

  assign slot_cfg_valid = (new_subcarriers[2:0] == 3'd0) && (remainder_three == 2'd0) && (new_subcarriers != 12'd0) && (new_subcarriers <= 12'd3072) && (new_symbols != 4'd0) && (new_symbols <= 4'd14);
  assign slot_cfg_error = (word == ADDR_SLOT_CFG) && (det_en || !det_idle || !slot_cfg_valid);

  assign error = !listed || (reg_write && (read_only || slot_cfg_error));
  assign write_ok = reg_access && reg_write && !error;

  // Update the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_en <= 1'b0;
      slot_subcarriers <= 12'd1944;
      slot_symbols <= 4'd14;
      rho <= {5'd16, 12'h100};
      gamma <= 8'h80;
      irq_en <= 6'd0;
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_ok && (word == ADDR_MBIST_CTRL) && reg_wdata[0];
      if (write_ok && word == ADDR_CTRL)
        det_en <= reg_wdata[0];
      if (write_ok && word == ADDR_SLOT_CFG) begin
        slot_subcarriers <= new_subcarriers;
        slot_symbols <= new_symbols;
      end
      if (write_ok && word == ADDR_RHO)
        rho <= {reg_wdata[20:16], reg_wdata[11:0]};
      if (write_ok && word == ADDR_GAMMA)
        gamma <= reg_wdata[7:0];
      if (write_ok && word == ADDR_IRQ_EN)
        irq_en <= reg_wdata[5:0];
    end
  end

  // Set and clear the status bits, with a hardware set winning over a clearing write
  assign status_set = {det_idle && !det_idle_q, mbist_done && !mbist_done_q && mbist_fail, mbist_done && !mbist_done_q, chn_index_err, chn_last_err, smp_last_err};
  assign status_clear = (write_ok && word == ADDR_STATUS) ? reg_wdata[5:0] : 6'd0;

  // Reset the previous idle value high, because the detector is idle from reset
  // on and DRAINED marks only a drain after traffic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 6'd0;
      mbist_done_q <= 1'b0;
      det_idle_q <= 1'b1;
      reg_irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      mbist_done_q <= mbist_done;
      det_idle_q <= det_idle;
      reg_irq <= ((status & irq_en) != 6'd0);
    end
  end

  // Select the read value
  always_comb begin
    case (word)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CTRL:         read_value = {31'd0, det_en};
      ADDR_SLOT_CFG:     read_value = {12'd0, slot_symbols, 4'd0, slot_subcarriers};
      ADDR_RHO:          read_value = {11'd0, rho[16:12], 4'd0, rho[11:0]};
      ADDR_GAMMA:        read_value = {24'd0, gamma};
      ADDR_STATUS:       read_value = {26'd0, status};
      ADDR_IRQ_EN:       read_value = {26'd0, irq_en};
      ADDR_MBIST_STATUS: read_value = {17'd0, mbist_done ? mbist_fail_mem : 7'd0, 4'd0, mbist_done && mbist_fail, mbist_done, mbist_busy, mbist_pending};
      ADDR_SLOT_COUNT:   read_value = {16'd0, slot_count};
      ADDR_FREE_SLOTS:   read_value = {25'd0, free_slots};
      default:           read_value = 32'd0;
    endcase
  end

  // Answer the access; the response holds until the next one, through a core reset
  always_ff @(posedge clk) begin
    if (reg_access) begin
      reg_rdata <= error ? 32'd0 : read_value;
      reg_error <= error;
    end
  end

endmodule
