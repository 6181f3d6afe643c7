module hbin_coarse_store (
  input  logic                 clk,
  input  logic                 rst_local_n,
  input  logic                 clear,
  input  logic [15:0]          z_min,
  input  logic [15:0]          z_max,
  input  logic [16:0]          widen_tiles,
  input  logic [3:0]           lane_valid,
  input  logic [3:0][4:0]      lane_tile,
  output logic [3:0][31:0]     lane_bound
);

  localparam int TILES = 17;
  localparam logic [31:0] EMPTY_BOUND = {16'h0000, 16'hffff};

  function automatic logic [31:0] widen(logic [31:0] bound, logic [15:0] low, logic [15:0] high);
    logic [15:0] bound_low;
    logic [15:0] bound_high;
    bound_low = bound[15:0];
    bound_high = bound[31:16];
    if (low < bound_low) begin
      bound_low = low;
    end
    if (high > bound_high) begin
      bound_high = high;
    end
    return {bound_high, bound_low};
  endfunction

  // lane k only ever reads the level 2 tiles of parity k, and lane 0 also the level 3 tile
  function automatic logic lane_reads(int lane, int tile);
    if (tile == TILES - 1) begin
      return lane == 0;
    end
    return tile[2] == lane[1] && tile[0] == lane[0];
  endfunction

  // tile bounds
  logic [TILES-1:0][31:0] bound;
  logic [TILES-1:0][31:0] bound_next;

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      bound_next[i] = bound[i];
      if (widen_tiles[i]) begin
        bound_next[i] = widen(bound[i], z_min, z_max);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || clear) begin
      bound <= {TILES{EMPTY_BOUND}};
    end else begin
      bound <= bound_next;
    end
  end

  // lane results, three cycles behind the update
  // The tile is registered and read from the bound register in the next cycle,
  // which by then holds this slot's widening, so the select stays off the
  // widening path.
  logic [3:0][4:0]  tile_stage_1;
  logic [3:0][31:0] lane_next;
  logic [3:0][31:0] lane_stage_2;
  logic [3:0][31:0] lane_stage_3;

  always_ff @(posedge clk) begin
    tile_stage_1 <= lane_tile;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_next[k] = '0;
      for (int i = 0; i < TILES; i++) begin
        if (lane_reads(k, i) && tile_stage_1[k] == 5'(i)) begin
          lane_next[k] = bound[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_stage_2 <= lane_next;
    lane_stage_3 <= lane_stage_2;
    lane_bound <= lane_stage_3;
  end

  // a lane reads its tile after the widening of its own slot
  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (!lane_valid[k] || (lane_tile[k] < 5'(TILES) && widen_tiles[lane_tile[k]]));
        assert (!lane_valid[k] || lane_reads(k, int'(lane_tile[k])));
      end
    end
  end

endmodule
