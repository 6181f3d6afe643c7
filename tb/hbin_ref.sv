package hbin_ref_pkg;

  localparam int REGION = 2048;
  localparam logic [15:0] EMPTY_MIN = 16'hFFFF;
  localparam logic [15:0] EMPTY_MAX = 16'h0000;

  typedef struct {
    bit valid;
    int level;
    int x0 [4];
    int x1 [4];
    int y0 [4];
    int y1 [4];
    bit split;
  } placement_t;

  typedef struct {
    logic [3:0] valid;
    logic [3:0][63:0] data;
    int level;
    bit split;
  } record_set_t;

  // packets

  function automatic logic [127:0] primitive_packet(logic [23:0] id, logic [15:0] x0, logic [15:0] y0,
                                                    logic [15:0] x1, logic [15:0] y1,
                                                    logic [15:0] z_min, logic [15:0] z_max);
    logic [127:0] packet;
    packet = '0;
    packet[15:0] = x0;
    packet[31:16] = y0;
    packet[47:32] = x1;
    packet[63:48] = y1;
    packet[79:64] = z_min;
    packet[95:80] = z_max;
    packet[119:96] = id;
    packet[127:126] = 2'd0;
    return packet;
  endfunction

  function automatic logic [127:0] config_packet(logic [3:0] opcode, logic [31:0] operand);
    logic [127:0] packet;
    packet = '0;
    packet[31:0] = operand;
    packet[123:120] = opcode;
    packet[127:126] = 2'd1;
    return packet;
  endfunction

  function automatic logic [127:0] origin_packet(logic [15:0] x, logic [15:0] y);
    return config_packet(4'd0, {y, x});
  endfunction

  function automatic logic [127:0] direction_packet(logic direction);
    return config_packet(4'd1, {31'd0, direction});
  endfunction

  function automatic logic [127:0] clear_packet();
    return config_packet(4'd2, 32'd0);
  endfunction

  // record fields

  function automatic logic [63:0] make_record(logic [23:0] id, int level, int ty, int tx, logic [15:0] far,
                                               logic direction);
    logic [63:0] record;
    record = '0;
    record[15:0] = far;
    record[21:16] = 6'(tx);
    record[27:22] = 6'(ty);
    record[29:28] = 2'(level);
    record[30] = direction;
    record[63:40] = id;
    return record;
  endfunction

  function automatic logic record_direction(logic [63:0] record);
    return record[30];
  endfunction

  function automatic int record_level(logic [63:0] record);
    return int'(record[29:28]);
  endfunction

  function automatic int record_tx(logic [63:0] record);
    return int'(record[21:16]);
  endfunction

  function automatic int record_ty(logic [63:0] record);
    return int'(record[27:22]);
  endfunction

  // fine banks 0 to 15, mid banks 16 and 17, coarse store 18
  function automatic int record_bank(logic [63:0] record);
    logic [5:0] tx;
    logic [5:0] ty;
    tx = record[21:16];
    ty = record[27:22];
    case (record[29:28])
      2'd0: return int'({ty[0], tx[0], ty[1], tx[1]});
      2'd1: return 16 + int'(ty[0]);
      default: return 18;
    endcase
  endfunction

  // placement

  function automatic placement_t place_local(int cx0, int cy0, int cx1, int cy1);
    placement_t place;
    int shift;
    place.valid = 1;
    place.split = 0;
    for (int level = 0; level < 3; level++) begin
      shift = 5 + 2 * level;
      place.x0[level] = cx0 >> shift;
      place.x1[level] = cx1 >> shift;
      place.y0[level] = cy0 >> shift;
      place.y1[level] = cy1 >> shift;
    end
    place.x0[3] = 0;
    place.x1[3] = 0;
    place.y0[3] = 0;
    place.y1[3] = 0;

    place.level = 3;
    for (int level = 2; level >= 0; level--) begin
      if (place.x1[level] - place.x0[level] <= 1 && place.y1[level] - place.y0[level] <= 1) begin
        place.level = level;
      end
    end

    place.split = place.level == 1 && place.x1[1] != place.x0[1] && place.x0[1] % 2 == 1;
    return place;
  endfunction

  function automatic int clamp_region(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > REGION - 1) begin
      return REGION - 1;
    end
    return value;
  endfunction

  class hbin_ref;

    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic direction;
    logic [15:0] bound_min [4][64][64];
    logic [15:0] bound_max [4][64][64];

    function new();
      reset();
    endfunction

    function void clear();
      for (int level = 0; level < 4; level++) begin
        for (int ty = 0; ty < 64; ty++) begin
          for (int tx = 0; tx < 64; tx++) begin
            bound_min[level][ty][tx] = EMPTY_MIN;
            bound_max[level][ty][tx] = EMPTY_MAX;
          end
        end
      end
    endfunction

    function void reset();
      origin_x = '0;
      origin_y = '0;
      direction = 1'b0;
      clear();
    endfunction

    function placement_t place(logic [127:0] packet);
      placement_t result;
      int lx0;
      int ly0;
      int lx1;
      int ly1;
      result.valid = 0;
      result.level = 0;
      result.split = 0;

      if (packet[127:126] != 2'd0) begin
        return result;
      end
      if (packet[47:32] < packet[15:0] || packet[63:48] < packet[31:16]) begin
        return result;
      end

      lx0 = int'(packet[15:0]) - int'(origin_x);
      ly0 = int'(packet[31:16]) - int'(origin_y);
      lx1 = int'(packet[47:32]) - int'(origin_x);
      ly1 = int'(packet[63:48]) - int'(origin_y);
      if (lx1 < 0 || ly1 < 0 || lx0 > REGION - 1 || ly0 > REGION - 1) begin
        return result;
      end

      return place_local(clamp_region(lx0), clamp_region(ly0), clamp_region(lx1), clamp_region(ly1));
    endfunction

    // packets in acceptance order
    function record_set_t apply(logic [127:0] packet);
      record_set_t set;
      placement_t footprint;
      logic [15:0] z_min;
      logic [15:0] z_max;
      logic [23:0] id;
      logic [15:0] far_bound;
      int lane;
      set.valid = '0;
      set.data = '0;
      set.level = 0;
      set.split = 0;

      if (packet[127:126] == 2'd1) begin
        case (packet[123:120])
          4'd0: begin
            origin_x = packet[15:0];
            origin_y = packet[31:16];
          end
          4'd1: direction = packet[0];
          4'd2: clear();
          default: ;
        endcase
        return set;
      end

      footprint = place(packet);
      if (!footprint.valid) begin
        return set;
      end

      z_min = packet[79:64];
      z_max = packet[95:80];
      id = packet[119:96];
      set.level = footprint.level;
      set.split = footprint.split;

      for (int level = footprint.level; level < 4; level++) begin
        for (int ty = footprint.y0[level]; ty <= footprint.y1[level]; ty++) begin
          for (int tx = footprint.x0[level]; tx <= footprint.x1[level]; tx++) begin
            if (z_min < bound_min[level][ty][tx]) begin
              bound_min[level][ty][tx] = z_min;
            end
            if (z_max > bound_max[level][ty][tx]) begin
              bound_max[level][ty][tx] = z_max;
            end

            if (level == footprint.level) begin
              far_bound = direction ? bound_min[level][ty][tx] : bound_max[level][ty][tx];
              lane = (ty % 2) * 2 + tx % 2;
              set.valid[lane] = 1'b1;
              set.data[lane] = make_record(id, level, ty, tx, far_bound, direction);
            end
          end
        end
      end
      return set;
    endfunction

  endclass

endpackage
