// Inversion engine

module mud_inv_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [5:0]   start_slot,
  input  logic [39:0]  start_shifts,
  input  logic [16:0]  start_rho,
  output logic         start_ready,

  output logic         chn_rd_req,
  output logic [5:0]   chn_rd_slot,
  output logic [2:0]   chn_rd_layer,
  input  logic         chn_rd_grant,
  input  logic         chn_rd_valid,
  input  logic [383:0] chn_rd_data,

  output logic         inv_wr_req,
  output logic [5:0]   inv_wr_slot,
  output logic [1:0]   inv_wr_row,
  output logic [383:0] inv_wr_data,
  input  logic         inv_wr_grant,

  output logic         exp_valid,
  output logic [5:0]   exp_slot,
  output logic [5:0]   exp_value,
  output logic [5:0]   exp_filter_shift,

  output logic         dia_valid,
  output logic [5:0]   dia_slot,
  output logic [2:0]   dia_layer,
  output logic [31:0]  dia_data,

  output logic         done,
  output logic [5:0]   done_slot
);

  // Upper-triangle index of element (i, j), i <= j
  function automatic logic [5:0] element(input logic [2:0] i, input logic [2:0] j);
    logic [5:0] base;
    case (i)
      3'd0: base = 6'd0;
      3'd1: base = 6'd7;
      3'd2: base = 6'd13;
      3'd3: base = 6'd18;
      3'd4: base = 6'd22;
      3'd5: base = 6'd25;
      3'd6: base = 6'd27;
      default: base = 6'd28;
    endcase
    return base + {3'd0, j};
  endfunction

  function automatic logic [47:0] conjugate(input logic [47:0] value);
    return {-value[47:24], value[23:0]};
  endfunction

  // Round a Gram part by 2^-n, n from -14 to 48; the result fits 24 bits
  function automatic logic [23:0] scale_part(input logic signed [28:0] value, input logic signed [6:0] n);
    logic signed [42:0] wide;
    logic signed [28:0] part;
    logic        [4:0]  amount;
    if (n <= 0) begin
      amount = (n < -7'sd14) ? 5'd14 : 5'(-n);
      wide = 43'(value) <<< amount;
      return wide[23:0];
    end
    amount = (n > 7'sd30) ? 5'd29 : 5'(n - 7'sd1);
    part = (value >>> amount) + 29'sd1;
    return 24'(part >>> 1);
  endfunction

  // Round a part for the mantissa, n from -47 to 78
  function automatic logic [36:0] mantissa_round(input logic signed [23:0] value, input logic signed [7:0] n);
    logic signed [36:0] wide;
    logic        [4:0]  amount;
    if (n <= 0) begin
      amount = (n < -8'sd12) ? 5'd12 : 5'(-n);
      wide = 37'(value) <<< amount;
    end else if (n >= 8'sd25) begin
      wide = 37'sd0;
    end else begin
      amount = 5'(n - 8'sd1);
      wide = (37'(value) >>> amount) + 37'sd1;
      wide = wide >>> 1;
    end
    return wide;
  endfunction

  function automatic logic [11:0] negate_saturate(input logic signed [36:0] value);
    logic signed [36:0] negated;
    negated = -value;
    if (negated > 37'sd2047) begin
      return 12'h7FF;
    end
    if (negated < -37'sd2048) begin
      return 12'h800;
    end
    return negated[11:0];
  endfunction

  // Saturate a sweep word to plus or minus 2^23 - 1
  function automatic logic [23:0] saturate_word(input logic signed [35:0] value);
    if (value > 36'sd8388607) begin
      return 24'h7F_FFFF;
    end
    if (value < -36'sd8388607) begin
      return 24'h80_0001;
    end
    return value[23:0];
  endfunction

  // Widen a layer scale with its sign written out, because a signed memory
  // element read at a variable index loses its sign in some synthesis front ends.
  function automatic logic [7:0] widen(input logic [5:0] value);
    return {{2{value[5]}}, value};
  endfunction

  // Size of a part for the block exponent
  function automatic logic [4:0] sign_size(input logic [23:0] value);
    logic [23:0] magnitude;
    logic [4:0]  size;
    magnitude = value[23] ? ~value : value;
    size = 5'd0;
    for (int b = 0; b < 24; b++) begin
      if (magnitude[b]) begin
        size = 5'(b + 1);
      end
    end
    return size;
  endfunction

  function automatic logic signed [4:0] larger(input logic signed [4:0] first, input logic signed [4:0] second);
    return (first > second) ? first : second;
  endfunction

  // Bit length of the filter bound, and whether its top four bits reach 13
  function automatic logic [6:0] bound_length(input logic [31:0] value);
    logic [5:0] size;
    logic       upper;
    size = 6'd0;
    upper = 1'b0;
    for (int b = 3; b < 32; b++) begin
      if (value[b]) begin
        size = 6'(b + 1);
        upper = value[b -: 4] >= 4'd13;
      end
    end
    if (size == 6'd0) begin
      size = 6'(bit_length({25'd0, value[2:0]}));
    end
    return {upper, size};
  endfunction

  function automatic logic [4:0] bit_length(input logic [27:0] value);
    logic [4:0] size;
    size = 5'd0;
    for (int b = 0; b < 28; b++) begin
      if (value[b]) begin
        size = 5'(b + 1);
      end
    end
    return size;
  endfunction

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] GRAM = 3'd1;
  localparam logic [2:0] PIVOT_ROW = 3'd2;
  localparam logic [2:0] PIVOT_UPDATE = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] OUTPUT_BUILD = 3'd5;
  localparam logic [2:0] OUTPUT_WRITE = 3'd6;
  localparam logic [2:0] FINISH = 3'd7;

  logic [2:0]  state;
  logic [5:0]  slot;
  logic [39:0] shifts;
  logic [11:0] rho_mant;
  logic [4:0]  rho_exp;
  logic [5:0]  rho_length;

  logic [5:0]  write_count;
  logic [3:0]  step;
  logic [2:0]  pivot;
  logic [2:0]  first_index;
  logic [2:0]  second_index;

  logic [2:0] state_next;
  logic [5:0] write_count_next;
  logic [3:0] step_next;
  logic [2:0] pivot_next;
  logic [2:0] first_index_next;
  logic [2:0] second_index_next;
  logic [2:0] output_valid_next;
  logic exp_valid_next;
  logic done_next;

  logic [23:0]       matrix_re [0:35];
  logic [23:0]       matrix_im [0:35];
  logic signed [5:0] scale [0:7];
  logic [35:0]       pending;

  logic [5:0]  read_address;
  logic [47:0] read_data;

  // Read zero past the last element to keep the read defined
  assign read_data = (read_address < 6'd36) ? {matrix_im[read_address], matrix_re[read_address]} : 48'd0;

  // Accept a bundle
  assign start_ready = state == IDLE;

  always_ff @(posedge clk) begin
    if (start && start_ready) begin
      slot <= start_slot;
      shifts <= start_shifts;
      rho_mant <= start_rho[11:0];
      rho_exp <= start_rho[16:12];
      rho_length <= 6'(bit_length({16'd0, start_rho[11:0]})) + 6'(start_rho[16:12]);
    end
  end

  // Fetch rows in Gram order: each diagonal, then an anchor row followed by
  // every later row. Two rows are buffered, counting reads in flight.
  logic       fetch_done;
  logic       fetch_offdiagonal;
  logic [2:0] fetch_anchor;
  logic [2:0] fetch_layer;
  logic [1:0] buffer_used;
  logic       buffer_write;
  logic       response_pointer;
  logic       head;
  logic       pop;

  logic [1:0][383:0] row_store;
  logic [2:0]   buffer_layer [0:1];
  logic [1:0]   buffer_kind [0:1];
  logic [1:0]   buffer_full;

  localparam logic [1:0] KIND_DIAGONAL = 2'd0;
  localparam logic [1:0] KIND_ANCHOR = 2'd1;
  localparam logic [1:0] KIND_STREAM = 2'd2;

  assign chn_rd_req = state == GRAM && !fetch_done && buffer_used != 2'd2;
  assign chn_rd_slot = slot;
  assign chn_rd_layer = fetch_layer;

  always_ff @(posedge clk) begin
    if (chn_rd_req && chn_rd_grant) begin
      buffer_layer[buffer_write] <= fetch_layer;
      if (!fetch_offdiagonal) begin
        buffer_kind[buffer_write] <= KIND_DIAGONAL;
      end else if (fetch_layer == fetch_anchor) begin
        buffer_kind[buffer_write] <= KIND_ANCHOR;
      end else begin
        buffer_kind[buffer_write] <= KIND_STREAM;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_done <= 1'b1;
      fetch_offdiagonal <= 1'b0;
      fetch_anchor <= 3'd0;
      fetch_layer <= 3'd0;
      buffer_used <= 2'd0;
      buffer_write <= 1'b0;
      response_pointer <= 1'b0;
      head <= 1'b0;
      buffer_full <= 2'd0;
    end else begin
      if (start && start_ready) begin
        fetch_done <= 1'b0;
        fetch_offdiagonal <= 1'b0;
        fetch_anchor <= 3'd0;
        fetch_layer <= 3'd0;
      end else if (chn_rd_req && chn_rd_grant) begin
        fetch_layer <= fetch_layer + 3'd1;
        if (fetch_layer == 3'd7) begin
          fetch_offdiagonal <= 1'b1;
          fetch_anchor <= fetch_offdiagonal ? fetch_anchor + 3'd1 : 3'd0;
          fetch_layer <= fetch_offdiagonal ? fetch_anchor + 3'd1 : 3'd0;
          fetch_done <= fetch_offdiagonal && fetch_anchor == 3'd6;
        end
      end
      buffer_used <= buffer_used + 2'(chn_rd_req && chn_rd_grant) - 2'(pop);
      if (chn_rd_req && chn_rd_grant) begin
        buffer_write <= !buffer_write;
      end
      if (chn_rd_valid) begin
        response_pointer <= !response_pointer;
      end
      for (int e = 0; e < 2; e++) begin
        if (chn_rd_valid && response_pointer == 1'(e)) begin
          buffer_full[e] <= 1'b1;
        end else if (pop && head == 1'(e)) begin
          buffer_full[e] <= 1'b0;
        end
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  // Issue Gram quarters from the head row against the anchor or itself
  logic [383:0] pivot_store;
  logic [2:0]   anchor_layer;
  logic [1:0]   quarter;
  logic         head_ready;
  logic [1:0]   head_kind;
  logic         gram_issue;
  logic [95:0]  head_quarter;
  logic [95:0]  anchor_quarter;

  assign head_ready = state == GRAM && buffer_full[head];
  assign head_kind = buffer_kind[head];
  assign gram_issue = head_ready && head_kind != KIND_ANCHOR;
  assign pop = head_ready && (head_kind == KIND_ANCHOR || quarter == 2'd3);
  assign head_quarter = row_store[head][96*quarter +: 96];
  assign anchor_quarter = pivot_store[96*quarter +: 96];

  always_ff @(posedge clk) begin
    if (head_ready && head_kind == KIND_ANCHOR) begin
      anchor_layer <= buffer_layer[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter <= 2'd0;
    end else if (gram_issue) begin
      quarter <= quarter + 2'd1;
    end
  end

  // Register Gram operands
  logic        gram_valid;
  logic        gram_first;
  logic        gram_last;
  logic [5:0]  gram_pair;
  logic [95:0] gram_left;
  logic [95:0] gram_right;

  assign gram_left = (head_kind == KIND_DIAGONAL) ? head_quarter : anchor_quarter;
  assign gram_right = head_quarter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_valid <= 1'b0;
    end else begin
      gram_valid <= gram_issue;
    end
  end

  always_ff @(posedge clk) begin
    gram_first <= quarter == 2'd0;
    gram_last <= quarter == 2'd3;
    gram_pair <= (head_kind == KIND_DIAGONAL) ? {buffer_layer[head], buffer_layer[head]} : {anchor_layer, buffer_layer[head]};
  end

  // Gram results, from the accumulator below
  logic               gram_out_valid;
  logic [5:0]         gram_out_pair;
  logic signed [28:0] gram_re;
  logic signed [28:0] gram_im;
  logic               gram_diagonal;

  assign gram_diagonal = gram_out_pair[5:3] == gram_out_pair[2:0];

  // Diagonal: Gram output, bit lengths, scale, sum with the rho term
  logic [3:0]        diagonal_valid;
  logic [2:0]        diagonal_layer [0:3];
  logic [27:0]       diagonal_gram [0:1];
  logic [4:0]        gram_length;
  logic signed [7:0] rho_bits;
  logic signed [4:0] layer_shift;
  logic signed [7:0] dia_shift;
  logic [29:0]       dia_wide;
  logic signed [7:0] diagonal_length;
  logic signed [5:0] diagonal_scale [1:3];
  logic signed [7:0] rho_shift;
  logic [15:0]       gram_part;
  logic [15:0]       rho_part;
  logic [16:0]       scaled_diagonal;

  assign layer_shift = shifts[5*gram_out_pair[2:0] +: 5];
  assign dia_shift = 8'sd8 - 8'(layer_shift) - 8'(layer_shift);
  assign dia_wide = {2'd0, gram_re[27:0]} << 2'(-dia_shift);

  always_ff @(posedge clk) begin
    diagonal_layer[0] <= gram_out_pair[2:0];
    diagonal_gram[0] <= gram_re[27:0];
    gram_length <= bit_length(gram_re[27:0]);
    rho_bits <= (rho_mant == 12'd0) ? 8'sd0 : 8'(rho_length) - 8'(layer_shift) - 8'(layer_shift);
    rho_shift <= 8'(layer_shift) + 8'(layer_shift) - 8'(rho_exp);
    if (dia_shift <= 0) begin
      dia_data <= 32'(dia_wide);
    end else begin
      dia_data <= 32'(((gram_re[27:0] >> 5'(dia_shift - 8'sd1)) + 28'd1) >> 1);
    end
    dia_layer <= gram_out_pair[2:0];
  end

  assign dia_valid = diagonal_valid[0];
  assign dia_slot = slot;
  assign diagonal_length = (rho_bits > $signed({3'd0, gram_length})) ? rho_bits : $signed({3'd0, gram_length});

  logic signed [7:0] rho_shift_scaled;

  always_ff @(posedge clk) begin
    diagonal_layer[1] <= diagonal_layer[0];
    diagonal_gram[1] <= diagonal_gram[0];
    diagonal_scale[1] <= 6'((diagonal_length - 8'sd14) >>> 1);
    rho_shift_scaled <= rho_shift;
  end

  // Shift both terms by 2 c_u; each stays below 2^15 by the choice of c_u
  logic signed [7:0] two_scale;
  logic signed [7:0] rho_amount;

  assign two_scale = 8'(diagonal_scale[1]) <<< 1;
  assign rho_amount = rho_shift_scaled + two_scale;

  always_ff @(posedge clk) begin
    diagonal_layer[2] <= diagonal_layer[1];
    diagonal_scale[2] <= diagonal_scale[1];
    if (two_scale <= 0) begin
      gram_part <= 16'(diagonal_gram[1] << 4'(-two_scale));
    end else if (two_scale > 8'sd29) begin
      gram_part <= 16'd0;
    end else begin
      gram_part <= 16'(((diagonal_gram[1] >> 5'(two_scale - 8'sd1)) + 28'd1) >> 1);
    end
    if (rho_amount <= 0) begin
      rho_part <= 16'({4'd0, rho_mant} << 4'((rho_amount < -8'sd15) ? 8'sd15 : -rho_amount));
    end else if (rho_amount > 8'sd13) begin
      rho_part <= 16'd0;
    end else begin
      rho_part <= 16'(((rho_mant >> 4'(rho_amount - 8'sd1)) + 12'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    diagonal_layer[3] <= diagonal_layer[2];
    diagonal_scale[3] <= diagonal_scale[2];
    scaled_diagonal <= {1'b0, gram_part} + {1'b0, rho_part};
  end

  // Off-diagonal: scale by 2^-(c_u + c_v)
  logic               offdiagonal_valid;
  logic [5:0]         offdiagonal_address;
  logic signed [28:0] offdiagonal_re;
  logic signed [28:0] offdiagonal_im;
  logic signed [6:0]  offdiagonal_shift;

  always_ff @(posedge clk) begin
    offdiagonal_address <= element(gram_out_pair[5:3], gram_out_pair[2:0]);
    offdiagonal_re <= gram_re;
    offdiagonal_im <= gram_im;
    offdiagonal_shift <= 7'(widen(scale[gram_out_pair[5:3]])) + 7'(widen(scale[gram_out_pair[2:0]]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal_valid <= 4'd0;
      offdiagonal_valid <= 1'b0;
    end else begin
      diagonal_valid <= {diagonal_valid[2:0], gram_out_valid && gram_diagonal};
      offdiagonal_valid <= gram_out_valid && !gram_diagonal;
    end
  end

  // Matched-filter shift t from the largest row sum of |Re G'| + |Im G'|,
  // each element weighted by 2^(s_v - s_max) and floored
  logic [3:0][4:0]    pair_largest;
  logic signed [4:0]  largest_shift;
  logic [3:0]         bound_valid;
  logic [2:0]         bound_row [0:2];
  logic [2:0]         bound_column [0:3];
  logic [3:1]         bound_diagonal;
  logic [27:0]        bound_re;
  logic [27:0]        bound_im;
  logic [28:0]        bound_sum;
  logic [3:0]         row_drop;
  logic [3:0]         column_drop;
  logic [28:0]        row_term;
  logic [28:0]        column_term;
  logic               bound_update_valid;
  logic [2:0]         bound_update_row;
  logic [28:0]        bound_update_term;
  logic [28:0]        mirror_term;
  logic [31:0]        bound_update_operand;
  logic [2:0]         bound_index;
  logic [31:0]        bound_next;
  logic [31:0]        row_bound [0:7];
  logic               bound_written_valid;
  logic [31:0]        bound_written;
  logic [31:0]        bound_largest;
  logic [6:0]         bound_size;
  logic signed [7:0]  channel_shift;
  logic signed [7:0]  rho_shift_term;
  logic               rho_present;
  logic [5:0]         filter_shift;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_largest[p] <= larger($signed(shifts[10*p +: 5]), $signed(shifts[10*p + 5 +: 5]));
    end
    largest_shift <= larger(larger($signed(pair_largest[0]), $signed(pair_largest[1])),
                            larger($signed(pair_largest[2]), $signed(pair_largest[3])));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 4'd0;
      bound_update_valid <= 1'b0;
      bound_written_valid <= 1'b0;
    end else begin
      bound_valid <= {bound_valid[2:0], gram_out_valid};
      bound_update_valid <= bound_valid[2] || (bound_valid[3] && !bound_diagonal[3]);
      bound_written_valid <= bound_update_valid;
    end
  end

  // Take the magnitudes, their sum, then the two weighted terms
  always_ff @(posedge clk) begin
    bound_row[0] <= gram_out_pair[5:3];
    bound_column[0] <= gram_out_pair[2:0];
    bound_re <= gram_re[28] ? 28'(-gram_re) : gram_re[27:0];
    bound_im <= gram_im[28] ? 28'(-gram_im) : gram_im[27:0];
  end

  always_ff @(posedge clk) begin
    bound_row[1] <= bound_row[0];
    bound_column[1] <= bound_column[0];
    bound_diagonal[1] <= bound_row[0] == bound_column[0];
    bound_sum <= {1'b0, bound_re} + {1'b0, bound_im};
    row_drop <= 4'(largest_shift - $signed(shifts[5*bound_column[0] +: 5]));
    column_drop <= 4'(largest_shift - $signed(shifts[5*bound_row[0] +: 5]));
  end

  always_ff @(posedge clk) begin
    bound_row[2] <= bound_row[1];
    bound_column[2] <= bound_column[1];
    bound_column[3] <= bound_column[2];
    bound_diagonal[2] <= bound_diagonal[1];
    bound_diagonal[3] <= bound_diagonal[2];
    row_term <= bound_sum >> row_drop;
    column_term <= bound_sum >> column_drop;
  end

  // Add the term to its row, then the mirrored term to the column's row. Gram
  // elements come at least four cycles apart, so one adder serves both.
  assign bound_index = bound_valid[2] ? bound_row[2] : bound_column[3];

  always_ff @(posedge clk) begin
    bound_update_row <= bound_index;
    bound_update_operand <= row_bound[bound_index];
    if (bound_valid[2]) begin
      bound_update_term <= row_term;
      mirror_term <= column_term;
    end else begin
      bound_update_term <= mirror_term;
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

  // A Gram element within three cycles of the last would read a row before its update.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(gram_out_valid && (bound_valid[1:0] != 2'd0)));
`endif

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (start && start_ready) begin
        row_bound[r] <= 32'd0;
      end else if (bound_update_valid && bound_update_row == 3'(r)) begin
        row_bound[r] <= bound_next;
      end
    end
  end

  assign bound_next = bound_update_operand + 32'(bound_update_term);

  // Keep the largest sum written. Row sums only grow, so this is the largest
  // final row sum once the last Gram element is in.
  always_ff @(posedge clk) begin
    bound_written <= bound_next;
    if (start && start_ready) begin
      bound_largest <= 32'd0;
    end else if (bound_written_valid && (bound_written > bound_largest)) begin
      bound_largest <= bound_written;
    end
    bound_size <= bound_length(bound_largest);
  end

  // Form t = max(length + s_max - 19 + upper, -1), then the rho term and the limit 31
  always_ff @(posedge clk) begin
    channel_shift <= 8'(bound_size[5:0]) + 8'(largest_shift) - 8'sd19 + 8'(bound_size[6]);
    rho_shift_term <= 8'(rho_length) - 8'(largest_shift) - 8'sd16;
    rho_present <= rho_mant != 12'd0;
  end

  always_ff @(posedge clk) begin
    if (rho_present && rho_shift_term > 8'sd31) begin
      filter_shift <= 6'd31;
    end else if (rho_present && rho_shift_term > channel_shift && rho_shift_term > -8'sd1) begin
      filter_shift <= rho_shift_term[5:0];
    end else if (channel_shift > -8'sd1) begin
      filter_shift <= channel_shift[5:0];
    end else begin
      filter_shift <= 6'h3F;
    end
  end

  // Sweep issue: the row of pivot k, then the 28 updates
  logic [2:0]  next_pivot;
  logic [2:0]  row_column;
  logic [2:0]  update_x;
  logic [2:0]  update_y;
  logic [2:0]  update_row;
  logic [2:0]  update_column;
  logic        row_issue;
  logic        update_issue;
  logic        sweep_issue;
  logic [7:0]  row_ready;
  logic        reciprocal_valid;
  logic [23:0] reciprocal;
  logic [47:0] column [0:7];
  logic [47:0] row_values [0:7];
  logic        column_write;
  logic        row_value_write;
  logic [2:0]  row_value_index;
  logic [47:0] row_value;

  // The sweep keeps the pivot column where the Gram kept its anchor row, and
  // the pivot row and the output row in the two row buffers, which are idle
  // after the Gram.
  for (genvar j = 0; j < 8; j++) begin : g_stored_row
    assign column[j] = pivot_store[48*j +: 48];
    assign row_values[j] = row_store[1][48*j +: 48];
  end

  assign next_pivot = pivot + 3'd1;
  assign row_column = next_pivot + step[2:0];
  assign update_x = next_pivot + first_index;
  assign update_y = next_pivot + second_index;
  assign update_row = (update_x <= update_y) ? update_x : update_y;
  assign update_column = (update_x <= update_y) ? update_y : update_x;

  logic [63:0] pending_wide;

  assign pending_wide = {28'd0, pending};
  assign row_issue = state == PIVOT_ROW && reciprocal_valid && !pending_wide[read_address];
  assign update_issue = state == PIVOT_UPDATE && !pending_wide[read_address] && row_ready[update_column];
  assign sweep_issue = row_issue || update_issue;

  // Register the read address from the next counter values, so that the
  // element read starts from a flop.
  logic [2:0] output_row;
  logic [2:0] output_column;
  logic [2:0] row_column_next;
  logic [2:0] update_x_next;
  logic [2:0] update_y_next;
  logic [2:0] update_row_next;
  logic [2:0] update_column_next;
  logic [2:0] output_row_next;
  logic [2:0] output_column_next;
  logic [5:0] read_address_next;

  assign output_row = {first_index[1:0], step[3]};
  assign output_column = step[2:0];
  assign row_column_next = pivot_next + 3'd1 + step_next[2:0];
  assign update_x_next = pivot_next + 3'd1 + first_index_next;
  assign update_y_next = pivot_next + 3'd1 + second_index_next;
  assign update_row_next = (update_x_next <= update_y_next) ? update_x_next : update_y_next;
  assign update_column_next = (update_x_next <= update_y_next) ? update_y_next : update_x_next;
  assign output_row_next = {first_index_next[1:0], step_next[3]};
  assign output_column_next = step_next[2:0];

  always_comb begin
    case (state_next)
      PIVOT_ROW: read_address_next = (row_column_next >= pivot_next) ? element(pivot_next, row_column_next) : element(row_column_next, pivot_next);
      OUTPUT_BUILD: read_address_next = (output_column_next >= output_row_next) ? element(output_row_next, output_column_next) : element(output_column_next, output_row_next);
      default: read_address_next = element(update_row_next, update_column_next);
    endcase
  end

  always_ff @(posedge clk) begin
    read_address <= read_address_next;
  end

  // Carry control and the old element beside the multipliers
  // Fields from the top: valid, row kind, diagonal, conjugate on write, start divider, last pivot, address, row, column
  localparam int CONTROL_WIDTH = 18;
  localparam int SWEEP_DEPTH = 7;
  logic [CONTROL_WIDTH-1:0] control [1:SWEEP_DEPTH];
  logic [CONTROL_WIDTH-1:0] issue_control;
  logic [47:0]              old_value [1:SWEEP_DEPTH-1];
  logic [2:0]               issue_row;
  logic [2:0]               issue_column;

  assign issue_row = row_issue ? ((row_column >= pivot) ? pivot : row_column) : update_row;
  assign issue_column = row_issue ? ((row_column >= pivot) ? row_column : pivot) : update_column;
  assign issue_control = {
    sweep_issue,
    row_issue,
    update_issue && update_row == update_column,
    row_issue && row_column < pivot,
    update_issue && first_index == 3'd0 && second_index == 3'd0 && pivot != 3'd7,
    pivot == 3'd7,
    read_address,
    issue_row,
    issue_column
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= SWEEP_DEPTH; s++) begin
        control[s] <= '0;
      end
    end else begin
      control[1] <= issue_control;
      for (int s = 2; s <= SWEEP_DEPTH; s++) begin
        control[s] <= control[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    old_value[1] <= read_data;
    for (int s = 2; s < SWEEP_DEPTH; s++) begin
      old_value[s] <= old_value[s-1];
    end
  end

  // Register raw operands and apply the conjugate one stage later
  logic [47:0] raw_a;
  logic [47:0] raw_b;
  logic        raw_conjugate;
  logic        raw_pivot_element;
  logic        raw_row_kind;
  logic [2:0]  raw_index;

  always_ff @(posedge clk) begin
    raw_row_kind <= row_issue;
    raw_index <= row_column;
    raw_pivot_element <= row_issue && row_column == pivot;
    if (row_issue) begin
      raw_a <= read_data;
      raw_b <= {24'd0, reciprocal};
      raw_conjugate <= row_column < pivot;
    end else begin
      raw_a <= column[update_row];
      raw_b <= row_values[update_column];
      raw_conjugate <= 1'b1;
    end
  end

  logic [47:0] operand_a;
  logic [47:0] operand_b;
  logic [47:0] conjugated;

  // The pivot element multiplies R by -2^15, which writes -R in its place.
  assign conjugated = raw_conjugate ? conjugate(raw_a) : raw_a;
  assign operand_a = raw_pivot_element ? {24'd0, 24'hFF_8000} : conjugated;
  assign operand_b = raw_b;

  assign column_write = raw_row_kind && !raw_pivot_element;

  always_ff @(posedge clk) begin
    if (head_ready && head_kind == KIND_ANCHOR) begin
      pivot_store <= row_store[head];
    end else if (column_write) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (raw_index == 3'(lane)) begin
          pivot_store[48*lane +: 48] <= conjugated;
        end
      end
    end
  end

  // Load the sixteen multiplier operands from the Gram or the sweep
  logic [12:0]        multiplier_x [0:15];
  logic [12:0]        multiplier_y [0:15];
  logic signed [25:0] multiplier_product [0:15];
  logic [16*26-1:0]   pieces;
  logic [23:0]        sweep_left [0:3];
  logic [23:0]        sweep_right [0:3];

  assign sweep_left[0] = operand_a[23:0];
  assign sweep_right[0] = operand_b[23:0];
  assign sweep_left[1] = operand_a[47:24];
  assign sweep_right[1] = operand_b[47:24];
  assign sweep_left[2] = operand_a[23:0];
  assign sweep_right[2] = operand_b[47:24];
  assign sweep_left[3] = operand_a[47:24];
  assign sweep_right[3] = operand_b[23:0];

  genvar n;
  generate
    for (n = 0; n < 4; n++) begin : g_operand
      always_ff @(posedge clk) begin
        if (gram_issue) begin
          multiplier_x[4*n] <= 13'(signed'(gram_left[24*n +: 12]));
          multiplier_y[4*n] <= 13'(signed'(gram_right[24*n +: 12]));
          multiplier_x[4*n+1] <= 13'(signed'(gram_left[24*n+12 +: 12]));
          multiplier_y[4*n+1] <= 13'(signed'(gram_right[24*n+12 +: 12]));
          multiplier_x[4*n+2] <= 13'(signed'(gram_left[24*n +: 12]));
          multiplier_y[4*n+2] <= 13'(signed'(gram_right[24*n+12 +: 12]));
          multiplier_x[4*n+3] <= 13'(signed'(gram_left[24*n+12 +: 12]));
          multiplier_y[4*n+3] <= 13'(signed'(gram_right[24*n +: 12]));
        end else begin
          multiplier_x[4*n] <= {sweep_left[n][23], sweep_left[n][23:12]};
          multiplier_y[4*n] <= {sweep_right[n][23], sweep_right[n][23:12]};
          multiplier_x[4*n+1] <= {sweep_left[n][23], sweep_left[n][23:12]};
          multiplier_y[4*n+1] <= {1'b0, sweep_right[n][11:0]};
          multiplier_x[4*n+2] <= {1'b0, sweep_left[n][11:0]};
          multiplier_y[4*n+2] <= {sweep_right[n][23], sweep_right[n][23:12]};
          multiplier_x[4*n+3] <= {1'b0, sweep_left[n][11:0]};
          multiplier_y[4*n+3] <= {1'b0, sweep_right[n][11:0]};
        end
      end
    end
    for (n = 0; n < 16; n++) begin : g_multiplier
      mud_inv_multiplier u_multiplier (
        .clk     (clk),
        .x       (multiplier_x[n]),
        .y       (multiplier_y[n]),
        .product (multiplier_product[n])
      );
      assign pieces[26*n +: 26] = multiplier_product[n];
    end
  endgenerate

  // Accumulate Gram elements
  mud_inv_gram u_gram (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (gram_valid),
    .in_first    (gram_first),
    .in_last     (gram_last),
    .in_address  (gram_pair),
    .pieces      (pieces),
    .out_valid   (gram_out_valid),
    .out_address (gram_out_pair),
    .out_re      (gram_re),
    .out_im      (gram_im)
  );

  // Combine the sweep product
  logic signed [48:0] product_re;
  logic signed [48:0] product_im;

  mud_inv_cmul u_cmul (
    .clk    (clk),
    .pieces (pieces),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  // Round the product by 2^-15
  logic signed [34:0] rounded_re;
  logic signed [34:0] rounded_im;
  logic signed [34:0] half_re;
  logic signed [34:0] half_im;

  assign half_re = 35'(product_re >>> 14) + 35'sd1;
  assign half_im = 35'(product_im >>> 14) + 35'sd1;

  always_ff @(posedge clk) begin
    rounded_re <= half_re >>> 1;
    rounded_im <= half_im >>> 1;
  end

  // Subtract, saturate and register the result
  logic        result_row_kind;
  logic        result_diagonal;
  logic        result_conjugate;
  logic [47:0] result_old;
  logic [23:0] result_re;
  logic [23:0] result_im;

  assign result_row_kind = control[SWEEP_DEPTH-1][16];
  assign result_diagonal = control[SWEEP_DEPTH-1][15];
  assign result_conjugate = control[SWEEP_DEPTH-1][14];
  assign result_old = old_value[SWEEP_DEPTH-1];

  logic        sweep_valid;
  logic        sweep_row_kind;
  logic        sweep_start_divider;
  logic        sweep_last;
  logic [5:0]  sweep_address;
  logic [2:0]  sweep_row;
  logic [2:0]  sweep_column;
  logic [47:0] sweep_value;

  assign sweep_valid = control[SWEEP_DEPTH][17];
  assign sweep_row_kind = control[SWEEP_DEPTH][16];
  assign sweep_start_divider = control[SWEEP_DEPTH][13];
  assign sweep_last = control[SWEEP_DEPTH][12];
  assign sweep_address = control[SWEEP_DEPTH][11:6];
  assign sweep_row = control[SWEEP_DEPTH][5:3];
  assign sweep_column = control[SWEEP_DEPTH][2:0];

  always_comb begin
    if (result_row_kind) begin
      result_re = saturate_word(36'(rounded_re));
      result_im = result_conjugate ? saturate_word(-36'(rounded_im)) : saturate_word(36'(rounded_im));
    end else begin
      result_re = saturate_word(36'(signed'(result_old[23:0])) - 36'(rounded_re));
      result_im = result_diagonal ? 24'd0 : saturate_word(36'(signed'(result_old[47:24])) - 36'(rounded_im));
    end
  end

  always_ff @(posedge clk) begin
    sweep_value <= {result_im, result_re};
  end

  // Write the element store through one port
  logic        write_enable;
  logic [5:0]  write_address;
  logic [47:0] write_data;

  always_comb begin
    write_enable = 1'b1;
    if (diagonal_valid[3]) begin
      write_address = element(diagonal_layer[3], diagonal_layer[3]);
      write_data = {31'd0, scaled_diagonal};
    end else if (offdiagonal_valid) begin
      write_address = offdiagonal_address;
      write_data = {scale_part(offdiagonal_im, offdiagonal_shift), scale_part(offdiagonal_re, offdiagonal_shift)};
    end else begin
      write_enable = sweep_valid;
      write_address = sweep_address;
      write_data = sweep_value;
    end
  end

  // Keep no imaginary part on the diagonal, where it is always zero
  for (genvar e = 0; e < 36; e++) begin : g_element
    always_ff @(posedge clk) begin
      if (write_enable && write_address == 6'(e)) begin
        matrix_re[e] <= write_data[23:0];
      end
    end

    if (e == 0 || e == 8 || e == 15 || e == 21 || e == 26 || e == 30 || e == 33 || e == 35) begin : g_diagonal
      assign matrix_im[e] = 24'd0;
    end else begin : g_offdiagonal
      always_ff @(posedge clk) begin
        if (write_enable && write_address == 6'(e)) begin
          matrix_im[e] <= write_data[47:24];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diagonal_valid[3]) begin
      scale[diagonal_layer[3]] <= diagonal_scale[3];
    end
  end

  // Keep the pivot row for the updates, undoing the conjugate of a lower write
  assign row_value_write = sweep_valid && sweep_row_kind;
  assign row_value_index = (sweep_row == pivot) ? sweep_column : sweep_row;
  assign row_value = (sweep_row == pivot) ? sweep_value : conjugate(sweep_value);

  // Track hazards on elements and on row values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      row_ready <= '0;
    end else begin
      if (sweep_issue) begin
        pending[read_address] <= 1'b1;
      end
      if (sweep_valid) begin
        pending[sweep_address] <= 1'b0;
      end
      if (update_issue && first_index == 3'd6) begin
        row_ready <= '0;
      end else if (sweep_valid && sweep_row_kind) begin
        row_ready[sweep_row == pivot ? sweep_column : sweep_row] <= 1'b1;
      end
    end
  end

  // Reciprocal of each pivot
  logic               divider_start;
  logic signed [23:0] divider_pivot;

  assign divider_start = diagonal_valid[3] && diagonal_layer[3] == 3'd0 || sweep_valid && sweep_start_divider;
  assign divider_pivot = (sweep_valid && sweep_start_divider) ? sweep_value[23:0] : {7'd0, scaled_diagonal};

  mud_inv_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divider_start),
    .pivot      (divider_pivot),
    .valid      (reciprocal_valid),
    .reciprocal (reciprocal)
  );

  // Track the largest part of the last pivot for the block exponent
  logic              position_valid;
  logic              position_re_found;
  logic              position_im_found;
  logic signed [7:0] position_re;
  logic signed [7:0] position_im;
  logic [4:0]        size_re;
  logic [4:0]        size_im;
  logic signed [7:0] scale_sum;
  logic              largest_found;
  logic signed [7:0] largest;
  logic              candidate_found;
  logic signed [7:0] candidate;

  assign size_re = sign_size(sweep_value[23:0]);
  assign size_im = sign_size(sweep_value[47:24]);
  assign scale_sum = widen(scale[sweep_row]) + widen(scale[sweep_column]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= sweep_valid && sweep_last;
    end
  end

  always_ff @(posedge clk) begin
    position_re_found <= size_re != 5'd0;
    position_im_found <= size_im != 5'd0;
    position_re <= 8'(size_re) - scale_sum;
    position_im <= 8'(size_im) - scale_sum;
  end

  always_comb begin
    candidate_found = largest_found;
    candidate = largest;
    if (position_re_found && (!candidate_found || position_re > candidate)) begin
      candidate_found = 1'b1;
      candidate = position_re;
    end
    if (position_im_found && (!candidate_found || position_im > candidate)) begin
      candidate_found = 1'b1;
      candidate = position_im;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      largest_found <= 1'b0;
      largest <= 8'sd0;
    end else if (position_valid) begin
      largest_found <= candidate_found;
      largest <= candidate;
    end
  end

  logic signed [8:0] exponent_wide;
  logic [5:0]        exponent;

  assign exponent_wide = 9'sd41 - 9'(largest);

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      if (!largest_found || exponent_wide > 9'sd63) begin
        exponent <= 6'd63;
      end else if (exponent_wide < 9'sd0) begin
        exponent <= 6'd0;
      end else begin
        exponent <= exponent_wide[5:0];
      end
    end
  end

  // Build inverse rows one mantissa a cycle
  logic              output_issue;
  logic [2:0]        output_valid;
  logic [3:0]        output_lane [0:2];
  logic [47:0]       output_raw;
  logic              output_conjugate;
  logic [47:0]       output_value;
  logic signed [7:0] output_shift [0:1];
  logic [36:0]       output_round_re;
  logic [36:0]       output_round_im;

  assign output_issue = state == OUTPUT_BUILD;

  always_ff @(posedge clk) begin
    output_lane[0] <= step;
    output_raw <= read_data;
    output_conjugate <= output_column < output_row;
    output_shift[0] <= 8'sd30 + widen(scale[output_row]) + widen(scale[output_column]) - 8'(exponent);
  end

  always_ff @(posedge clk) begin
    output_lane[1] <= output_lane[0];
    output_value <= output_conjugate ? conjugate(output_raw) : output_raw;
    output_shift[1] <= output_shift[0];
  end

  always_ff @(posedge clk) begin
    output_lane[2] <= output_lane[1];
    output_round_re <= mantissa_round(output_value[23:0], output_shift[1]);
    output_round_im <= mantissa_round(output_value[47:24], output_shift[1]);
  end

  // Fill the row buffers from the channel memory, the pivot row or the output.
  // Lanes are written through a loop, because an indexed part-select write was
  // read wrongly by one synthesis front end.
  always_ff @(posedge clk) begin
    if (chn_rd_valid && !response_pointer) begin
      row_store[0] <= chn_rd_data;
    end else if (output_valid[2]) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (output_lane[2] == 4'(lane)) begin
          row_store[0][24*lane +: 24] <= {negate_saturate(output_round_im), negate_saturate(output_round_re)};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chn_rd_valid && response_pointer) begin
      row_store[1] <= chn_rd_data;
    end else if (row_value_write) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (row_value_index == 3'(lane)) begin
          row_store[1][48*lane +: 48] <= row_value;
        end
      end
    end
  end

  assign inv_wr_data = row_store[0];

  assign inv_wr_req = state == OUTPUT_WRITE && output_valid == 3'd0;
  assign inv_wr_slot = slot;
  assign inv_wr_row = first_index[1:0];
  assign exp_slot = slot;
  assign exp_value = exponent;
  assign exp_filter_shift = filter_shift;
  assign done_slot = slot;

  // Sequence the bundle
  always_comb begin
    state_next = state;
    write_count_next = write_count;
    step_next = step;
    pivot_next = pivot;
    first_index_next = first_index;
    second_index_next = second_index;
    output_valid_next = {output_valid[1:0], output_issue};
    exp_valid_next = 1'b0;
    done_next = 1'b0;
    if (diagonal_valid[3] || offdiagonal_valid) begin
      write_count_next = write_count + 6'd1;
    end
    case (state)
      IDLE: begin
        if (start) begin
          state_next = GRAM;
          write_count_next = 6'd0;
        end
      end
      GRAM: begin
        if (write_count == 6'd36) begin
          state_next = PIVOT_ROW;
          pivot_next = 3'd0;
          step_next = 4'd0;
        end
      end
      PIVOT_ROW: begin
        if (row_issue) begin
          step_next = step + 4'd1;
          if (step[2:0] == 3'd7) begin
            state_next = PIVOT_UPDATE;
            first_index_next = 3'd0;
            second_index_next = 3'd0;
          end
        end
      end
      PIVOT_UPDATE: begin
        if (update_issue) begin
          if (second_index == 3'd6) begin
            first_index_next = first_index + 3'd1;
            second_index_next = first_index + 3'd1;
            if (first_index == 3'd6) begin
              pivot_next = pivot + 3'd1;
              step_next = 4'd0;
              state_next = (pivot == 3'd7) ? DRAIN : PIVOT_ROW;
            end
          end else begin
            second_index_next = second_index + 3'd1;
          end
        end
      end
      DRAIN: begin
        if (pending == '0 && !position_valid) begin
          state_next = OUTPUT_BUILD;
          exp_valid_next = 1'b1;
          first_index_next = 3'd0;
          step_next = 4'd0;
        end
      end
      OUTPUT_BUILD: begin
        step_next = step + 4'd1;
        if (step == 4'd15) begin
          state_next = OUTPUT_WRITE;
        end
      end
      OUTPUT_WRITE: begin
        if (inv_wr_req && inv_wr_grant) begin
          first_index_next = first_index + 3'd1;
          step_next = 4'd0;
          state_next = (first_index == 3'd3) ? FINISH : OUTPUT_BUILD;
        end
      end
      default: begin
        done_next = 1'b1;
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_count <= 6'd0;
      step <= 4'd0;
      pivot <= 3'd0;
      first_index <= 3'd0;
      second_index <= 3'd0;
      output_valid <= 3'd0;
      exp_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= state_next;
      write_count <= write_count_next;
      step <= step_next;
      pivot <= pivot_next;
      first_index <= first_index_next;
      second_index <= second_index_next;
      output_valid <= output_valid_next;
      exp_valid <= exp_valid_next;
      done <= done_next;
    end
  end

endmodule
