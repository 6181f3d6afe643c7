--- a/rtl/hbin.sv
+++ b/rtl/hbin.sv
@@ -238,6 +238,7 @@
   logic [15:0][63:0]     bank_result;
   logic [3:0]            return_valid;
   logic [3:0][15:0]      return_far;
+  logic [3:0]            return_direction;
   logic [3:0][5:0]       return_tx;
   logic [3:0][5:0]       return_ty;
 
@@ -268,6 +269,7 @@
       .coarse_result     (coarse_result[k]),
       .return_valid      (return_valid[k]),
       .return_far        (return_far[k]),
+      .return_direction  (return_direction[k]),
       .return_tx         (return_tx[k]),
       .return_ty         (return_ty[k])
     );
@@ -302,6 +304,7 @@
     .record_level (record_level),
     .return_valid (return_valid),
     .return_far   (return_far),
+    .return_direction (return_direction),
     .return_tx    (return_tx),
     .return_ty    (return_ty),
     .rec_ready    (rec_ready),
--- a/rtl/hbin_egress.sv
+++ b/rtl/hbin_egress.sv
@@ -10,6 +10,7 @@
   input  logic [1:0]       record_level,
   input  logic [3:0]       return_valid,
   input  logic [3:0][15:0] return_far,
+  input  logic [3:0]       return_direction,
   input  logic [3:0][5:0]  return_tx,
   input  logic [3:0][5:0]  return_ty,
   input  logic             rec_ready,
@@ -56,6 +57,7 @@
   // serves lane 2h+1.
   logic [1:0]       hold_valid;
   logic [1:0][15:0] hold_far;
+  logic [1:0]       hold_direction;
   logic [1:0][5:0]  hold_tx;
   logic [1:0][5:0]  hold_ty;
 
@@ -71,6 +73,7 @@
 
   always_ff @(posedge clk) begin
     hold_far <= {return_far[3], return_far[1]};
+    hold_direction <= {return_direction[3], return_direction[1]};
     hold_tx <= {return_tx[3], return_tx[1]};
     hold_ty <= {return_ty[3], return_ty[1]};
   end
@@ -85,12 +88,14 @@
   always_comb begin
     for (int k = 0; k < LANES; k++) begin
       incoming_lanes[k] = return_valid[k];
-      incoming_data[k] = {meta[4].id, 10'd0, meta[4].level, return_ty[k], return_tx[k], return_far[k]};
+      incoming_data[k] = {meta[4].id, 9'd0, return_direction[k], meta[4].level, return_ty[k], return_tx[k],
+                          return_far[k]};
     end
     for (int h = 0; h < 2; h++) begin
       if (!return_valid[2*h+1]) begin
         incoming_lanes[2*h+1] = hold_valid[h];
-        incoming_data[2*h+1] = {meta[4].id, 10'd0, meta[4].level, hold_ty[h], hold_tx[h], hold_far[h]};
+        incoming_data[2*h+1] = {meta[4].id, 9'd0, hold_direction[h], meta[4].level, hold_ty[h], hold_tx[h],
+                                hold_far[h]};
       end
     end
   end
@@ -129,7 +134,7 @@
   always_comb begin
     for (int k = 0; k < LANES; k++) begin
       memory_lanes[k] = read_data[k][39];
-      memory_data[k] = {read_data[k][63:40], 10'd0, read_data[k][29:0]};
+      memory_data[k] = {read_data[k][63:40], 9'd0, read_data[k][30:0]};
     end
   end
 
--- a/rtl/hbin_lane.sv
+++ b/rtl/hbin_lane.sv
@@ -26,6 +26,7 @@
   input  logic [31:0]      coarse_result,
   output logic             return_valid,
   output logic [15:0]      return_far,
+  output logic             return_direction,
   output logic [5:0]       return_tx,
   output logic [5:0]       return_ty
 );
@@ -119,6 +120,7 @@
 
   always_ff @(posedge clk) begin
     return_far <= last_tag.direction ? result[15:0] : result[31:16];
+    return_direction <= last_tag.direction;
     return_tx <= last_tag.tx;
     return_ty <= last_tag.ty;
   end
