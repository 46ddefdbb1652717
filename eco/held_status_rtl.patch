--- a/rtl/trk_apb_regs.v
+++ b/rtl/trk_apb_regs.v
@@ -28,7 +28,7 @@
     input  wire [31:0] cross_read_data
 );
 
-    localparam [31:0] ID_VALUE = 32'h4D54_0100 + NUM_LANES;
+    localparam [31:0] ID_VALUE = 32'h4D54_0200 + NUM_LANES;
 
     localparam [1:0] IDLE    = 2'd0;
     localparam [1:0] START   = 2'd1;
--- a/rtl/trk_cordic.v
+++ b/rtl/trk_cordic.v
@@ -11,7 +11,10 @@
 
     // Angle less the offset, and the magnitude times 8, after 12 steps
     output reg         [15:0] angle,
-    output reg  signed [15:0] magnitude
+    output reg  signed [15:0] magnitude,
+
+    // Release 2.1: a start that holds the angle, for the held flag
+    output wire               zero_hold
 );
 
     reg  signed [15:0] y;
@@ -25,6 +28,7 @@
 
     // Give a zero prompt no change of angle, since it has no angle
     wire               prompt_zero = (prompt_i == 11'sd0) && (prompt_q == 11'sd0);
+    assign             zero_hold = start & prompt_zero;
 
     always @(*) begin
         case (step)
--- a/rtl/trk_core_regs.v
+++ b/rtl/trk_core_regs.v
@@ -39,7 +39,12 @@
     input  wire [NUM_LANES-1:0]   tracking,
     input  wire [NUM_LANES-1:0]   waiting,
     input  wire [8*NUM_LANES-1:0] turnaround_max,
-    input  wire [8*NUM_LANES-1:0] period_last
+    input  wire [8*NUM_LANES-1:0] period_last,
+
+    // Release 2.1: each lane's held flag, and the read of its LANE_STATUS
+    // that clears the flag, in the cycle in which the read is captured
+    input  wire [NUM_LANES-1:0]   held,
+    output wire [NUM_LANES-1:0]   status_read
 );
 
     // Word addresses
@@ -156,8 +161,12 @@
             assign lane_packets[32*lane +: 32]  = {seeds_discarded_count, packets_done_count};
             assign lane_discards[32*lane +: 32] = {runs_discarded_count, windows_discarded_count};
             assign lane_errors[32*lane +: 32]   = {stray_words_count, stray_beats_count, seed_overflows_count};
-            assign lane_status[32*lane +: 32]   = {8'd0, period_last[8*lane +: 8], turnaround_max[8*lane +: 8],
+            assign lane_status[32*lane +: 32]   = {7'd0, held[lane], period_last[8*lane +: 8], turnaround_max[8*lane +: 8],
                                                    seeds_queued[6*lane +: 6], waiting[lane], tracking[lane]};
+
+            // A read of this lane's LANE_STATUS, not a write
+            assign status_read[lane] = access & ~cross_write & (cross_address[9:3] == 7'h08 + lane)
+                                       & (cross_address[1:0] == 2'd3);
         end
     endgenerate
 
--- a/rtl/trk_lane.v
+++ b/rtl/trk_lane.v
@@ -47,7 +47,10 @@
     output wire         status_tracking,
     output wire         status_waiting,
     output wire [7:0]   status_turnaround_max,
-    output wire [7:0]   status_period_last
+    output wire [7:0]   status_period_last,
+
+    // Release 2.1: a sub-block took the previous angle for a zero prompt
+    output wire         ev_zero_hold
 );
 
     // Ring and window headers
@@ -408,7 +411,8 @@
         .record_done      (record_done),
         .record_delay     (record_delay),
         .record_phase     (record_phase),
-        .record_amplitude (record_amplitude)
+        .record_amplitude (record_amplitude),
+        .zero_hold        (ev_zero_hold)
     );
 
     // Record buffer ahead of the record queue
--- a/rtl/trk_loop_engine.v
+++ b/rtl/trk_loop_engine.v
@@ -40,7 +40,10 @@
     output wire               record_done,
     output wire        [31:0] record_delay,
     output wire        [15:0] record_phase,
-    output wire        [15:0] record_amplitude
+    output wire        [15:0] record_amplitude,
+
+    // Release 2.1: the CORDIC holds the angle of a zero prompt
+    output wire               zero_hold
 );
 
     localparam [4:0] CORDIC_START = 5'd9;
@@ -124,7 +127,8 @@
         .prompt_q     (prompt_q),
         .angle_offset (angle_previous),
         .angle        (angle_change),
-        .magnitude    (cordic_magnitude)
+        .magnitude    (cordic_magnitude),
+        .zero_hold    (zero_hold)
     );
 
     // Shift the delay error by q + kd, with q = floor(log2(l + e))
--- a/rtl/moresca_trk.v
+++ b/rtl/moresca_trk.v
@@ -173,6 +173,11 @@
     wire [8*NUM_LANES-1:0]   east_turnaround_max;
     wire [8*NUM_LANES-1:0]   east_period_last;
 
+    // Release 2.1: the held flag of each lane, set in the lane and cleared by
+    // a read of its LANE_STATUS, on direct wires without the spine stages
+    wire [NUM_LANES-1:0]     lane_held;
+    wire [NUM_LANES-1:0]     status_read;
+
     trk_sample_router #(
         .NUM_LANES (NUM_LANES)
     ) u_sample_router (
@@ -255,6 +260,8 @@
             wire [15:0] lane_coupling;
             wire [5:0]  events;
             wire [17:0] status;
+            wire        zero_hold;
+            reg         held;
 
             trk_reset_sync u_reset (
                 .clk        (clk),
@@ -310,9 +317,20 @@
                 .status_tracking       (status[0]),
                 .status_waiting        (status[1]),
                 .status_turnaround_max (status[9:2]),
-                .status_period_last    (status[17:10])
+                .status_period_last    (status[17:10]),
+                .ev_zero_hold          (zero_hold)
             );
 
+            // Held flag: set by a zero-prompt hold, which wins over the clear
+            always @(posedge clk or negedge lane_rst_n) begin
+                if (!lane_rst_n)
+                    held <= 1'b0;
+                else
+                    held <= zero_hold | (held & ~status_read[lane]);
+            end
+
+            assign lane_held[lane] = held;
+
             // Carry the events and status east to the core registers
             trk_pipe #(
                 .WIDTH (24),
@@ -421,7 +439,9 @@
         .tracking            (east_tracking),
         .waiting             (east_waiting),
         .turnaround_max      (east_turnaround_max),
-        .period_last         (east_period_last)
+        .period_last         (east_period_last),
+        .held                (lane_held),
+        .status_read         (status_read)
     );
 
 endmodule
