// Physical slot free list
module mud_slot_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       allocate,
  input  logic [5:0] allocate_slot,
  input  logic       release_valid,
  input  logic [5:0] release_slot,
  output logic [5:0] free_slot,
  output logic       slot_available,
  output logic [6:0] free_count
);

  logic [63:0] free_map;
  logic [63:0] free_map_next;
  logic [5:0]  lowest;

  // update the map
  always_comb begin
    free_map_next = free_map;
    if (allocate) begin
      free_map_next[allocate_slot] = 1'b0;
    end
    if (release_valid) begin
      free_map_next[release_slot] = 1'b1;
    end
  end

  logic map_clk;

  mud_clock_gate u_map_gate (
    .clk     (clk),
    .en      (allocate || release_valid || !rst_n),
    .test_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 7'd64;
    end else begin
      free_map <= free_map_next;
      if (allocate && !release_valid) begin
        free_count <= free_count - 1'b1;
      end else if (release_valid && !allocate) begin
        free_count <= free_count + 1'b1;
      end
    end
  end

  // find the lowest free slot
  always_comb begin
    lowest = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (free_map[i]) begin
        lowest = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= 6'd0;
    end else begin
      free_slot <= lowest;
    end
  end

  assign slot_available = (free_count != 7'd0);

endmodule
