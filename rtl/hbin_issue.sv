module hbin_issue
  import hbin_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    prim_valid,
  input  logic [1:0]              prim_kind,
  output logic                    prim_ready,
  input  logic                    packet_primitive,
  input  logic                    split_found,
  input  logic                    slot_valid,
  input  slot_t                   slot,
  input  logic                    prop_slot_valid,
  input  prop_slot_t              prop_slot,
  input  logic                    slot_dropped,
  input  logic [1:0][COALESCER_COUNT_BITS-1:0] coal_free,
  input  logic                    set_done,
  input  logic                    issue_busy,
  output logic [3:0]              lane_valid,
  output logic [3:0][1:0]         lane_target,
  output logic [3:0][1:0]         lane_bank,
  output logic [3:0][6:0]         lane_word,
  output logic [3:0]              lane_half,
  output logic [3:0][5:0]         lane_tx,
  output logic [3:0][5:0]         lane_ty,
  output logic                    issue_direction,
  output logic                    issue_clear,
  output logic [15:0]             issue_z_min,
  output logic [15:0]             issue_z_max,
  output logic                    prop_clear,
  output logic [15:0]             prop_z_min,
  output logic [15:0]             prop_z_max,
  output logic [1:0]              mid_valid,
  output logic [1:0][5:0]         mid_word,
  output logic [1:0][1:0]         mid_mask,
  output logic [1:0][1:0]         insert_valid,
  output logic [1:0][1:0][5:0]    insert_word,
  output logic [1:0][1:0][1:0]    insert_mask,
  output logic [16:0]             coarse_widen,
  output logic [3:0]              coarse_valid,
  output logic [3:0][4:0]         coarse_tile,
  output logic                    record_valid,
  output logic                    record_last,
  output logic [23:0]             record_id,
  output logic [1:0]              record_level
);

  function automatic logic [5:0] tile(logic [5:0] column, logic [1:0] level);
    case (level)
      2'd0: return column;
      2'd1: return {2'b00, column[5:2]};
      2'd2: return {4'b0000, column[5:4]};
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [1:0] half_mask(logic half);
    return half ? 2'b10 : 2'b01;
  endfunction

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sync_n;
  end

  // record-buffer credit
  // the count holds every accepted primitive that may still produce a record
  // set, from the stage-1 register to the record lanes. the ingress register
  // and the port are added on top, and a primitive found empty in stage 1
  // leaves the count one cycle later.
  logic [7:0] credit_count;
  logic [7:0] credit_held;
  logic       port_primitive;
  logic       coalescer_room;
  logic       ready_held;
  logic       ready_taken;
  logic       ready_next;

  assign credit_held = credit_count + 8'(packet_primitive) - 8'(slot_dropped);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_held - 8'(set_done);
    end
  end

  // prim_ready
  // both outcomes settle before the port does
  // each coalescer holds at most COALESCER_ADMIT live entries
  localparam int ROOM = COALESCER_ENTRIES - COALESCER_ADMIT;

  assign coalescer_room = coal_free[0] >= COALESCER_COUNT_BITS'(ROOM) && coal_free[1] >= COALESCER_COUNT_BITS'(ROOM);
  assign ready_held = !rst_local_n || (!split_found && coalescer_room && credit_held < 8'(SET_CAPACITY));
  assign ready_taken = !rst_local_n || (!split_found && coalescer_room && credit_held < 8'(SET_CAPACITY - 1));
  assign port_primitive = prim_valid && prim_ready && prim_kind == 2'd0;
  assign ready_next = port_primitive ? ready_taken : ready_held;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= ready_next;
    end
  end

  // current slot, issue copy
  slot_t      current;
  logic       current_valid;
  logic       current_primitive;
  logic       first_column;
  logic       second_column;
  logic [5:0] tile_x0;
  logic [5:0] tile_y0;
  logic [5:0] tile_x1;
  logic [5:0] tile_y1;

  assign current = slot;
  assign current_valid = slot_valid;
  assign current_primitive = current_valid && current.placed;
  assign first_column = !issue_busy;
  assign second_column = issue_busy || !current.split;

  assign tile_x0 = tile(current.tx0, current.level);
  assign tile_y0 = tile(current.ty0, current.level);
  assign tile_x1 = tile(current.tx1, current.level);
  assign tile_y1 = tile(current.ty1, current.level);

  // lane requests
  for (genvar k = 0; k < LANES; k++) begin : lane
    localparam logic COLUMN = 1'(k % 2);
    localparam logic ROW = 1'(k / 2);

    logic left;
    logic right;
    logic top;
    logic bottom;

    assign left = first_column && tile_x0[0] == COLUMN;
    assign right = second_column && tile_x1[0] == COLUMN;
    assign top = tile_y0[0] == ROW;
    assign bottom = tile_y1[0] == ROW;

    assign lane_valid[k] = current_primitive && (left || right) && (top || bottom);
    assign lane_tx[k] = left ? tile_x0 : tile_x1;
    assign lane_ty[k] = top ? tile_y0 : tile_y1;
    assign lane_bank[k] = {lane_ty[k][1], lane_tx[k][1]};
    assign lane_word[k] = {lane_ty[k][5:2], lane_tx[k][5:3]};
    assign lane_half[k] = lane_tx[k][2];

    always_comb begin
      case (current.level)
        2'd0: lane_target[k] = TARGET_FINE;
        2'd1: lane_target[k] = TARGET_MID;
        default: lane_target[k] = TARGET_COARSE;
      endcase
    end
  end

  assign issue_z_min = current.z_min;
  assign issue_z_max = current.z_max;
  assign issue_direction = current.direction;
  assign issue_clear = current_valid && current.clear;

  // current slot, propagation copy
  logic       prop_primitive;
  logic       prop_second_column;
  logic [1:0] prop_tile_x0;
  logic [1:0] prop_tile_y0;
  logic [1:0] prop_tile_x1;
  logic [1:0] prop_tile_y1;

  assign prop_primitive = prop_slot_valid && prop_slot.placed;
  assign prop_second_column = issue_busy || !prop_slot.split;

  assign prop_tile_x0 = 2'(tile(prop_slot.tx0, prop_slot.level));
  assign prop_tile_y0 = 2'(tile(prop_slot.ty0, prop_slot.level));
  assign prop_tile_x1 = 2'(tile(prop_slot.tx1, prop_slot.level));
  assign prop_tile_y1 = 2'(tile(prop_slot.ty1, prop_slot.level));

  assign prop_z_min = prop_slot.z_min;
  assign prop_z_max = prop_slot.z_max;
  assign prop_clear = prop_slot_valid && prop_slot.clear;

  // coarse-store reads
  for (genvar k = 0; k < LANES; k++) begin : coarse
    localparam logic COLUMN = 1'(k % 2);
    localparam logic ROW = 1'(k / 2);

    logic       left;
    logic       right;
    logic       top;
    logic       bottom;
    logic [1:0] tx;
    logic [1:0] ty;

    assign left = first_column && prop_tile_x0[0] == COLUMN;
    assign right = prop_second_column && prop_tile_x1[0] == COLUMN;
    assign top = prop_tile_y0[0] == ROW;
    assign bottom = prop_tile_y1[0] == ROW;
    assign tx = left ? prop_tile_x0 : prop_tile_x1;
    assign ty = top ? prop_tile_y0 : prop_tile_y1;

    assign coarse_valid[k] = prop_primitive && (left || right) && (top || bottom) && prop_slot.level[1];
    assign coarse_tile[k] = prop_slot.level == 2'd3 ? 5'd16 : {1'b0, ty, tx};
  end

  // level-1 words
  // mid bank m holds the level-1 row of parity m. a level-1 primitive updates
  // its own columns there directly, a level-0 primitive inserts a widening for
  // every level-1 column it touches.
  logic       level_0;
  logic       level_1;
  logic [3:0] column_0;
  logic [3:0] column_1;
  logic [3:0] row_0;
  logic [3:0] row_1;
  logic       same_word;
  logic [2:0] direct_pair;
  logic [1:0] direct_mask;

  assign level_0 = prop_primitive && prop_slot.level == 2'd0;
  assign level_1 = prop_primitive && prop_slot.level == 2'd1;
  assign column_0 = prop_slot.tx0[5:2];
  assign column_1 = prop_slot.tx1[5:2];
  assign row_0 = prop_slot.ty0[5:2];
  assign row_1 = prop_slot.ty1[5:2];
  assign same_word = column_0[3:1] == column_1[3:1];
  assign direct_pair = first_column ? column_0[3:1] : column_1[3:1];
  assign direct_mask = (first_column ? half_mask(column_0[0]) : 2'b00) | (prop_second_column ? half_mask(column_1[0]) : 2'b00);

  for (genvar m = 0; m < MID_BANKS; m++) begin : mid
    localparam logic PARITY = 1'(m);

    logic       row_hit;
    logic [2:0] row_pair;

    assign row_hit = row_0[0] == PARITY || row_1[0] == PARITY;
    assign row_pair = row_0[0] == PARITY ? row_0[3:1] : row_1[3:1];

    assign mid_valid[m] = level_1 && row_hit;
    assign mid_word[m] = {row_pair, direct_pair};
    assign mid_mask[m] = mid_valid[m] ? direct_mask : 2'b00;

    assign insert_valid[m][0] = level_0 && row_hit;
    assign insert_word[m][0] = {row_pair, column_0[3:1]};
    assign insert_mask[m][0] = half_mask(column_0[0]) | (same_word ? half_mask(column_1[0]) : 2'b00);

    assign insert_valid[m][1] = level_0 && row_hit && !same_word;
    assign insert_word[m][1] = {row_pair, column_1[3:1]};
    assign insert_mask[m][1] = half_mask(column_1[0]);
  end

  // level-2 and level-3 widening, once per primitive
  always_comb begin
    coarse_widen = '0;
    if (prop_primitive && first_column) begin
      coarse_widen[16] = 1'b1;
      if (prop_slot.level != 2'd3) begin
        for (int row = 0; row < 4; row++) begin
          for (int column = 0; column < 4; column++) begin
            if (2'(row) >= prop_slot.ty0[5:4] && 2'(row) <= prop_slot.ty1[5:4] && 2'(column) >= prop_slot.tx0[5:4] && 2'(column) <= prop_slot.tx1[5:4]) begin
              coarse_widen[4*row+column] = 1'b1;
            end
          end
        end
      end
    end
  end

  // record set
  assign record_valid = current_primitive;
  assign record_last = second_column;
  assign record_id = current.id;
  assign record_level = current.level;

endmodule
