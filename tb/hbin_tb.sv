module hbin_tb;

  import hbin_ref_pkg::*;

  localparam longint WATCHDOG_EDGES = 40000;
  localparam int HELD_SETS = 130;
  localparam int PRINTED_ERRORS = 25;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW = 3;

  localparam int PATH_UNKNOWN = 0;
  localparam int PATH_DIRECT = 1;
  localparam int PATH_BUFFER = 2;

  localparam logic [63:0] DIRECTION_BIT = 64'h0000_0000_4000_0000;

  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) begin
        state = 1;
      end
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(unsigned'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef struct {
    record_set_t set;
    logic [127:0] packet;
    longint accepted;
    int serial;
    int expected_latency;
    bit clean;
    bit nominal;
    longint arrival;
    int path;
  } pending_t;

  logic clk;
  logic rst_n;
  logic prim_valid;
  logic [127:0] prim_data;
  logic prim_ready;
  logic [3:0] rec_valid;
  logic [255:0] rec_data;
  logic rec_ready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hbin dut (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(prim_valid),
    .prim_data(prim_data),
    .prim_ready(prim_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int seed;
  real period_ns;
  hbin_ref model;
  random_source rng;
  random_source ready_rng;

  // scoreboard state
  pending_t pending [$];
  longint edge_number = 0;
  longint reset_edge = -1000;
  longint exit_edge = -1000;
  bit reset_sampled_low = 0;
  bit checking = 0;
  bit accepted_last = 0;
  longint last_accept_edge = -1000;
  bit last_accept_split = 0;
  logic [2:0] split_history = '0;
  int accepted_packets = 0;
  int accepted_primitives = 0;
  longint first_primitive_edge = -1;
  longint final_primitive_edge = -1;
  int sets_checked = 0;
  int refused_cycles = 0;
  int errors = 0;
  int largest_latency = 0;
  int bank_min [19];
  int bank_max [19];
  bit bank_seen [19];
  int level_count [4];
  int split_count = 0;
  logic [3:0] previous_valid;
  logic [255:0] previous_data;
  bit previous_ready;
  bit previous_seen = 0;

  // direction cases
  int path_records [3][2];
  int held_records [2];
  int turns_after_primitive = 0;
  int turns_before_primitive = 0;
  int turns_behind_split = 0;
  int clears_between_directions = 0;
  int resets_from_direction_1 = 0;
  int directions_at_reset = 0;
  bit last_accept_placed = 0;
  bit last_accept_turn = 0;
  bit cleared_since_primitive = 0;
  bit placed_since_reset = 0;
  logic placed_direction = 1'b0;
  bit reset_watch = 0;
  logic reset_direction = 1'b0;

  // sets accepted from this edge on must leave within 10 cycles (-1: no bound)
  longint bound_from_edge = -1;

  // stimulus state
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int next_id = 1;
  int hot_tx = 20;
  int hot_ty = 20;
  bit stream_running = 0;
  bit reset_stream_loaded = 0;
  int stream_serial = 0;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR run %s seed %0d edge %0d: %s", test_name, seed, edge_number, message);
    end
  endtask

  function automatic string set_text(logic [3:0] valid, logic [255:0] data);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (valid[lane]) begin
        text = {text, $sformatf(" lane%0d=%016h", lane, data[64 * lane +: 64])};
      end
    end
    if (valid == 0) begin
      text = " none";
    end
    return text;
  endfunction

  function automatic bit inside_reset(longint number);
    return reset_edge >= 0 && number >= reset_edge + 2 && (exit_edge < 0 || number <= exit_edge + 1);
  endfunction

  // port checks
  task automatic check_ports();
    if (inside_reset(edge_number) && prim_ready) begin
      fail("prim_ready high during reset");
    end
    if (exit_edge >= 0 && edge_number == exit_edge + 2 && !prim_ready) begin
      fail("prim_ready low at the first edge after reset");
    end
    if (split_history[2] && prim_ready) begin
      fail("prim_ready high in the cycle after a two-column primitive");
    end

    if (previous_seen && previous_valid != 0 && !previous_ready && edge_number - 1 != reset_edge + 2) begin
      if (rec_valid != previous_valid) begin
        fail($sformatf("rec_valid changed from %b to %b while rec_ready was low", previous_valid, rec_valid));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (previous_valid[lane] && rec_data[64 * lane +: 64] != previous_data[64 * lane +: 64]) begin
          fail($sformatf("lane %0d data changed while rec_ready was low", lane));
        end
      end
    end
  endtask

  task automatic check_transfer();
    pending_t head;
    int latency;
    int bank;

    if (rec_valid != 0 && pending.size() == 0) begin
      fail($sformatf("record set with none expected:%s", set_text(rec_valid, rec_data)));
    end

    // once a set is due, one set leaves at every edge at which rec_ready is high. edges r + 1 to
    // x + 1 of a reset are left out, since sets may still transfer there but need not.
    if (rec_ready && rec_valid == 0 && pending.size() > 0 && edge_number >= pending[0].accepted + longint'(pending[0].expected_latency)
        && !(reset_edge >= 0 && edge_number >= reset_edge + 1 && (exit_edge < 0 || edge_number <= exit_edge + 1))) begin
      fail($sformatf("rec_ready high and packet %0d %h, accepted at edge %0d and due at edge %0d, waiting, but no set left",
                     pending[0].serial, pending[0].packet, pending[0].accepted, pending[0].accepted + longint'(pending[0].expected_latency)));
    end

    // record path, from the earlier sets still held when a set reaches the egress. the output and
    // skid registers hold two sets, and a set takes the bypass only while the skid register and the
    // record buffer are empty. so two sets ahead mean the buffer, and none, or one that took the
    // bypass itself and so sits in the output register, mean the bypass.
    foreach (pending[index]) begin
      if (pending[index].arrival == edge_number) begin
        if (index == 0 || (index == 1 && pending[0].path == PATH_DIRECT)) begin
          pending[index].path = PATH_DIRECT;
        end else if (index >= 2) begin
          pending[index].path = PATH_BUFFER;
        end
      end
    end

    if (rec_valid != 0 && rec_ready && pending.size() > 0) begin
      head = pending.pop_front();
      latency = int'(edge_number - head.accepted);
      sets_checked++;
      if (rec_valid != head.set.valid || (rec_data & {{64{rec_valid[3]}}, {64{rec_valid[2]}}, {64{rec_valid[1]}}, {64{rec_valid[0]}}} & ~{4{DIRECTION_BIT}})
                                         != (head.set.data & {{64{head.set.valid[3]}}, {64{head.set.valid[2]}}, {64{head.set.valid[1]}}, {64{head.set.valid[0]}}} & ~{4{DIRECTION_BIT}})) begin
        fail($sformatf("packet %0d %h accepted at edge %0d: expected%s, seen%s", head.serial, head.packet, head.accepted,
                       set_text(head.set.valid, head.set.data), set_text(rec_valid, rec_data)));
      end

      // depth direction, bit 30
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_valid[lane] && head.set.valid[lane]) begin
          if (record_direction(rec_data[64 * lane +: 64]) != record_direction(head.set.data[lane])) begin
            fail($sformatf("packet %0d %h accepted at edge %0d: lane %0d dir %0d, expected %0d (%s)", head.serial,
                           head.packet, head.accepted, lane, record_direction(rec_data[64 * lane +: 64]),
                           record_direction(head.set.data[lane]), path_name(head.path)));
          end
          path_records[head.path][record_direction(head.set.data[lane])]++;
          if (head.set.split && lane % 2 == 1) begin
            held_records[record_direction(head.set.data[lane])]++;
          end
        end
      end
      if (head.clean && latency != head.expected_latency) begin
        fail($sformatf("packet %0d %h accepted at edge %0d: latency %0d, expected %0d", head.serial, head.packet,
                       head.accepted, latency, head.expected_latency));
      end
      if (latency > largest_latency) begin
        largest_latency = latency;
      end
      if (bound_from_edge >= 0 && head.accepted >= bound_from_edge && latency > 10) begin
        fail($sformatf("packet %0d %h accepted at edge %0d left %0d cycles after acceptance, with rec_ready high from edge %0d on",
                       head.serial, head.packet, head.accepted, latency, bound_from_edge));
      end
      if (head.clean && head.nominal) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (head.set.valid[lane]) begin
            bank = record_bank(head.set.data[lane]);
            if (!bank_seen[bank] || latency < bank_min[bank]) begin
              bank_min[bank] = latency;
            end
            if (!bank_seen[bank] || latency > bank_max[bank]) begin
              bank_max[bank] = latency;
            end
            bank_seen[bank] = 1;
          end
        end
      end
    end

    // a set held back by rec_ready no longer has a fixed latency, nor has any set queued behind it
    if (!rec_ready) begin
      foreach (pending[index]) begin
        pending[index].clean = 0;
      end
    end
  endtask

  function automatic string path_name(int path);
    return path == PATH_DIRECT ? "bypass" : path == PATH_BUFFER ? "record buffer" : "path unknown";
  endfunction

  task automatic accept();
    record_set_t set;
    pending_t entry;
    bit behind;
    bit turn;
    bit next_edge;

    turn = prim_data[127:126] == 2'd1 && prim_data[123:120] == 4'd1 && prim_data[0] != model.direction;
    set = model.apply(prim_data);
    accepted_last = 1;
    accepted_packets++;
    if (prim_data[127:126] == 2'd0) begin
      accepted_primitives++;
      if (first_primitive_edge < 0) begin
        first_primitive_edge = edge_number;
      end
      final_primitive_edge = edge_number;
    end

    behind = last_accept_edge == edge_number - 1 && last_accept_split;
    if (set.valid != 0) begin
      level_count[set.level]++;
      if (set.split) begin
        split_count++;
      end
      entry.set = set;
      entry.packet = prim_data;
      entry.accepted = edge_number;
      entry.serial = accepted_packets;
      entry.expected_latency = 8 + int'(set.split) + int'(behind);
      entry.clean = pending.size() == 0 || pending[pending.size() - 1].clean;
      entry.nominal = !set.split && !behind;
      entry.arrival = edge_number + longint'(entry.expected_latency) - 1;
      entry.path = PATH_UNKNOWN;
      pending.push_back(entry);
    end

    // direction cases
    next_edge = last_accept_edge == edge_number - 1;
    if (turn && next_edge && last_accept_placed) begin
      turns_after_primitive++;
      if (last_accept_split) begin
        turns_behind_split++;
      end
    end
    if (set.valid != 0) begin
      if (next_edge && last_accept_turn) begin
        turns_before_primitive++;
      end
      if (cleared_since_primitive && placed_since_reset && model.direction != placed_direction) begin
        clears_between_directions++;
      end
      if (reset_watch && reset_direction) begin
        resets_from_direction_1++;
      end
      reset_watch = 0;
      cleared_since_primitive = 0;
      placed_since_reset = 1;
      placed_direction = model.direction;
    end
    if (prim_data[127:126] == 2'd1 && prim_data[123:120] == 4'd2) begin
      cleared_since_primitive = 1;
    end
    if (prim_data[127:126] == 2'd1 && prim_data[123:120] == 4'd1 && edge_number == reset_edge + 1 && exit_edge < 0) begin
      directions_at_reset++;
    end

    last_accept_edge = edge_number;
    last_accept_split = set.split;
    last_accept_placed = set.valid != 0;
    last_accept_turn = turn;
    split_history[0] = set.split;
  endtask

  // monitor
  always @(posedge clk) begin
    edge_number++;
    accepted_last = 0;
    split_history = {split_history[1:0], 1'b0};

    if (!rst_n && !reset_sampled_low) begin
      reset_edge = edge_number;
      exit_edge = -1;
    end
    if (rst_n && reset_sampled_low) begin
      exit_edge = edge_number;
    end
    reset_sampled_low = !rst_n;

    if (checking) begin
      check_ports();
      check_transfer();
      if (prim_valid && !prim_ready) begin
        refused_cycles++;
      end
    end

    if (prim_valid && prim_ready) begin
      accept();
    end

    // sets not transferred by edge r + 2 are dropped
    if (edge_number == reset_edge + 2) begin
      pending.delete();
      reset_direction = model.direction;
      reset_watch = 1;
      model.reset();
      split_history = '0;
      last_accept_split = 0;
      last_accept_placed = 0;
      last_accept_turn = 0;
      cleared_since_primitive = 0;
      placed_since_reset = 0;
      checking = 1;
    end

    previous_valid = rec_valid;
    previous_data = rec_data;
    previous_ready = rec_ready;
    previous_seen = checking;

    if (edge_number > WATCHDOG_EDGES) begin
      $display("ERROR run %s seed %0d: watchdog after %0d edges, %0d sets pending", test_name, seed, edge_number,
               pending.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // record lane ready
  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: rec_ready = 1;
      READY_RANDOM: rec_ready = ready_rng.chance(ready_percent);
      READY_TOGGLE: rec_ready = !rec_ready;
      READY_LOW: rec_ready = 0;
      default: ;
    endcase
  end

  // packet helpers

  function automatic int tiles_at(int level);
    return level == 3 ? 1 : 64 >> (2 * level);
  endfunction

  function automatic int clamp_int(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // region-local box over a block of tiles
  function automatic logic [127:0] tile_primitive(int level, int ty, int tx, int rows, int columns,
                                                  logic [15:0] z_min, logic [15:0] z_max);
    int size;
    int x0;
    int x1;
    int y0;
    int y1;
    size = 32 << (2 * level);
    if (level == 3) begin
      x0 = rng.range(0, 300);
      x1 = rng.range(1750, 2047);
      y0 = rng.range(0, 2047);
      y1 = rng.range(y0, 2047);
    end else if (level == 0) begin
      x0 = tx * 32 + rng.range(0, 15);
      x1 = (tx + columns - 1) * 32 + rng.range(16, 31);
      y0 = ty * 32 + rng.range(0, 15);
      y1 = (ty + rows - 1) * 32 + rng.range(16, 31);
    end else begin
      // the columns are covered whole so that the box never fits a finer level
      x0 = tx * size;
      x1 = (tx + columns) * size - 1;
      y0 = ty * size + rng.range(0, size / 2 - 1);
      y1 = (ty + rows - 1) * size + rng.range(size / 2, size - 1);
    end
    return primitive_packet(24'(next_id++), 16'(x0 + model.origin_x), 16'(y0 + model.origin_y),
                            16'(x1 + model.origin_x), 16'(y1 + model.origin_y), z_min, z_max);
  endfunction

  // the empty pair widens nothing, so the record shows the bound as it stands
  function automatic logic [127:0] probe_primitive(int level, int ty, int tx, int rows, int columns);
    return tile_primitive(level, ty, tx, rows, columns, 16'hFFFF, 16'h0000);
  endfunction

  function automatic logic [127:0] random_primitive();
    int level;
    int rows;
    int columns;
    int tiles;
    int tx;
    int ty;
    int draw;
    logic [15:0] z_min;
    draw = rng.range(0, 99);
    level = draw < 55 ? 0 : draw < 82 ? 1 : draw < 93 ? 2 : 3;
    tiles = tiles_at(level);
    rows = level == 3 ? 1 : rng.range(1, 2);
    columns = level == 3 ? 1 : rng.range(1, 2);
    tx = clamp_int((hot_tx >> (2 * level)) + rng.range(-1, 1), 0, tiles - columns);
    ty = clamp_int((hot_ty >> (2 * level)) + rng.range(-1, 1), 0, tiles - rows);
    z_min = 16'(rng.range(0, 65535));
    return tile_primitive(level, ty, tx, rows, columns, z_min, z_min + 16'(rng.range(0, 30000)));
  endfunction

  function automatic logic [127:0] split_primitive(int ty, int tx, int rows);
    logic [15:0] z_min;
    z_min = 16'(rng.range(0, 65535));
    return tile_primitive(1, ty, tx | 1, rows, 2, z_min, z_min + 16'(rng.range(0, 30000)));
  endfunction

  function automatic logic [127:0] malformed_packet();
    logic [127:0] packet;
    int draw;
    int x0;
    int y0;
    draw = rng.range(0, 9);
    packet = random_primitive();
    case (draw)
      0: packet[127:126] = 2'(rng.range(2, 3));
      1: begin
        packet = config_packet(4'(rng.range(3, 15)), 32'(rng.next()));
        packet[119:32] = 88'(rng.next());
      end
      2: packet = config_packet(4'(rng.range(3, 15)), 32'd0);
      3: begin
        x0 = rng.range(1, 65535);
        packet[15:0] = 16'(x0);
        packet[47:32] = 16'(rng.range(0, x0 - 1));
      end
      4: begin
        y0 = rng.range(1, 65535);
        packet[31:16] = 16'(y0);
        packet[63:48] = 16'(rng.range(0, y0 - 1));
      end
      5: begin
        packet[15:0] = 16'(int'(model.origin_x) + 2048 + rng.range(0, 100));
        packet[47:32] = packet[15:0] + 16'(rng.range(0, 100));
        if (packet[47:32] < packet[15:0]) begin
          packet[47:32] = 16'hFFFF;
        end
      end
      6: begin
        packet[31:16] = 16'(int'(model.origin_y) + 2048 + rng.range(0, 100));
        packet[63:48] = packet[31:16] + 16'(rng.range(0, 100));
        if (packet[63:48] < packet[31:16]) begin
          packet[63:48] = 16'hFFFF;
        end
      end
      7: packet[125:120] = 6'(rng.range(1, 63));
      8: begin
        packet[79:64] = 16'(rng.range(32768, 65535));
        packet[95:80] = 16'(rng.range(0, 32767));
      end
      default: packet[127:126] = 2'd3;
    endcase
    return packet;
  endfunction

  function automatic logic [127:0] random_packet();
    int draw;
    draw = rng.range(0, 99);
    if (draw < 80) begin
      return random_primitive();
    end
    if (draw < 84) begin
      return direction_packet(1'(rng.range(0, 1)));
    end
    if (draw < 86) begin
      return origin_packet(16'(rng.range(0, 96)), 16'(rng.range(0, 96)));
    end
    if (draw < 88) begin
      return clear_packet();
    end
    return malformed_packet();
  endfunction

  function automatic void move_hot_spot();
    hot_tx = rng.range(0, 63);
    hot_ty = rng.range(0, 63);
  endfunction

  // tiles of a bank word
  function automatic void fine_tile(int bank, int address, int half, output int ty, output int tx);
    tx = (address % 8) * 8 + half * 4 + ((bank >> 0) & 1) * 2 + ((bank >> 2) & 1);
    ty = (address / 8) * 4 + ((bank >> 1) & 1) * 2 + ((bank >> 3) & 1);
  endfunction

  function automatic void mid_tile(int bank, int address, int half, output int ty, output int tx);
    tx = (address % 8) * 2 + half;
    ty = (address / 8) * 2 + bank;
  endfunction

  // stimulus, from falling edge to falling edge

  task automatic send(logic [127:0] packet);
    prim_data = packet;
    prim_valid = 1;
    do begin
      @(negedge clk);
    end while (!accepted_last);
    prim_valid = 0;
  endtask

  // acceptance at a fixed distance
  task automatic send_after(int distance, logic [127:0] packet);
    longint target;
    target = last_accept_edge + longint'(distance);
    prim_valid = 0;
    while (edge_number + 1 < target) begin
      @(negedge clk);
    end
    send(packet);
    if (last_accept_edge != target) begin
      fail($sformatf("packet %h accepted %0d edges after the one before, wanted %0d", packet,
                     last_accept_edge - target + longint'(distance), distance));
    end
  endtask

  task automatic idle(int cycles);
    prim_valid = 0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic offer(logic [127:0] packet, int valid_percent, bit may_change);
    prim_data = packet;
    forever begin
      prim_valid = rng.chance(valid_percent);
      @(negedge clk);
      if (accepted_last) begin
        break;
      end
      if (may_change && rng.chance(10)) begin
        prim_data = random_packet();
      end
    end
    prim_valid = 0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    prim_valid = 0;
    ready_mode = READY_HIGH;
    while (pending.size() > 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
  endtask

  // probes in both directions
  task automatic probe(int level, int ty, int tx, int rows, int columns);
    logic direction;
    direction = model.direction;
    send(direction_packet(1'b0));
    send(probe_primitive(level, ty, tx, rows, columns));
    send(direction_packet(1'b1));
    send(probe_primitive(level, ty, tx, rows, columns));
    send(direction_packet(direction));
  endtask

  task automatic probe_mid_level();
    for (int direction = 0; direction < 2; direction++) begin
      send(direction_packet(1'(direction)));
      for (int ty = 0; ty < 16; ty += 2) begin
        for (int tx = 0; tx < 16; tx += 2) begin
          send(probe_primitive(1, ty, tx, 2, 2));
        end
      end
    end
    send(direction_packet(1'b0));
  endtask

  // workload

  function automatic logic [127:0] workload_primitive(int cursor_x, int cursor_y, int serial);
    int draw;
    int level;
    int rows;
    int columns;
    int tiles;
    int near_x;
    int near_y;
    int tx;
    int ty;
    int base;
    logic [15:0] z_min;
    logic [15:0] z_max;

    draw = rng.range(0, 99);
    rows = 1;
    columns = 1;
    level = 0;
    if (draw < 40) begin
      level = 0;
    end else if (draw < 49) begin
      columns = 2;
    end else if (draw < 58) begin
      rows = 2;
    end else if (draw < 72) begin
      rows = 2;
      columns = 2;
    end else if (draw < 82) begin
      level = 1;
    end else if (draw < 85) begin
      level = 1;
      rows = 2;
    end else if (draw < 89) begin
      level = 1;
      columns = 2;
      rows = rng.range(1, 2);
    end else if (draw < 92) begin
      level = 1;
      columns = 2;
      rows = rng.range(1, 2);
    end else if (draw < 97) begin
      level = 2;
      rows = rng.range(1, 2);
      columns = rng.range(1, 2);
    end else begin
      level = 3;
    end

    near_x = clamp_int(cursor_x + rng.range(-40, 40), 0, 2047);
    near_y = clamp_int(cursor_y + rng.range(-40, 40), 0, 2047);
    tiles = tiles_at(level);
    if (level < 3) begin
      tx = clamp_int(near_x >> (5 + 2 * level), 0, tiles - columns);
      ty = clamp_int(near_y >> (5 + 2 * level), 0, tiles - rows);
    end else begin
      tx = 0;
      ty = 0;
    end

    // even or odd left column
    if (level == 1 && columns == 2) begin
      if (draw < 89) begin
        tx = tx & ~1;
      end else begin
        tx = (tx | 1) > 13 ? 13 : tx | 1;
      end
    end

    base = (serial * 13) % 50000;
    z_min = 16'(base + rng.range(0, 400));
    z_max = z_min + 16'(rng.range(0, 3000));
    if (rng.chance(1)) begin
      z_max = z_min - 16'(rng.range(1, 100));
    end
    return tile_primitive(level, ty, tx, rows, columns, z_min, z_max);
  endfunction

  task automatic run_workload();
    int cursor_x;
    int cursor_y;
    int step;
    cursor_x = 0;
    cursor_y = 40;
    step = 1;
    send(origin_packet(16'd320, 16'd160));
    for (int serial = 0; serial < 3000; serial++) begin
      case (serial)
        600: send(direction_packet(1'b1));
        1200: send(origin_packet(16'd288, 16'd224));
        1800: send(clear_packet());
        2400: send(direction_packet(1'b0));
        default: ;
      endcase

      // serpentine sweep
      cursor_x = cursor_x + step * rng.range(6, 18);
      if (cursor_x > 2047 || cursor_x < 0) begin
        cursor_x = clamp_int(cursor_x, 0, 2047);
        step = -step;
        cursor_y = (cursor_y + 80) % 2048;
      end

      send(workload_primitive(cursor_x, cursor_y, serial));
    end
  endtask

  // bank hazards

  task automatic hazard_pair(int level, bit other_half, int distance, bit filler, int word);
    int bank;
    int address;
    int ty;
    int tx;
    int other_ty;
    int other_tx;
    int filler_ty;
    int filler_tx;
    if (level == 0) begin
      bank = word % 16;
      address = (word * 37) % 128;
      fine_tile(bank, address, 0, ty, tx);
      fine_tile(bank, address, 1, other_ty, other_tx);
      fine_tile(bank, (address + 64) % 128, 0, filler_ty, filler_tx);
    end else begin
      bank = word % 2;
      address = (word * 11) % 64;
      mid_tile(bank, address, 0, ty, tx);
      mid_tile(bank, address, 1, other_ty, other_tx);
      mid_tile(bank, (address + 32) % 64, 1, filler_ty, filler_tx);
    end
    if (!other_half) begin
      other_ty = ty;
      other_tx = tx;
    end

    send(direction_packet(1'(word % 2)));
    send(tile_primitive(level, ty, tx, 1, 1, 16'(1000 + word), 16'(60000 - word)));
    if (filler) begin
      for (int step = 1; step < distance; step++) begin
        send_after(1, tile_primitive(level, filler_ty, filler_tx, 1, 1, 16'(rng.range(0, 65535)), 16'(rng.range(0, 65535))));
      end
    end
    send_after(filler ? 1 : distance, tile_primitive(level, other_ty, other_tx, 1, 1, 16'(2000 + word), 16'(50000 - word)));
    idle(3);
    probe(level, ty, tx, 1, 1);
    if (other_half) begin
      probe(level, other_ty, other_tx, 1, 1);
    end
  endtask

  task automatic hazard_triple(int level, int first_distance, int second_distance, int word);
    int bank;
    int address;
    int ty;
    int tx;
    int other_ty;
    int other_tx;
    if (level == 0) begin
      bank = (word * 7) % 16;
      address = (word * 53 + 5) % 128;
      fine_tile(bank, address, word % 2, ty, tx);
      fine_tile(bank, address, 1 - word % 2, other_ty, other_tx);
    end else begin
      bank = word % 2;
      address = (word * 29 + 3) % 64;
      mid_tile(bank, address, word % 2, ty, tx);
      mid_tile(bank, address, 1 - word % 2, other_ty, other_tx);
    end
    send(tile_primitive(level, ty, tx, 1, 1, 16'(3000 + word), 16'(55000 - word)));
    send_after(first_distance, tile_primitive(level, other_ty, other_tx, 1, 1, 16'(4000 + word), 16'(45000 - word)));
    send_after(second_distance, tile_primitive(level, ty, tx, 1, 1, 16'(5000 + word), 16'(35000 - word)));
    send_after(1, tile_primitive(level, other_ty, other_tx, 1, 1, 16'(6000 + word), 16'(25000 - word)));
    idle(2);
    probe(level, ty, tx, 1, 1);
    probe(level, other_ty, other_tx, 1, 1);
  endtask

  task automatic run_hazards();
    int word;
    word = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int level = 0; level < 2; level++) begin
        for (int other_half = 0; other_half < 2; other_half++) begin
          for (int distance = 1; distance <= 5; distance++) begin
            for (int filler = 0; filler < 2; filler++) begin
              hazard_pair(level, 1'(other_half), distance, 1'(filler), word);
              word++;
            end
          end
        end
      end
      word = 0;
    end
    send(clear_packet());
    for (int level = 0; level < 2; level++) begin
      for (int first = 1; first <= 5; first++) begin
        for (int second = 1; second <= 5; second++) begin
          hazard_triple(level, first, second, word);
          word++;
        end
      end
    end
  endtask

  // two-column level 1 primitives

  task automatic run_two_column();
    logic [127:0] others [8];
    for (int round = 0; round < 3; round++) begin
      send(split_primitive(0, 1, 1));
      send(split_primitive(0, 1, 1));
      send(split_primitive(0, 3, 1));
      send(split_primitive(1, 1, 2));
      send(split_primitive(2, 3, 1));
      send(split_primitive(3, 3, 1));
    end
    idle(12);

    others[0] = tile_primitive(0, 0, 7, 1, 2, 16'd100, 16'd200);
    others[1] = tile_primitive(1, 0, 2, 1, 1, 16'd300, 16'd400);
    others[2] = tile_primitive(2, 0, 0, 2, 2, 16'd500, 16'd600);
    others[3] = tile_primitive(3, 0, 0, 1, 1, 16'd700, 16'd800);
    others[4] = direction_packet(1'b1);
    others[5] = clear_packet();
    others[6] = primitive_packet(24'(next_id++), 16'd10, 16'd10, 16'd5, 16'd20, 16'd0, 16'd1);
    others[7] = tile_primitive(1, 4, 4, 2, 2, 16'd900, 16'd1000);
    for (int index = 0; index < 8; index++) begin
      send(split_primitive(index % 4, 1 + 2 * (index % 7), 1 + index % 2));
      send(others[index]);
      send(split_primitive(index % 4, 1 + 2 * (index % 7), 1));
      send(split_primitive((index + 1) % 15, 1 + 2 * ((index + 3) % 7), 2));
      send(direction_packet(1'b0));
    end
    idle(12);

    // long run and region edge
    for (int index = 0; index < 24; index++) begin
      send(split_primitive(index % 15, 1 + 2 * (index % 7), 1 + index % 2));
    end
    send(split_primitive(6, 13, 2));
    send(primitive_packet(24'(next_id++), 16'(1920 + model.origin_x), 16'(512 + model.origin_y), 16'(2200 + model.origin_x),
                          16'(600 + model.origin_y), 16'd1, 16'd2));
    send(split_primitive(6, 13, 2));
    idle(12);

    // spaced pairs, never at distance 2, where prim_ready is low
    for (int distance = 1; distance <= 5; distance++) begin
      if (distance != 2) begin
        send(split_primitive(5, 5, 1));
        send_after(distance, split_primitive(5, 5, 2));
        if (distance > 1) begin
          send_after(1, tile_primitive(1, 5, 6, 1, 1, 16'd10, 16'd20));
        end else begin
          send(tile_primitive(1, 5, 6, 1, 1, 16'd10, 16'd20));
        end
        send_after(distance, split_primitive(5, 7, 1));
      end
    end
    idle(12);
    probe_mid_level();
    egress_stall();
  endtask

  // one edge of rec_ready low under a stream at one packet per cycle. the stream goes on with an idle
  // edge now and then, never two in a row, and ends in two two-column primitives back to back. the
  // first idle edge leaves no set waiting, so every later set keeps the latency table.
  task automatic egress_stall();
    for (int round = 0; round < 4; round++) begin
      bound_from_edge = -1;
      fork
        begin
          repeat (12 + round) @(negedge clk);
          ready_mode = READY_LOW;
          @(negedge clk);
          ready_mode = READY_HIGH;
        end
        begin
          for (int index = 0; index < 160; index++) begin
            if (index >= 30 && index % 7 == 2) begin
              idle(1);
            end
            if (index == 40) begin
              bound_from_edge = edge_number + 1;
            end
            send(tile_primitive(3, 0, 0, 1, 1, 16'(1000 + index), 16'(2000 + index)));
          end
          send(split_primitive(4, 3, 1));
          send(split_primitive(6, 5, 2));
          repeat (6) begin
            send(tile_primitive(round % 3, 1, 1, 1, 1, 16'd300, 16'd400));
          end
        end
      join
      idle(20);
    end
    bound_from_edge = -1;
  endtask

  // cross-level collisions

  task automatic run_coalescer();
    int ty;
    int tx;

    // propagation, then direct update
    for (int distance = 1; distance <= 10; distance++) begin
      for (int other_half = 0; other_half < 2; other_half++) begin
        ty = (distance * 3) % 16;
        tx = (distance * 2 + other_half * 5) % 16 & ~1;
        send(direction_packet(1'(distance % 2)));
        send(tile_primitive(0, ty * 4 + 1, tx * 4 + 1, 1, 1, 16'(100 + distance), 16'(60000 - distance)));
        send(tile_primitive(0, ty * 4 + 2, tx * 4 + 6, 2, 2, 16'(200 + distance), 16'(59000 - distance)));
        send_after(distance, tile_primitive(1, ty, tx + other_half, 1, 1, 16'(300 + distance), 16'(58000 - distance)));
        send_after(1, tile_primitive(0, ty * 4 + 3, tx * 4 + 2, 1, 1, 16'(400 + distance), 16'(57000 - distance)));
        send_after(1, tile_primitive(1, ty, tx, 1, 2, 16'(500 + distance), 16'(56000 - distance)));
      end
    end
    idle(10);

    // across level 1 corners, odd and even
    for (int distance = 1; distance <= 6; distance++) begin
      ty = 1 + (distance * 2) % 13;
      tx = distance * 2 - 1;
      send(tile_primitive(0, ty * 4 + 3, tx * 4 + 3, 2, 2, 16'(1000 + distance), 16'(50000 + distance)));
      send_after(distance, tile_primitive(1, ty, tx, 2, 2, 16'(2000 + distance), 16'(40000 + distance)));
      idle(2);
      send(tile_primitive(0, ty * 4 + 3, (tx - 1) * 4 + 3, 2, 2, 16'(1500 + distance), 16'(45000 + distance)));
      send_after(distance, tile_primitive(1, ty, tx - 1, 2, 2, 16'(2500 + distance), 16'(35000 + distance)));
      send_after(1, tile_primitive(0, ty * 4 + 2, (tx - 1) * 4 + 3, 1, 2, 16'(1700 + distance), 16'(46000 + distance)));
      send_after(1, tile_primitive(0, ty * 4 + 3, (tx - 1) * 4 + 3, 2, 2, 16'(1800 + distance), 16'(47000 + distance)));
    end
    idle(10);
    probe_mid_level();
    send(clear_packet());

    // alternating streams, then one tile widened twice in a loaded coalescer
    for (int bank = 0; bank < 2; bank++) begin
      coalescer_stream(bank, 200, 0);
      for (int order = 0; order < 2; order++) begin
        coalescer_stream(bank, 16, 0);
        ty = 6 + bank;
        tx = 6 + order;
        send(tile_primitive(0, ty * 4 + 1, tx * 4 + 1, 1, 1, order == 0 ? 16'd10 : 16'd30000, order == 0 ? 16'd65000 : 16'd30001));
        send(tile_primitive(0, ty * 4 + 2, tx * 4 + 2, 1, 1, order == 0 ? 16'd30000 : 16'd10, order == 0 ? 16'd30001 : 16'd65000));
        send(tile_primitive(1, ty, tx, 1, 1, 16'd40000, 16'd40001));
        send(direction_packet(1'b1));
        send(tile_primitive(0, ty * 4 + 3, (tx ^ 1) * 4, 1, 1, 16'd10, 16'd65000));
        send(tile_primitive(0, ty * 4, (tx ^ 1) * 4 + 3, 1, 1, 16'd30000, 16'd30001));
        send(tile_primitive(1, ty, tx ^ 1, 1, 1, 16'd40000, 16'd40001));
        send(direction_packet(1'b0));
      end
    end
    // the same two words again and again merge into their entries, so prim_ready stays high
    for (int bank = 0; bank < 2; bank++) begin
      idle(20);
      send(tile_primitive(1, bank, 0, 1, 1, 16'd100, 16'd200));
      for (int serial = 0; serial < 80; serial++) begin
        if (serial % 2 == 0) begin
          send_after(1, tile_primitive(0, (8 + bank) * 4 + serial % 4, 5 * 4 + 3, 1, 2, 16'(rng.range(0, 30000)),
                                       16'(rng.range(30000, 65535))));
        end else begin
          send_after(1, tile_primitive(1, 2 * (serial % 4) + bank, (serial * 5) % 16, 1, 1, 16'(rng.range(0, 30000)),
                                       16'(rng.range(30000, 65535))));
        end
      end
    end
    $display("coalescer streams: %0d refused cycles so far", refused_cycles);
    idle(10);
    probe_mid_level();

    // both banks at once, then a clear and new words after wide widenings
    coalescer_stream(2, 200, 1);
    idle(40);
    send(clear_packet());
    coalescer_stream(3, 200, 2);
    idle(10);
    probe_mid_level();

    // random backlog of distinct words, with merges and takes
    for (int bank = 0; bank < 2; bank++) begin
      send(clear_packet());
      coalescer_pressure(bank, 300);
      idle(20);
      probe_mid_level();
    end

    // every level 1 tile widened once, rows interleaved
    for (int pass = 0; pass < 16; pass++) begin
      send(clear_packet());
      send(direction_packet(1'(pass % 2)));
      coalescer_rows(pass % 2, 2 + pass / 4 * 2, pass % 4 >= 2, pass < 8 ? 0 : 15);
      idle(20);
      probe_mid_level();
    end

    // a footprint over two words puts its left word in the lowest free entry and its right word in the
    // highest, and entries drain oldest first. each sequence below starts from an empty coalescer and
    // reaches entry positions that the streams above miss.
    for (int bank = 0; bank < 2; bank++) begin
      // second entry from the top merged into, then taken
      send(clear_packet());
      send(direction_packet(1'b1));
      coalescer_fill(bank, 2, 0, 0);
      send(level_0_pair(bank, 1, 3, 16'd29000, 16'd34000));
      send(probe_primitive(1, 2 + bank, 3, 1, 1));
      send(direction_packet(1'b0));
      idle(20);
      probe_mid_level();

      // fourth from the top merged into with its other half
      send(clear_packet());
      coalescer_fill(bank, 5, 0, 0);
      send(level_0_pair(bank, 4, 3, 16'd29000, 16'd34000));
      idle(20);
      probe_mid_level();

      // eighth from the bottom merged into with its other half
      send(clear_packet());
      coalescer_fill(bank, 6, 8, 0);
      send(level_0_single(bank, 5, 4, 16'd29000, 16'd34000));
      idle(20);
      probe_mid_level();

      // seventh from the bottom and third from the top waiting together
      send(clear_packet());
      coalescer_fill(bank, 5, 4, 15);
      idle(20);
      probe_mid_level();

      // the most entries that the reservation allows
      send(clear_packet());
      coalescer_fill(bank, 32, 0, 0);
      idle(20);
      probe_mid_level();
    end
  endtask

  // level 0 footprints over level 1 tiles of row 2 * row_pair + bank
  function automatic logic [127:0] level_0_pair(int bank, int row_pair, int column, logic [15:0] z_min, logic [15:0] z_max);
    return tile_primitive(0, (2 * row_pair + bank) * 4 + rng.range(0, 3), column * 4 + 3, 1, 2, z_min, z_max);
  endfunction

  function automatic logic [127:0] level_0_single(int bank, int row_pair, int column, logic [15:0] z_min, logic [15:0] z_max);
    return tile_primitive(0, (2 * row_pair + bank) * 4 + rng.range(0, 3), column * 4 + rng.range(0, 3), 1, 1, z_min, z_max);
  endfunction

  // footprints over two new words, then over one new word at an odd column, then over two again,
  // each wider than the one before
  task automatic coalescer_fill(int bank, int pairs, int singles, int pairs_after);
    logic [15:0] z_min;
    logic [15:0] z_max;
    for (int serial = 0; serial < pairs + singles + pairs_after; serial++) begin
      z_min = 16'(30000 - 100 * serial);
      z_max = 16'(33000 + 100 * serial);
      if (serial >= pairs && serial < pairs + singles) begin
        send(level_0_single(bank, serial % 8, 1 + 4 * (serial / 8), z_min, z_max));
      end else begin
        send(level_0_pair(bank, serial % 8, 1 + 4 * (serial / 8), z_min, z_max));
      end
    end
  endtask

  // each row of one mid bank is covered in one sweep, left to right or right to left, by footprints of
  // one tile, two tiles of one word or two tiles of adjacent words, so a footprint often merges into the
  // entry left by the one before it in its row. rows take turns to keep entries waiting.
  task automatic coalescer_rows(int bank, int active, bit leftward, int probe_percent);
    int done [8];
    int next_row;
    int row;
    int tiles;
    int left;
    int serial;
    int turn [$];
    logic [15:0] z_min;
    logic [15:0] z_max;
    next_row = 0;
    serial = 0;
    while (turn.size() < active && next_row < 8) begin
      done[next_row] = 0;
      turn.push_back(next_row++);
    end
    while (turn.size() > 0) begin
      row = turn.pop_front();
      z_min = 16'(30000 - 50 * serial - rng.range(0, 20));
      z_max = 16'(33000 + 50 * serial + rng.range(0, 20));
      serial++;
      tiles = done[row] == 15 ? 1 : rng.range(1, 2);
      left = leftward ? 16 - done[row] - tiles : done[row];
      send(tile_primitive(0, (2 * row + bank) * 4 + rng.range(0, 3), left * 4 + (tiles == 2 ? 3 : rng.range(0, 3)), 1, tiles,
                          z_min, z_max));
      if (done[row] > 0 && rng.chance(probe_percent)) begin
        send(probe_primitive(1, 2 * row + bank, leftward ? left + tiles : left - 1, 1, 1));
      end
      done[row] += tiles;
      if (done[row] < 16) begin
        turn.push_back(row);
      end else if (next_row < 8) begin
        done[next_row] = 0;
        turn.push_back(next_row++);
      end
    end
  endtask

  // random footprints on three rows of one mid bank, mostly over two words
  task automatic coalescer_pressure(int bank, int count);
    int draw;
    int spread;
    int row;
    int column;
    logic [15:0] z_min;
    logic [15:0] z_max;
    for (int serial = 0; serial < count; serial++) begin
      if (serial % 20 == 19) begin
        send(direction_packet(1'(serial / 20 % 2)));
      end

      // three in four widen the pair, so a lost widening shows in the next record of its tile
      spread = 20 + serial * 40;
      draw = rng.range(0, 99);
      if (draw < 25) begin
        z_min = 16'(32768 - rng.range(0, spread / 2));
        z_max = 16'(32768 + rng.range(0, spread / 2));
      end else begin
        z_min = 16'(32768 - spread - rng.range(0, 30));
        z_max = 16'(32768 + spread + rng.range(0, 30));
      end

      row = 2 * rng.range(2, 4) + bank;
      draw = rng.range(0, 99);
      if (draw < 55) begin
        column = 2 * rng.range(0, 6) + 1;
        send(tile_primitive(0, row * 4 + rng.range(0, 3), column * 4 + 3, 1, 2, z_min, z_max));
      end else if (draw < 68) begin
        column = rng.range(0, 15);
        send(tile_primitive(0, row * 4 + rng.range(0, 3), column * 4 + rng.range(0, 3), 1, 1, z_min, z_max));
      end else if (draw < 78) begin
        column = 2 * rng.range(0, 7);
        send(tile_primitive(0, row * 4 + rng.range(0, 3), column * 4 + 3, 1, 2, z_min, z_max));
      end else if (draw < 92) begin
        send(probe_primitive(1, row, rng.range(0, 15), 1, 1));
      end else begin
        send(tile_primitive(1, row, rng.range(0, 15), 1, 1, z_min, z_max));
      end
    end
  endtask

  // level 1 tiles of the mid banks alternating with level 0 footprints that add two words to them
  task automatic coalescer_stream(int bank, int count, int depths);
    int serial;
    int ty;
    int tx;
    int column;
    int row_bank;
    logic [15:0] z_min;
    logic [15:0] z_max;
    for (int index = 0; index < count; index++) begin
      serial = stream_serial++;
      case (depths)
        1: begin
          z_min = 16'(rng.range(0, 200));
          z_max = 16'(65535 - rng.range(0, 200));
        end
        2: begin
          z_min = 16'(rng.range(30000, 30300));
          z_max = z_min + 16'(rng.range(0, 300));
        end
        default: begin
          z_min = 16'(rng.range(0, 25000));
          z_max = z_min + 16'(rng.range(0, 20000));
        end
      endcase
      row_bank = bank < 2 ? bank : (serial / 2) % 2;
      if (serial % 2 == 0) begin
        ty = 2 * ((serial / 2 + 3) % 8) + row_bank;
        tx = (serial * 3 + bank) % 16;
        send(tile_primitive(1, ty, tx, 1, 1, z_min, z_max));
      end else begin
        ty = 2 * ((serial / 2) % 8) + row_bank;
        column = 1 + 4 * ((serial / 16 + bank / 2) % 4);
        send(tile_primitive(0, ty * 4 + (serial / 2) % 4, column * 4 + 3, 1 + bank / 2, 2, z_min, z_max));
      end
    end
  endtask

  // clear and configuration

  task automatic run_clear_config();
    int ty;
    int tx;
    logic [127:0] packet;

    // clear behind updates
    for (int level = 0; level < 4; level++) begin
      for (int distance = 1; distance <= 10; distance++) begin
        ty = level == 3 ? 0 : (distance * 5) % tiles_at(level);
        tx = level == 3 ? 0 : (distance * 3 + level) % tiles_at(level);
        send(direction_packet(1'(distance % 2)));
        send(tile_primitive(level, ty, tx, 1, 1, 16'(100 + distance), 16'(60000 - distance)));
        send_after(1, tile_primitive(level, ty, tx, 1, 1, 16'(150 + distance), 16'(59000 - distance)));
        send_after(distance, clear_packet());
        send_after(1 + distance % 3, tile_primitive(level, ty, tx, 1, 1, 16'(20000 + distance), 16'(30000 - distance)));
        send_after(1, tile_primitive(level, ty, tx, 1, 1, 16'(21000 + distance), 16'(29000 - distance)));
      end
    end
    idle(10);

    // clear with coalescer entries
    for (int distance = 1; distance <= 6; distance++) begin
      ty = distance;
      tx = (distance * 5) % 16;
      send(tile_primitive(0, ty * 4, tx * 4, 2, 2, 16'(300 + distance), 16'(61000 - distance)));
      send_after(distance, clear_packet());
      send_after(1, tile_primitive(1, ty, tx, 1, 1, 16'(22000 + distance), 16'(28000 - distance)));
    end
    idle(10);

    // two clears in a row
    for (int level = 0; level < 2; level++) begin
      send(tile_primitive(level, 3, 4, 1, 1, 16'd1000, 16'd50000));
      send(tile_primitive(level, 3, 4, 1, 1, 16'd1100, 16'd49000));
      send(clear_packet());
      send(clear_packet());
      send(tile_primitive(level, 3, 4, 1, 1, 16'd20000, 16'd30000));
      send(tile_primitive(level, 3, level == 0 ? 0 : 5, 1, 1, 16'd21000, 16'd29000));
      idle(4);
      probe(level, 3, 4, 1, 1);
    end

    // clears while idle
    send(tile_primitive(0, 9, 9, 2, 2, 16'd10, 16'd65000));
    idle(60);
    send(clear_packet());
    send_after(1, tile_primitive(0, 9, 9, 2, 2, 16'd30000, 16'd31000));
    idle(60);
    send(clear_packet());
    idle(60);
    send(tile_primitive(0, 10, 10, 1, 1, 16'd32000, 16'd33000));
    probe(0, 9, 9, 2, 2);

    // origin and direction changes
    for (int index = 0; index < 300; index++) begin
      if (rng.chance(35)) begin
        if (rng.chance(50)) begin
          send(origin_packet(16'(rng.range(0, 8) * 32), 16'(rng.range(0, 8) * 32)));
        end else begin
          send(direction_packet(1'(rng.range(0, 1))));
        end
      end else begin
        hot_tx = 12;
        hot_ty = 12;
        send(random_primitive());
      end
    end

    // one box around changes
    send(origin_packet(16'd0, 16'd0));
    packet = primitive_packet(24'(next_id++), 16'd96, 16'd96, 16'd100, 16'd100, 16'd1, 16'd2);
    for (int index = 0; index < 8; index++) begin
      send(packet);
      send(origin_packet(16'(index * 4), 16'(index * 4)));
      send(packet);
      send(direction_packet(1'(index % 2)));
      send(packet);
    end
  endtask

  // reset in mid traffic

  function automatic logic [127:0] reset_packet();
    int draw;
    draw = rng.range(0, 99);
    if (draw < 10) begin
      return split_primitive(rng.range(0, 14), rng.range(0, 6) * 2 + 1, rng.range(1, 2));
    end
    if (draw < 14) begin
      return origin_packet(16'(rng.range(0, 64)), 16'(rng.range(0, 64)));
    end
    if (draw < 18) begin
      return direction_packet(1'b1);
    end
    if (draw < 20) begin
      return clear_packet();
    end
    return random_primitive();
  endfunction

  task automatic run_reset();
    int lengths [24] = '{1, 2, 3, 4, 7, 1, 2, 3, 5, 2, 1, 3, 6, 2, 1, 1, 2, 1, 1, 2, 3, 1, 1, 2};
    int ty;
    int tx;
    hot_tx = 30;
    hot_ty = 30;
    stream_running = 1;
    fork
      begin
        while (stream_running) begin
          if (reset_stream_loaded) begin
            coalescer_stream(2, 8, 0);
          end else begin
            prim_data = reset_packet();
            prim_valid = 1;
            do begin
              @(negedge clk);
            end while (!accepted_last && stream_running);
          end
        end
        prim_valid = 0;
      end
      begin
        for (int index = 0; index < 24; index++) begin
          ready_mode = READY_HIGH;
          reset_stream_loaded = index >= 14 && index % 2 == 0;
          repeat (rng.range(20, 40)) @(negedge clk);
          ready_mode = index >= 14 ? READY_HIGH : index % 4 == 1 ? READY_LOW : index % 4 == 2 ? READY_TOGGLE :
                       index % 4 == 3 ? READY_RANDOM : READY_HIGH;
          repeat (rng.range(8, 20) + index % 5) @(negedge clk);
          rst_n = 0;
          repeat (lengths[index]) @(negedge clk);
          rst_n = 1;
          ready_mode = READY_HIGH;
        end
        reset_stream_loaded = 0;
        repeat (40) @(negedge clk);
        stream_running = 0;
      end
    join
    prim_valid = 0;

    // resets while mid bank 0 holds many coalescer entries, with no clear between them, since a clear
    // empties the coalescer too. after each reset the coalescer is empty, so level 1 tiles, which need
    // no entry, must be accepted on consecutive edges.
    ready_mode = READY_HIGH;
    idle(20);
    send(clear_packet());
    for (int index = 0; index < 3; index++) begin
      coalescer_fill(0, 20, 0, 0);
      rst_n = 0;
      repeat (1 + index) @(negedge clk);
      rst_n = 1;

      // first offer at edge x + 2, built once the model has taken the reset
      idle(2);
      send(tile_primitive(1, 2 * index, 3, 1, 1, 16'd1000, 16'd2000));
      for (int serial = 0; serial < 6; serial++) begin
        send_after(1, tile_primitive(1, 2 * index + serial % 2, 4 + serial, 1, 1, 16'(1000 + serial), 16'(2000 + serial)));
      end
      idle(20);
    end

    // one-edge resets 0 to 5 cycles behind a level-0 footprint over four fine banks or a level-1
    // footprint over both mid banks. a write still in a bank pipe must not leave its word valid, so
    // another word of those banks is updated before the footprint's tiles are probed.
    for (int distance = 0; distance < 6; distance++) begin
      for (int kind = 0; kind < 5; kind++) begin
        ty = kind < 4 ? 12 + 2 * (kind / 2) : 4;
        tx = kind < 4 ? 12 + 2 * (kind % 2) : 4;
        send(tile_primitive(kind < 4 ? 0 : 1, ty, tx, 2, 2, 16'(1000 + distance), 16'(60000 - distance)));
        idle(distance);
        rst_n = 0;
        @(negedge clk);
        rst_n = 1;
        idle(2);
        send(tile_primitive(kind < 4 ? 0 : 1, ty + (kind < 4 ? 4 : 2), tx, 2, 2, 16'd30000, 16'd31000));
        probe(kind < 4 ? 0 : 1, ty, tx, 2, 2);
        idle(10);
      end
    end
  endtask

  // malformed packets

  task automatic run_malformed();
    logic [127:0] packet;
    send(origin_packet(16'd3000, 16'd5000));
    hot_tx = 1;
    hot_ty = 62;
    for (int index = 0; index < 400; index++) begin
      if (index % 3 == 0) begin
        send(random_primitive());
      end else begin
        send(malformed_packet());
      end
      if (index % 50 == 49) begin
        probe(0, 0, 0, 1, 1);
        probe(0, 63, 63, 1, 1);
        probe(0, 62, 0, 2, 2);
        probe(3, 0, 0, 1, 1);
        hot_tx = rng.chance(50) ? 1 : 62;
        hot_ty = rng.chance(50) ? 1 : 62;
      end
    end

    // region edges
    send(origin_packet(16'd100, 16'd200));
    send(primitive_packet(24'(next_id++), 16'd2147, 16'd300, 16'd2200, 16'd310, 16'd5, 16'd6));
    send(primitive_packet(24'(next_id++), 16'd2148, 16'd300, 16'd2200, 16'd310, 16'd5, 16'd7));
    send(primitive_packet(24'(next_id++), 16'd300, 16'd2247, 16'd310, 16'd2300, 16'd5, 16'd8));
    send(primitive_packet(24'(next_id++), 16'd300, 16'd2248, 16'd310, 16'd2300, 16'd5, 16'd9));
    send(primitive_packet(24'(next_id++), 16'd50, 16'd300, 16'd100, 16'd310, 16'd5, 16'd10));
    send(primitive_packet(24'(next_id++), 16'd50, 16'd300, 16'd99, 16'd310, 16'd5, 16'd11));
    send(primitive_packet(24'(next_id++), 16'd300, 16'd50, 16'd310, 16'd200, 16'd5, 16'd12));
    send(primitive_packet(24'(next_id++), 16'd300, 16'd50, 16'd310, 16'd199, 16'd5, 16'd13));
    send(primitive_packet(24'(next_id++), 16'd0, 16'd0, 16'hFFFF, 16'hFFFF, 16'd5, 16'd14));
    send(primitive_packet(24'(next_id++), 16'd2100, 16'd2200, 16'd2100, 16'd2200, 16'd5, 16'd15));
    send(primitive_packet(24'(next_id++), 16'd101, 16'd201, 16'd100, 16'd201, 16'd5, 16'd16));
    send(primitive_packet(24'(next_id++), 16'd101, 16'd201, 16'd101, 16'd200, 16'd5, 16'd17));
    send(origin_packet(16'hFFFF, 16'hFFFF));
    send(primitive_packet(24'(next_id++), 16'd0, 16'd0, 16'hFFFF, 16'hFFFF, 16'd5, 16'd18));
    send(primitive_packet(24'(next_id++), 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'd5, 16'd19));
    send(origin_packet(16'd0, 16'd0));
    probe(0, 0, 0, 2, 2);
    probe(0, 62, 62, 2, 2);
    probe(0, 0, 62, 2, 2);
    probe(3, 0, 0, 1, 1);

    // reserved kinds and opcodes
    send(tile_primitive(0, 5, 5, 1, 1, 16'd100, 16'd200));
    packet = clear_packet();
    packet[127:126] = 2'd2;
    send(packet);
    packet[127:126] = 2'd3;
    send(packet);
    for (int opcode = 3; opcode < 16; opcode++) begin
      send(config_packet(4'(opcode), 32'h0040_0040));
    end
    send(tile_primitive(0, 5, 5, 1, 1, 16'd300, 16'd150));
    send({2'd1, 2'd3, 4'd1, 88'(rng.next()), 32'h0000_0001});
    send(tile_primitive(0, 5, 5, 1, 1, 16'd300, 16'd150));
    send({2'd1, 2'd2, 4'd0, 88'(rng.next()), 32'h0020_0020});
    send(tile_primitive(0, 5, 5, 1, 1, 16'd300, 16'd150));
  endtask

  // counterexample cases of the propagation unit model

  task automatic run_model_cases();
    int ty;
    int tx;
    int other_ty;
    int other_tx;

    // clear behind two updates
    for (int level = 0; level < 2; level++) begin
      for (int distance = 1; distance <= 3; distance++) begin
        send(tile_primitive(level, 2, 2, 1, 1, 16'd1000, 16'd50000));
        send_after(1, tile_primitive(level, 2, 2, 1, 1, 16'd2000, 16'd40000));
        send_after(distance, clear_packet());
        send_after(1, tile_primitive(level, 2, 2, 1, 1, 16'd3000, 16'd30000));
        send_after(distance, tile_primitive(level, 2, 2, 1, 1, 16'd4000, 16'd20000));
        idle(4);
        probe(level, 2, 2, 1, 1);
      end
    end

    // two and eight clears with a write in flight
    for (int count = 2; count <= 8; count += 6) begin
      for (int level = 0; level < 2; level++) begin
        send(tile_primitive(level, 6, 6, 1, 1, 16'd1000, 16'd50000));
        for (int index = 0; index < count; index++) begin
          send_after(1, clear_packet());
        end
        send_after(1, tile_primitive(level, 6, 6, 1, 1, 16'd3000, 16'd30000));
        send_after(2, tile_primitive(level, 6, 6, 1, 1, 16'd4000, 16'd20000));
        idle(4);
        probe(level, 6, 6, 1, 1);
      end
    end

    // idle bank after two clears
    send(tile_primitive(0, 8, 8, 1, 1, 16'd1000, 16'd50000));
    idle(2);
    send(clear_packet());
    send(clear_packet());
    send_after(1, tile_primitive(0, 8, 8, 1, 1, 16'd3000, 16'd30000));
    idle(4);
    probe(0, 8, 8, 1, 1);

    // half-mask forwarding on an invalid word
    for (int level = 0; level < 2; level++) begin
      send(clear_packet());
      send(tile_primitive(level, 0, 0, 1, 1, 16'd1000, 16'd50000));
      send_after(1, tile_primitive(level, 0, 0, 1, 1, 16'd2000, 16'd40000));
      if (level == 0) begin
        send_after(2, tile_primitive(0, 0, 4, 1, 1, 16'd3000, 16'd30000));
      end else begin
        send_after(1, tile_primitive(0, 0, 4, 1, 1, 16'd3000, 16'd30000));
      end
      idle(4);
      probe(level, 0, level == 0 ? 4 : 1, 1, 1);
      probe(level, 0, 0, 1, 1);
    end

    // clear reaches a bank whose gate has closed
    send(tile_primitive(0, 10, 10, 1, 1, 16'd1000, 16'd50000));
    idle(4);
    send(clear_packet());
    send_after(1, tile_primitive(0, 10, 10, 1, 1, 16'd3000, 16'd30000));
    idle(4);
    probe(0, 10, 10, 1, 1);

    // other half at distance 2
    for (int pass = 0; pass < 2; pass++) begin
      send(clear_packet());
      for (int word = 0; word < 6; word++) begin
        if (word < 3) begin
          fine_tile(word * 5, word * 9, 0, ty, tx);
          fine_tile(word * 5, word * 9, 1, other_ty, other_tx);
        end else begin
          mid_tile(word % 2, word * 7, 0, ty, tx);
          mid_tile(word % 2, word * 7, 1, other_ty, other_tx);
        end
        send(tile_primitive(word < 3 ? 0 : 1, ty, tx, 1, 1, 16'(100 + word), 16'(60000 - word)));
        send_after(2, tile_primitive(word < 3 ? 0 : 1, other_ty, other_tx, 1, 1, 16'(200 + word), 16'(50000 - word)));
        send_after(2, tile_primitive(word < 3 ? 0 : 1, ty, tx, 1, 1, 16'(300 + word), 16'(40000 - word)));
        idle(3);
        probe(word < 3 ? 0 : 1, ty, tx, 1, 1);
        probe(word < 3 ? 0 : 1, other_ty, other_tx, 1, 1);
      end
    end

    // propagation, clear, direct update
    send(tile_primitive(0, 17, 17, 1, 1, 16'd500, 16'd60000));
    send_after(1, clear_packet());
    send_after(1, tile_primitive(1, 4, 4, 1, 1, 16'd20000, 16'd30000));
    idle(4);
    probe(1, 4, 4, 1, 2);

    // direct update takes the other half
    for (int distance = 1; distance <= 4; distance++) begin
      ty = 2 * distance;
      send(tile_primitive(0, ty * 4 + 1, 4 * 5 + 1, 1, 1, 16'(600 + distance), 16'(61000 - distance)));
      send_after(distance, tile_primitive(1, ty, 4, 1, 1, 16'(700 + distance), 16'(31000 - distance)));
      send_after(1, tile_primitive(1, ty, 5, 1, 1, 16'(800 + distance), 16'(32000 - distance)));
      idle(4);
      probe(1, ty, 4, 1, 2);
    end

    // coalescer at its limit
    send(clear_packet());
    for (int serial = 0; serial < 64; serial++) begin
      if (serial % 2 == 0) begin
        send(tile_primitive(1, 2 * ((serial / 2) % 8), (serial * 5) % 16, 1, 1, 16'(serial), 16'(40000 + serial)));
      end else begin
        send(tile_primitive(0, 8 * ((serial / 2) % 8), 4 * (1 + 4 * ((serial / 16) % 4)) + 3, 1, 2, 16'(100 + serial),
                            16'(50000 + serial)));
      end
    end
    idle(10);
    probe_mid_level();
  endtask

  // depth direction in records

  function automatic logic [127:0] direction_turn();
    return direction_packet(!model.direction);
  endfunction

  function automatic logic [127:0] depth_primitive(int level, int ty, int tx, int rows, int columns);
    logic [15:0] z_min;
    z_min = 16'(rng.range(0, 40000));
    return tile_primitive(level, ty, tx, rows, columns, z_min, z_min + 16'(rng.range(0, 20000)));
  endfunction

  task automatic run_direction();
    int low_run;
    int serial;
    int level;
    int ty;
    int tx;
    logic [127:0] packet;

    // direction packets on the edges next to primitives, buffer empty
    for (level = 0; level < 4; level++) begin
      for (int round = 0; round < 4; round++) begin
        send(depth_primitive(level, 1, 2, 1, 1 + round % 2));
        for (int step = 0; step < 6; step++) begin
          send_after(1, direction_turn());
          send_after(1, depth_primitive(level, 1, 2, 1 + step % 2, 1 + (step + round) % 2));
        end
        idle(12);
      end
    end

    // rec_ready toggling, output and skid registers only
    ready_mode = READY_TOGGLE;
    for (serial = 0; serial < 40; serial++) begin
      if (serial % 2 == 0) begin
        send(direction_turn());
      end
      send(random_primitive());
    end
    drain();

    // sets waiting in the record buffer across direction changes
    ready_mode = READY_LOW;
    for (serial = 0; serial < 100; serial++) begin
      if (serial % 3 == 0) begin
        send(direction_turn());
      end
      send(random_primitive());
    end
    idle(20);
    drain();

    // full buffer, then writes and reads together
    ready_mode = READY_LOW;
    low_run = 0;
    serial = 0;
    packet = random_primitive();
    while (low_run < 40) begin
      prim_data = packet;
      prim_valid = 1;
      @(negedge clk);
      if (accepted_last) begin
        serial++;
        packet = serial % 4 == 3 ? direction_turn() : random_primitive();
      end
      low_run = prim_ready ? 0 : low_run + 1;
    end
    prim_valid = 0;
    if (pending.size() != HELD_SETS) begin
      fail($sformatf("%0d record sets held with rec_ready low, expected %0d", pending.size(), HELD_SETS));
    end
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (serial = 0; serial < 150; serial++) begin
      offer(serial % 3 == 0 ? direction_turn() : random_primitive(), 100, 1'b0);
    end
    drain();

    // two-column primitives, each with a direction change right behind it
    for (int round = 0; round < 8; round++) begin
      ready_mode = round < 4 ? READY_HIGH : READY_LOW;
      ty = round % 15;
      tx = 1 + 2 * (round % 7);
      send(direction_turn());
      send_after(1, split_primitive(ty, tx, 1 + round % 2));
      for (int step = 0; step < 3; step++) begin
        send_after(1, direction_turn());
        send_after(2, step == 2 ? depth_primitive(1, ty, tx - 1, 1, 2) : split_primitive(ty, tx, 1 + step % 2));
      end
      idle(12);
      drain();
    end

    // reset in mid traffic, then primitives with dir 0
    for (int index = 0; index < 8; index++) begin
      ready_mode = index % 2 == 0 ? READY_HIGH : READY_LOW;
      send(direction_packet(index % 4 < 2));
      for (serial = 0; serial < 6 + index; serial++) begin
        send(serial % 3 == 2 ? direction_packet(1'b1) : random_primitive());
      end

      // the same direction packet taken at edges r and r + 1, then dropped
      prim_data = direction_packet(1'b1);
      prim_valid = 1;
      rst_n = 0;
      repeat (2) @(negedge clk);
      prim_valid = 0;
      repeat (index % 3) @(negedge clk);
      rst_n = 1;
      ready_mode = READY_HIGH;
      idle(2);
      send(depth_primitive(index % 2, 4, 4 + index, 1, 1));
      send_after(1, depth_primitive(index % 2, 4, 4 + index, 2, 2));
      idle(12);
    end

    // bank clears between two directions
    for (int index = 0; index < 8; index++) begin
      level = index % 2;
      ty = 3 + index;
      tx = 5 + index;
      send(direction_packet(index % 4 < 2));
      send(tile_primitive(level, ty, tx, 1, 1, 16'(1000 + index), 16'(60000 - index)));
      send_after(1, tile_primitive(level, ty, tx, 1, 1, 16'(2000 + index), 16'(50000 - index)));
      if (index % 2 == 0) begin
        send_after(1, clear_packet());
        send_after(1, direction_turn());
      end else begin
        send_after(1, direction_turn());
        send_after(1, clear_packet());
      end
      send_after(1 + index % 3, tile_primitive(level, ty, tx, 1, 1, 16'(20000 + index), 16'(30000 - index)));
      send_after(1, tile_primitive(level, ty, tx, 1, 1, 16'(21000 + index), 16'(29000 - index)));
      idle(4);
      probe(level, ty, tx, 1, 1);
    end
  endtask

  // random traffic with back-pressure

  function automatic logic [127:0] hold_packet(int kind);
    if (kind == 1) begin
      return split_primitive(rng.range(0, 14), rng.range(0, 6) * 2 + 1, rng.range(1, 2));
    end
    if (kind == 2 && rng.chance(30)) begin
      return primitive_packet(24'(next_id++), 16'd40, 16'd40, 16'd20, 16'd60, 16'd1, 16'd2);
    end
    if (rng.chance(20)) begin
      move_hot_spot();
    end
    return random_primitive();
  endfunction

  // record buffer full
  task automatic hold_phase(int kind);
    int low_run;
    int cycles;
    logic [127:0] packet;
    drain();
    ready_mode = READY_LOW;
    @(negedge clk);
    @(negedge clk);
    low_run = 0;
    cycles = 0;
    packet = hold_packet(kind);
    while (low_run < 40 && cycles < 800) begin
      prim_data = packet;
      prim_valid = 1;
      @(negedge clk);
      cycles++;
      if (accepted_last) begin
        packet = hold_packet(kind);
      end
      low_run = prim_ready ? 0 : low_run + 1;
    end
    prim_valid = 0;
    if (pending.size() != HELD_SETS) begin
      fail($sformatf("%0d record sets held with rec_ready low, expected %0d", pending.size(), HELD_SETS));
    end
    drain();
  endtask

  task automatic run_random();
    move_hot_spot();

    // random offers and rec_ready
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int index = 0; index < 700; index++) begin
      if (index % 40 == 0) begin
        move_hot_spot();
        ready_percent = rng.range(20, 95);
      end
      offer(random_packet(), rng.range(30, 100), 1'b1);
    end
    drain();

    // short stalls from an empty buffer
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int index = 0; index < 300; index++) begin
      if (index % 50 == 0) begin
        move_hot_spot();
      end
      offer(random_packet(), 100, 1'b0);
    end
    drain();

    // rec_ready toggling
    ready_mode = READY_TOGGLE;
    for (int index = 0; index < 300; index++) begin
      if (index % 50 == 0) begin
        move_hot_spot();
      end
      offer(random_packet(), index < 150 ? 100 : 60, 1'b0);
    end
    drain();

    hold_phase(0);
    hold_phase(1);
    hold_phase(2);

    // bursts of back-pressure
    stream_running = 1;
    fork
      begin
        while (stream_running) begin
          offer(random_packet(), 90, 1'b1);
        end
      end
      begin
        for (int burst = 0; burst < 10; burst++) begin
          ready_mode = READY_LOW;
          repeat (rng.range(20, 200)) @(negedge clk);
          ready_mode = rng.chance(50) ? READY_HIGH : READY_RANDOM;
          ready_percent = 80;
          repeat (rng.range(0, 80)) @(negedge clk);
        end
        ready_mode = READY_HIGH;
        stream_running = 0;
      end
    join
  endtask

  // summary

  task automatic expect_case(string what, int count, int least);
    if (count < least) begin
      fail($sformatf("%0d %s, at least %0d expected", count, what, least));
    end
  endtask

  task automatic finish_run();
    int spread_low;
    int spread_high;
    int spread;
    int banks;
    real rate;

    drain();
    repeat (20) @(negedge clk);
    if (pending.size() > 0) begin
      fail($sformatf("%0d record sets never left, first: packet %0d %h accepted at edge %0d", pending.size(),
                     pending[0].serial, pending[0].packet, pending[0].accepted));
    end

    spread_low = 1000;
    spread_high = 0;
    banks = 0;
    for (int bank = 0; bank < 19; bank++) begin
      if (bank_seen[bank]) begin
        banks++;
        spread_low = bank_min[bank] < spread_low ? bank_min[bank] : spread_low;
        spread_high = bank_max[bank] > spread_high ? bank_max[bank] : spread_high;
      end
    end
    spread = spread_high >= spread_low ? spread_high - spread_low : 0;

    $display("run %s seed %0d: %0d packets accepted, %0d record sets checked, %0d refused cycles", test_name, seed,
             accepted_packets, sets_checked, refused_cycles);
    $display("record sets by level: %0d %0d %0d %0d, %0d two-column", level_count[0], level_count[1], level_count[2],
             level_count[3], split_count);
    $display("latency: largest %0d, bank spread %0d over %0d banks", largest_latency, spread, banks);
    $display("records by dir 0 and 1: bypass %0d %0d, record buffer %0d %0d, path unknown %0d %0d, held column %0d %0d",
             path_records[PATH_DIRECT][0], path_records[PATH_DIRECT][1], path_records[PATH_BUFFER][0],
             path_records[PATH_BUFFER][1], path_records[PATH_UNKNOWN][0], path_records[PATH_UNKNOWN][1],
             held_records[0], held_records[1]);

    if (test_name == "direction") begin
      $display("direction changes: %0d after a primitive, %0d before one, %0d behind a two-column primitive", turns_after_primitive,
               turns_before_primitive, turns_behind_split);
      $display("clears between directions %0d, resets from dir 1 %0d, direction packets at edge r + 1 %0d",
               clears_between_directions, resets_from_direction_1, directions_at_reset);
      expect_case("direction changes on the edge after a primitive", turns_after_primitive, 20);
      expect_case("direction changes on the edge before a primitive", turns_before_primitive, 20);
      expect_case("direction changes behind a two-column primitive", turns_behind_split, 8);
      expect_case("dir 1 records through the bypass", path_records[PATH_DIRECT][1], 20);
      expect_case("dir 0 records through the bypass", path_records[PATH_DIRECT][0], 20);
      expect_case("dir 1 records through the record buffer", path_records[PATH_BUFFER][1], 100);
      expect_case("dir 0 records through the record buffer", path_records[PATH_BUFFER][0], 100);
      expect_case("held column records with dir 1", held_records[1], 8);
      expect_case("held column records with dir 0", held_records[0], 8);
      expect_case("bank clears between two directions", clears_between_directions, 4);
      expect_case("first primitives after a reset from dir 1", resets_from_direction_1, 4);
      expect_case("direction packets accepted at edge r + 1 of a reset", directions_at_reset, 4);
    end

    if (test_name == "workload") begin
      rate = real'(accepted_primitives) / real'(final_primitive_edge - first_primitive_edge + 1);
      $display("FIGURE prims_per_cycle %.4f", rate);
      $display("FIGURE record_cycles %0d", largest_latency);
      $display("FIGURE bank_spread_cycles %0d", spread);
      if (rate < 0.9) begin
        fail($sformatf("%.4f primitives per cycle, below 0.9", rate));
      end
      if (largest_latency > 10) begin
        fail($sformatf("a record left %0d cycles after acceptance", largest_latency));
      end
      if (spread != 0) begin
        fail($sformatf("bank spread of %0d cycles", spread));
      end
    end

    if (errors == 0 && sets_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (sets_checked == 0) begin
        $display("ERROR run %s: no record set was checked", test_name);
      end
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(seed);
    ready_rng = new(seed + 7919);
    model = new();
    for (int level = 0; level < 4; level++) begin
      level_count[level] = 0;
    end
    for (int bank = 0; bank < 19; bank++) begin
      bank_seen[bank] = 0;
      bank_min[bank] = 0;
      bank_max[bank] = 0;
    end

    rst_n = 0;
    prim_valid = 0;
    prim_data = '0;
    rec_ready = 1;
    scan_en = 0;
    scan_in = '0;
    repeat (6) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "hazards": run_hazards();
      "two_column": run_two_column();
      "coalescer": run_coalescer();
      "clear_config": run_clear_config();
      "reset": run_reset();
      "malformed": run_malformed();
      "model_cases": run_model_cases();
      "direction": run_direction();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
