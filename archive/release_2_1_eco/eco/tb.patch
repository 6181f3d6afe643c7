--- a/tb/hbin_ref.sv
+++ b/tb/hbin_ref.sv
@@ -62,17 +62,23 @@
 
   // record fields
 
-  function automatic logic [63:0] make_record(logic [23:0] id, int level, int ty, int tx, logic [15:0] far);
+  function automatic logic [63:0] make_record(logic [23:0] id, int level, int ty, int tx, logic [15:0] far,
+                                               logic direction);
     logic [63:0] record;
     record = '0;
     record[15:0] = far;
     record[21:16] = 6'(tx);
     record[27:22] = 6'(ty);
     record[29:28] = 2'(level);
+    record[30] = direction;
     record[63:40] = id;
     return record;
   endfunction
 
+  function automatic logic record_direction(logic [63:0] record);
+    return record[30];
+  endfunction
+
   function automatic int record_level(logic [63:0] record);
     return int'(record[29:28]);
   endfunction
@@ -248,7 +254,7 @@
               far_bound = direction ? bound_min[level][ty][tx] : bound_max[level][ty][tx];
               lane = (ty % 2) * 2 + tx % 2;
               set.valid[lane] = 1'b1;
-              set.data[lane] = make_record(id, level, ty, tx, far_bound);
+              set.data[lane] = make_record(id, level, ty, tx, far_bound, direction);
             end
           end
         end
--- a/tb/hbin_tb.sv
+++ b/tb/hbin_tb.sv
@@ -11,6 +11,12 @@
   localparam int READY_TOGGLE = 2;
   localparam int READY_LOW = 3;
 
+  localparam int PATH_UNKNOWN = 0;
+  localparam int PATH_DIRECT = 1;
+  localparam int PATH_BUFFER = 2;
+
+  localparam logic [63:0] DIRECTION_BIT = 64'h0000_0000_4000_0000;
+
   class random_source;
     logic [63:0] state;
 
@@ -46,6 +52,8 @@
     int expected_latency;
     bit clean;
     bit nominal;
+    longint arrival;
+    int path;
   } pending_t;
 
   logic clk;
@@ -110,6 +118,23 @@
   bit previous_ready;
   bit previous_seen = 0;
 
+  // direction cases
+  int path_records [3][2];
+  int held_records [2];
+  int turns_after_primitive = 0;
+  int turns_before_primitive = 0;
+  int turns_behind_split = 0;
+  int clears_between_directions = 0;
+  int resets_from_direction_1 = 0;
+  int directions_at_reset = 0;
+  bit last_accept_placed = 0;
+  bit last_accept_turn = 0;
+  bit cleared_since_primitive = 0;
+  bit placed_since_reset = 0;
+  logic placed_direction = 1'b0;
+  bit reset_watch = 0;
+  logic reset_direction = 1'b0;
+
   // stimulus state
   int ready_mode = READY_HIGH;
   int ready_percent = 50;
@@ -190,15 +215,44 @@
       fail($sformatf("record set with none expected:%s", set_text(rec_valid, rec_data)));
     end
 
+    // record path, from the earlier sets still held when a set reaches the egress. the output and
+    // skid registers hold two sets, and a set takes the bypass only while the skid register and the
+    // record buffer are empty. so two sets ahead mean the buffer, and none, or one that took the
+    // bypass itself and so sits in the output register, mean the bypass.
+    foreach (pending[index]) begin
+      if (pending[index].arrival == edge_number) begin
+        if (index == 0 || (index == 1 && pending[0].path == PATH_DIRECT)) begin
+          pending[index].path = PATH_DIRECT;
+        end else if (index >= 2) begin
+          pending[index].path = PATH_BUFFER;
+        end
+      end
+    end
+
     if (rec_valid != 0 && rec_ready && pending.size() > 0) begin
       head = pending.pop_front();
       latency = int'(edge_number - head.accepted);
       sets_checked++;
-      if (rec_valid != head.set.valid || (rec_data & {{64{rec_valid[3]}}, {64{rec_valid[2]}}, {64{rec_valid[1]}}, {64{rec_valid[0]}}})
-                                         != (head.set.data & {{64{head.set.valid[3]}}, {64{head.set.valid[2]}}, {64{head.set.valid[1]}}, {64{head.set.valid[0]}}})) begin
+      if (rec_valid != head.set.valid || (rec_data & {{64{rec_valid[3]}}, {64{rec_valid[2]}}, {64{rec_valid[1]}}, {64{rec_valid[0]}}} & ~{4{DIRECTION_BIT}})
+                                         != (head.set.data & {{64{head.set.valid[3]}}, {64{head.set.valid[2]}}, {64{head.set.valid[1]}}, {64{head.set.valid[0]}}} & ~{4{DIRECTION_BIT}})) begin
         fail($sformatf("packet %0d %h accepted at edge %0d: expected%s, seen%s", head.serial, head.packet, head.accepted,
                        set_text(head.set.valid, head.set.data), set_text(rec_valid, rec_data)));
       end
+
+      // depth direction, bit 30
+      for (int lane = 0; lane < 4; lane++) begin
+        if (rec_valid[lane] && head.set.valid[lane]) begin
+          if (record_direction(rec_data[64 * lane +: 64]) != record_direction(head.set.data[lane])) begin
+            fail($sformatf("packet %0d %h accepted at edge %0d: lane %0d dir %0d, expected %0d (%s)", head.serial,
+                           head.packet, head.accepted, lane, record_direction(rec_data[64 * lane +: 64]),
+                           record_direction(head.set.data[lane]), path_name(head.path)));
+          end
+          path_records[head.path][record_direction(head.set.data[lane])]++;
+          if (head.set.split && lane % 2 == 1) begin
+            held_records[record_direction(head.set.data[lane])]++;
+          end
+        end
+      end
       if (head.clean && latency != head.expected_latency) begin
         fail($sformatf("packet %0d %h accepted at edge %0d: latency %0d, expected %0d", head.serial, head.packet,
                        head.accepted, latency, head.expected_latency));
@@ -230,11 +284,18 @@
     end
   endtask
 
+  function automatic string path_name(int path);
+    return path == PATH_DIRECT ? "bypass" : path == PATH_BUFFER ? "record buffer" : "path unknown";
+  endfunction
+
   task automatic accept();
     record_set_t set;
     pending_t entry;
     bit behind;
+    bit turn;
+    bit next_edge;
 
+    turn = prim_data[127:126] == 2'd1 && prim_data[123:120] == 4'd1 && prim_data[0] != model.direction;
     set = model.apply(prim_data);
     accepted_last = 1;
     accepted_packets++;
@@ -259,11 +320,45 @@
       entry.expected_latency = 8 + int'(set.split) + int'(behind);
       entry.clean = pending.size() == 0 || pending[pending.size() - 1].clean;
       entry.nominal = !set.split && !behind;
+      entry.arrival = edge_number + longint'(entry.expected_latency) - 1;
+      entry.path = PATH_UNKNOWN;
       pending.push_back(entry);
     end
 
+    // direction cases
+    next_edge = last_accept_edge == edge_number - 1;
+    if (turn && next_edge && last_accept_placed) begin
+      turns_after_primitive++;
+      if (last_accept_split) begin
+        turns_behind_split++;
+      end
+    end
+    if (set.valid != 0) begin
+      if (next_edge && last_accept_turn) begin
+        turns_before_primitive++;
+      end
+      if (cleared_since_primitive && placed_since_reset && model.direction != placed_direction) begin
+        clears_between_directions++;
+      end
+      if (reset_watch && reset_direction) begin
+        resets_from_direction_1++;
+      end
+      reset_watch = 0;
+      cleared_since_primitive = 0;
+      placed_since_reset = 1;
+      placed_direction = model.direction;
+    end
+    if (prim_data[127:126] == 2'd1 && prim_data[123:120] == 4'd2) begin
+      cleared_since_primitive = 1;
+    end
+    if (prim_data[127:126] == 2'd1 && prim_data[123:120] == 4'd1 && edge_number == reset_edge + 1 && exit_edge < 0) begin
+      directions_at_reset++;
+    end
+
     last_accept_edge = edge_number;
     last_accept_split = set.split;
+    last_accept_placed = set.valid != 0;
+    last_accept_turn = turn;
     split_history[0] = set.split;
   endtask
 
@@ -297,9 +392,15 @@
     // sets not transferred by edge r + 2 are dropped
     if (edge_number == reset_edge + 2) begin
       pending.delete();
+      reset_direction = model.direction;
+      reset_watch = 1;
       model.reset();
       split_history = '0;
       last_accept_split = 0;
+      last_accept_placed = 0;
+      last_accept_turn = 0;
+      cleared_since_primitive = 0;
+      placed_since_reset = 0;
       checking = 1;
     end
 
@@ -1477,6 +1578,145 @@
     probe_mid_level();
   endtask
 
+  // depth direction in records
+
+  function automatic logic [127:0] direction_turn();
+    return direction_packet(!model.direction);
+  endfunction
+
+  function automatic logic [127:0] depth_primitive(int level, int ty, int tx, int rows, int columns);
+    logic [15:0] z_min;
+    z_min = 16'(rng.range(0, 40000));
+    return tile_primitive(level, ty, tx, rows, columns, z_min, z_min + 16'(rng.range(0, 20000)));
+  endfunction
+
+  task automatic run_direction();
+    int low_run;
+    int serial;
+    int level;
+    int ty;
+    int tx;
+    logic [127:0] packet;
+
+    // direction packets on the edges next to primitives, buffer empty
+    for (level = 0; level < 4; level++) begin
+      for (int round = 0; round < 4; round++) begin
+        send(depth_primitive(level, 1, 2, 1, 1 + round % 2));
+        for (int step = 0; step < 6; step++) begin
+          send_after(1, direction_turn());
+          send_after(1, depth_primitive(level, 1, 2, 1 + step % 2, 1 + (step + round) % 2));
+        end
+        idle(12);
+      end
+    end
+
+    // rec_ready toggling, output and skid registers only
+    ready_mode = READY_TOGGLE;
+    for (serial = 0; serial < 40; serial++) begin
+      if (serial % 2 == 0) begin
+        send(direction_turn());
+      end
+      send(random_primitive());
+    end
+    drain();
+
+    // sets waiting in the record buffer across direction changes
+    ready_mode = READY_LOW;
+    for (serial = 0; serial < 100; serial++) begin
+      if (serial % 3 == 0) begin
+        send(direction_turn());
+      end
+      send(random_primitive());
+    end
+    idle(20);
+    drain();
+
+    // full buffer, then writes and reads together
+    ready_mode = READY_LOW;
+    low_run = 0;
+    serial = 0;
+    packet = random_primitive();
+    while (low_run < 40) begin
+      prim_data = packet;
+      prim_valid = 1;
+      @(negedge clk);
+      if (accepted_last) begin
+        serial++;
+        packet = serial % 4 == 3 ? direction_turn() : random_primitive();
+      end
+      low_run = prim_ready ? 0 : low_run + 1;
+    end
+    prim_valid = 0;
+    if (pending.size() != HELD_SETS) begin
+      fail($sformatf("%0d record sets held with rec_ready low, expected %0d", pending.size(), HELD_SETS));
+    end
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    for (serial = 0; serial < 150; serial++) begin
+      offer(serial % 3 == 0 ? direction_turn() : random_primitive(), 100, 1'b0);
+    end
+    drain();
+
+    // two-column primitives, each with a direction change right behind it
+    for (int round = 0; round < 8; round++) begin
+      ready_mode = round < 4 ? READY_HIGH : READY_LOW;
+      ty = round % 15;
+      tx = 1 + 2 * (round % 7);
+      send(direction_turn());
+      send_after(1, split_primitive(ty, tx, 1 + round % 2));
+      for (int step = 0; step < 3; step++) begin
+        send_after(1, direction_turn());
+        send_after(2, step == 2 ? depth_primitive(1, ty, tx - 1, 1, 2) : split_primitive(ty, tx, 1 + step % 2));
+      end
+      idle(12);
+      drain();
+    end
+
+    // reset in mid traffic, then primitives with dir 0
+    for (int index = 0; index < 8; index++) begin
+      ready_mode = index % 2 == 0 ? READY_HIGH : READY_LOW;
+      send(direction_packet(index % 4 < 2));
+      for (serial = 0; serial < 6 + index; serial++) begin
+        send(serial % 3 == 2 ? direction_packet(1'b1) : random_primitive());
+      end
+
+      // the same direction packet taken at edges r and r + 1, then dropped
+      prim_data = direction_packet(1'b1);
+      prim_valid = 1;
+      rst_n = 0;
+      repeat (2) @(negedge clk);
+      prim_valid = 0;
+      repeat (index % 3) @(negedge clk);
+      rst_n = 1;
+      ready_mode = READY_HIGH;
+      idle(2);
+      send(depth_primitive(index % 2, 4, 4 + index, 1, 1));
+      send_after(1, depth_primitive(index % 2, 4, 4 + index, 2, 2));
+      idle(12);
+    end
+
+    // bank clears between two directions
+    for (int index = 0; index < 8; index++) begin
+      level = index % 2;
+      ty = 3 + index;
+      tx = 5 + index;
+      send(direction_packet(index % 4 < 2));
+      send(tile_primitive(level, ty, tx, 1, 1, 16'(1000 + index), 16'(60000 - index)));
+      send_after(1, tile_primitive(level, ty, tx, 1, 1, 16'(2000 + index), 16'(50000 - index)));
+      if (index % 2 == 0) begin
+        send_after(1, clear_packet());
+        send_after(1, direction_turn());
+      end else begin
+        send_after(1, direction_turn());
+        send_after(1, clear_packet());
+      end
+      send_after(1 + index % 3, tile_primitive(level, ty, tx, 1, 1, 16'(20000 + index), 16'(30000 - index)));
+      send_after(1, tile_primitive(level, ty, tx, 1, 1, 16'(21000 + index), 16'(29000 - index)));
+      idle(4);
+      probe(level, ty, tx, 1, 1);
+    end
+  endtask
+
   // random traffic with back-pressure
 
   function automatic logic [127:0] hold_packet(int kind);
@@ -1585,6 +1825,12 @@
 
   // summary
 
+  task automatic expect_case(string what, int count, int least);
+    if (count < least) begin
+      fail($sformatf("%0d %s, at least %0d expected", count, what, least));
+    end
+  endtask
+
   task automatic finish_run();
     int spread_low;
     int spread_high;
@@ -1616,6 +1862,29 @@
     $display("record sets by level: %0d %0d %0d %0d, %0d two-column", level_count[0], level_count[1], level_count[2],
              level_count[3], split_count);
     $display("latency: largest %0d, bank spread %0d over %0d banks", largest_latency, spread, banks);
+    $display("records by dir 0 and 1: bypass %0d %0d, record buffer %0d %0d, path unknown %0d %0d, held column %0d %0d",
+             path_records[PATH_DIRECT][0], path_records[PATH_DIRECT][1], path_records[PATH_BUFFER][0],
+             path_records[PATH_BUFFER][1], path_records[PATH_UNKNOWN][0], path_records[PATH_UNKNOWN][1],
+             held_records[0], held_records[1]);
+
+    if (test_name == "direction") begin
+      $display("direction changes: %0d after a primitive, %0d before one, %0d behind a two-column primitive", turns_after_primitive,
+               turns_before_primitive, turns_behind_split);
+      $display("clears between directions %0d, resets from dir 1 %0d, direction packets at edge r + 1 %0d",
+               clears_between_directions, resets_from_direction_1, directions_at_reset);
+      expect_case("direction changes on the edge after a primitive", turns_after_primitive, 20);
+      expect_case("direction changes on the edge before a primitive", turns_before_primitive, 20);
+      expect_case("direction changes behind a two-column primitive", turns_behind_split, 8);
+      expect_case("dir 1 records through the bypass", path_records[PATH_DIRECT][1], 20);
+      expect_case("dir 0 records through the bypass", path_records[PATH_DIRECT][0], 20);
+      expect_case("dir 1 records through the record buffer", path_records[PATH_BUFFER][1], 100);
+      expect_case("dir 0 records through the record buffer", path_records[PATH_BUFFER][0], 100);
+      expect_case("held column records with dir 1", held_records[1], 8);
+      expect_case("held column records with dir 0", held_records[0], 8);
+      expect_case("bank clears between two directions", clears_between_directions, 4);
+      expect_case("first primitives after a reset from dir 1", resets_from_direction_1, 4);
+      expect_case("direction packets accepted at edge r + 1 of a reset", directions_at_reset, 4);
+    end
 
     if (test_name == "workload") begin
       rate = real'(accepted_primitives) / real'(final_primitive_edge - first_primitive_edge + 1);
@@ -1684,6 +1953,7 @@
       "reset": run_reset();
       "malformed": run_malformed();
       "model_cases": run_model_cases();
+      "direction": run_direction();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
