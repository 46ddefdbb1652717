--- a/rtl/trk_cordic.v
+++ b/rtl/trk_cordic.v
@@ -23,6 +23,9 @@
     wire signed [15:0] scaled_i = {{2{prompt_i[10]}}, prompt_i, 3'd0};
     wire signed [15:0] scaled_q = {{2{prompt_q[10]}}, prompt_q, 3'd0};
 
+    // Give a zero prompt no change of angle, since it has no angle
+    wire               prompt_zero = (prompt_i == 11'sd0) && (prompt_q == 11'sd0);
+
     always @(*) begin
         case (step)
             4'd0: step_angle = 16'd8192;
@@ -55,8 +58,8 @@
         end else if (start) begin
             magnitude <= flip ? -scaled_i : scaled_i;
             y <= flip ? -scaled_q : scaled_q;
-            angle <= (flip ? 16'h8000 : 16'h0000) - angle_offset;
-            step <= 4'd0;
+            angle <= prompt_zero ? 16'd0 : (flip ? 16'h8000 : 16'h0000) - angle_offset;
+            step <= prompt_zero ? 4'd12 : 4'd0;
         end else if (running) begin
             if (y_negative) begin
                 magnitude <= magnitude - y_shifted;
