--- a/rtl/ofe_center.v
+++ b/rtl/ofe_center.v
@@ -2,7 +2,8 @@
 // sample from the fabric when the synchronized toggle changes. On start we
 // hold the rates and gains and run three radix-4 Booth phases on one shared
 // accumulator: the roll term rz * (row - 24), then sx = ry * GAIN_X +
-// GAIN_ROLL * roll term, then sy = rx * GAIN_Y, and clamp both after >>> 12.
+// GAIN_ROLL * roll term, then sy = rx * GAIN_Y, and round both to the
+// nearest, (s + 2048) >>> 12, before the clamps.
 module ofe_center (
     input clk,
     input reset,
@@ -78,6 +79,9 @@
     reg previous_two_q;
     reg [17:0] accumulator_q;
     reg [9:0] low_q;
+    // Product bit shifted out of low_q; at the end of the x phase it is bit
+    // 11 of sx, which rounds sx to the nearest
+    reg round_x_q;
 
     // Row offset; the row is below 48, so row - 24 fits six bits
     wire [5:0] row_offset = row - 6'd24;
@@ -114,20 +118,20 @@
 
     wire phase_end = (phase_q != PHASE_IDLE) && (step_q == phase_steps);
 
-    // Clamps. The low register keeps only the last ten product bits shifted
-    // out, so sx >>> 12 is accumulator * 2^10 + low and sy >>> 12 is
-    // accumulator * 2^4 + low[9:6].
-    wire accumulator_zero = ~|accumulator_q;
-    wire accumulator_ones = &accumulator_q;
+    // Rounding and clamps. The low register keeps only the last ten product
+    // bits shifted out, so sx >>> 12 is accumulator * 2^10 + low, with bit 11
+    // of sx in round_x_q, and sy >>> 12 is accumulator * 2^4 + low[9:6], with
+    // bit 11 of sy in low[5]. (s + 2048) >>> 12 is s >>> 12 plus bit 11 of s.
+    // |sx| and |sy| stay below 2^35, so neither sum overflows.
+    wire [27:0] rounded_x = {accumulator_q, low_q} + {27'd0, round_x_q};
+    wire [21:0] rounded_y = {accumulator_q, low_q[9:6]} + {21'd0, low_q[5]};
     reg [7:0] clamped_x;
     reg [1:0] clamped_y;
 
     always @(*) begin
-        if (accumulator_zero && (low_q[9:7] == 3'b000)) begin
-            clamped_x = {1'b0, low_q[6:0]};
-        end else if (accumulator_ones && (low_q[9:7] == 3'b111)) begin
-            clamped_x = {1'b1, low_q[6:0]};
-        end else if (accumulator_q[17]) begin
+        if ((rounded_x[27:7] == 21'd0) || (rounded_x[27:7] == {21{1'b1}})) begin
+            clamped_x = rounded_x[7:0];
+        end else if (rounded_x[27]) begin
             clamped_x = 8'h80;
         end else begin
             clamped_x = 8'h7f;
@@ -136,10 +140,10 @@
 
     // cy lies in -1 to 2 and goes out as its two low bits
     always @(*) begin
-        if (accumulator_q[17]) begin
+        if (rounded_y[21]) begin
             clamped_y = 2'b11;
-        end else if (accumulator_zero && (low_q[9:7] == 3'b000)) begin
-            clamped_y = {1'b0, low_q[6]};
+        end else if (rounded_y[21:1] == 21'd0) begin
+            clamped_y = {1'b0, rounded_y[0]};
         end else begin
             clamped_y = 2'b10;
         end
@@ -203,6 +207,7 @@
             previous_two_q <= multiplier_two_q[1];
             accumulator_q <= partial_sum[19:2];
             low_q <= {partial_sum[1:0], low_q[9:2]};
+            round_x_q <= low_q[1];
         end
     end
 
