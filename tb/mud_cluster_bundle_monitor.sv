// Cluster bundle schedule monitor

module mud_cluster_bundle_monitor (
  input logic       clk_core,
  input logic       rst_n,
  input logic       chn_valid,
  input logic       chn_header,
  input logic [1:0] chn_quarter,
  input logic       seq_frame,
  input logic       dia_valid,
  input logic [5:0] dia_slot,
  input logic [2:0] dia_layer,
  input logic       dia_done,
  input logic [5:0] dia_done_slot
);

  localparam longint FREE_CYCLES = 548;
  localparam longint LIMIT_CYCLES = 750;
  localparam longint START_GAP = 15;
  localparam longint FRAME_REACH = 20;
  localparam int     ROW_REACH = 10;

  longint now = 0;
  bit     armed = 1'b0;
  bit     reset_last = 1'b0;
  longint reset_at = 0;

  // Bundle in the engine, from its first diagonal
  bit       bundle_open = 1'b0;
  logic [5:0] bundle_slot;
  int       bundle_layers;
  longint   bundle_first;
  bit       bundle_framed;
  int       bundle_rows;
  bit       bundle_late;
  bit       done_seen = 1'b0;
  longint   done_at = 0;
  longint   frame_at = -1000;

  logic [ROW_REACH-1:0] row_history = '0;
  bit     row_end;
  bit     checked;
  longint cycles;

  assign row_end = chn_valid === 1'b1 && chn_header === 1'b0 && chn_quarter === 2'd3;

  always @(posedge clk_core) begin
    now <= now + 1;

    // Start checking at the first reset, because the power-up state is random
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
      if (!armed || reset_last)
        reset_at <= now;
    end
    checked = armed && rst_n === 1'b1 && now > reset_at + 1;

    if (rst_n === 1'b0) begin
      bundle_open <= 1'b0;
      done_seen <= 1'b0;
    end else if (checked) begin

      // Follow the diagonals of one bundle in layer order
      if (dia_valid === 1'b1) begin
        if (dia_layer == 3'd0) begin
          if (bundle_open)
            $error("%m: slot %0d starts before the inverse of slot %0d is done", dia_slot, bundle_slot);
          if (done_seen && now < done_at + START_GAP)
            $error("%m: slot %0d gives its first diagonal %0d cycles after the last dia_done, at least %0d expected", dia_slot, now - done_at, START_GAP);
          bundle_open <= 1'b1;
          bundle_slot <= dia_slot;
          bundle_layers <= 1;
          bundle_first <= now;
          bundle_framed <= now < frame_at + FRAME_REACH || seq_frame === 1'b1;
          bundle_rows <= $countones(row_history) + int'(row_end);
          bundle_late <= 1'b0;
        end else if (!bundle_open || dia_slot != bundle_slot || int'(dia_layer) != bundle_layers) begin
          $error("%m: diagonal of layer %0d, slot %0d, out of order", dia_layer, dia_slot);
        end else begin
          bundle_layers <= bundle_layers + 1;
        end
      end

      // Count what can take the engine's memory cycles
      if (bundle_open && !(dia_valid === 1'b1 && dia_layer == 3'd0)) begin
        if (seq_frame === 1'b1)
          bundle_framed <= 1'b1;
        if (row_end)
          bundle_rows <= bundle_rows + 1;
      end

      // Time the bundle at its done
      if (dia_done === 1'b1) begin
        cycles = now - bundle_first;
        if (!bundle_open || bundle_layers != 8 || dia_done_slot != bundle_slot) begin
          $error("%m: dia_done for slot %0d without the eight diagonals of that slot", dia_done_slot);
        end else if (cycles > LIMIT_CYCLES) begin
          $error("%m: slot %0d takes %0d cycles from its first diagonal to dia_done, beyond %0d", bundle_slot, cycles, LIMIT_CYCLES);
        end else if (!bundle_framed && seq_frame !== 1'b1
                     && (cycles < FREE_CYCLES || cycles > FREE_CYCLES + longint'(bundle_rows))) begin
          $error("%m: slot %0d takes %0d cycles from its first diagonal to dia_done with no frame running and %0d channel rows written, %0d to %0d expected",
                 bundle_slot, cycles, bundle_rows, FREE_CYCLES, FREE_CYCLES + longint'(bundle_rows));
        end
        bundle_open <= 1'b0;
        done_seen <= 1'b1;
        done_at <= now;
      end

      // Catch a bundle that never ends
      if (bundle_open && dia_done !== 1'b1 && !bundle_late && now - bundle_first > LIMIT_CYCLES) begin
        $error("%m: slot %0d has no dia_done %0d cycles after its first diagonal", bundle_slot, LIMIT_CYCLES);
        bundle_late <= 1'b1;
      end
    end

    // Outputs stay low in reset
    if (armed && rst_n === 1'b0 && now > reset_at + 1 && (dia_valid === 1'b1 || dia_done === 1'b1))
      $error("%m: dia_valid or dia_done high in reset");

    if (seq_frame === 1'b1)
      frame_at <= now;
    row_history <= {row_history[ROW_REACH-2:0], row_end};
    reset_last <= rst_n === 1'b1;
  end

endmodule
