// Consensus fusion node
module mud_fusion (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            cns_o_valid,
  input  logic [3:0][5:0]       cns_o_tag,
  input  logic [3:0][1:0]       cns_o_solve,
  input  logic [3:0][1:0]       cns_o_pair,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][63:0]      cns_o_data,

  input  logic                  seq_issue,
  input  logic [5:0]            seq_tag,
  input  logic [5:0]            seq_slot,
  input  logic [63:0][15:0]     scale_table,

  output logic                  cns_i_valid,
  output logic [5:0]            cns_i_tag,
  output logic [1:0]            cns_i_solve,
  output logic [1:0]            cns_i_pair,
  output logic [47:0]           cns_i_data,

  output logic                  vector_valid,
  output logic [1:0]            vector_pair,
  output logic [47:0]           vector_data,
  output logic                  vector_done
);

  localparam int STAGES = 6;

  // Labels travel with the data through the six stages behind the spine.
  logic [STAGES-1:0]      valid;
  logic [STAGES-1:0][5:0] tag;
  logic [STAGES-1:0][1:0] solve_number;
  logic [STAGES-1:0][1:0] pair;

  logic [3:0][63:0]       spine_data;
  logic [3:0][16:0]       sum_low;
  logic [3:0][16:0]       sum_high;
  logic [3:0][17:0]       sum;
  logic [3:0][26:0]       product_low;
  logic [3:0][26:0]       product_high;
  logic [3:0][34:0]       product;
  logic [3:0][11:0]       rounded;
  logic [5:0]             tag_slot [64];
  logic [5:0]             slot;
  logic [15:0]            scale;

  // Record the slot of each tag at issue. One gate serves the whole table,
  // since its entries are narrow.
  logic issue_clk;

  mud_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (seq_issue || !rst_n),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    tag_slot[seq_tag] <= seq_slot;
  end

  // move labels along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], cns_o_valid[0]};
    end
  end

  // Take the labels from cluster 0, because the clusters leave reset on one edge and run in lockstep.
  always_ff @(posedge clk) begin
    tag <= {tag[STAGES-2:0], cns_o_tag[0]};
    solve_number <= {solve_number[STAGES-2:0], cns_o_solve[0]};
    pair <= {pair[STAGES-2:0], cns_o_pair[0]};
  end

  // register at the spine
  always_ff @(posedge clk) begin
    spine_data <= cns_o_data;
  end

  // add cluster pairs and look up the slot
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sum_low[k] <= {spine_data[0][16*k+15], spine_data[0][16*k +: 16]}
                    + {spine_data[1][16*k+15], spine_data[1][16*k +: 16]};
      sum_high[k] <= {spine_data[2][16*k+15], spine_data[2][16*k +: 16]}
                     + {spine_data[3][16*k+15], spine_data[3][16*k +: 16]};
    end
    slot <= tag_slot[tag[0]];
  end

  // add both halves and look up the scale
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sum[k] <= {sum_low[k][16], sum_low[k]} + {sum_high[k][16], sum_high[k]};
    end
    scale <= scale_table[slot];
  end

  // Multiply by the two bytes of s_b in one stage and add the partial
  // products in the next, because the full 18x16 product does not fit one cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_low[k] <= 27'($signed(sum[k]) * $signed({1'b0, scale[7:0]}));
      product_high[k] <= 27'($signed(sum[k]) * $signed({1'b0, scale[15:8]}));
    end
  end

  // add the partial products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= {product_high[k], 8'd0} + {{8{product_low[k][26]}}, product_low[k]};
    end
  end

  // Round to nearest with ties away from zero, then saturate to 12 bits.
  logic [3:0][34:0] biased;
  logic [3:0][16:0] quotient;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      biased[k] = product[k] + 35'h1_FFFF + {34'd0, !product[k][34]};
      quotient[k] = biased[k][34:18];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!quotient[k][16] && (quotient[k][15:11] != 5'b00000)) begin
        rounded[k] <= 12'h7FF;
      end else if (quotient[k][16] && (quotient[k][15:11] != 5'b11111)) begin
        rounded[k] <= 12'h800;
      end else begin
        rounded[k] <= quotient[k][11:0];
      end
    end
  end

  // Broadcast solves 1 and 2, and pass solve 3 to the output buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cns_i_valid <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      cns_i_valid <= valid[5] && (solve_number[5] != 2'd3);
      vector_valid <= valid[5] && (solve_number[5] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    cns_i_tag <= tag[5];
    cns_i_solve <= solve_number[5];
    cns_i_pair <= pair[5];
    cns_i_data <= rounded;
    vector_pair <= pair[5];
    vector_data <= rounded;
  end

  assign vector_done = valid[0] && (solve_number[0] == 2'd3) && (pair[0] == 2'd3);

endmodule
