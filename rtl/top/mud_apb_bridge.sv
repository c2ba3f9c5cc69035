// APB to clk_core bridge

module mud_apb_bridge (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        preleased,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        reg_irq
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RETURN
  } state_t;

  state_t      state;
  logic        request;
  logic        acknowledge;
  logic        request_q;
  logic        pclk_live;
  logic        acknowledge_q;
  logic        answer;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  // Pass the acknowledge and the interrupt to pclk
  mud_sync2 #(
    .WIDTH (2)
  ) u_pclk_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({reg_irq, acknowledge}),
    .q     ({irq, acknowledge_q})
  );

  // Hold the access and raise the request; the master keeps the address phase stable
  // until pready, so the setup phase is enough to start.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && !acknowledge_q) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_q && penable) begin
            state <= RETURN;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= reg_error;
            prdata <= reg_rdata;
          end
        end
        RETURN: begin
          pready <= 1'b0;
          if (!acknowledge_q && !pready)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Capture the address phase with the request
  always_ff @(posedge pclk) begin
    if (state == IDLE && psel) begin
      hold_addr <= paddr;
      hold_write <= pwrite;
      hold_wdata <= pwdata;
    end
  end

  // Take the request on clk_core; the held access is stable until the acknowledge returns
  mud_sync2 #(
    .WIDTH (1)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_q)
  );

  // Take requests only while the pclk side is out of reset. Its request
  // register is cleared only a few pclk edges into presetn, so at power-up the
  // core could otherwise act on a request that no master made.
  mud_sync2 #(
    .WIDTH (1)
  ) u_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (preleased),
    .q     (pclk_live)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_access <= 1'b0;
      answer <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_access <= request_q && pclk_live && !acknowledge && !reg_access && !answer;
      answer <= reg_access;
      if (answer)
        acknowledge <= 1'b1;
      else if (!request_q)
        acknowledge <= 1'b0;
    end
  end

  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_wdata;

endmodule
