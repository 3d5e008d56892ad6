diff -ruN a/rtl/top/search_scheduler.sv b/rtl/top/search_scheduler.sv
--- a/rtl/top/search_scheduler.sv
+++ b/rtl/top/search_scheduler.sv
@@ -132,6 +132,8 @@
   logic        release_accept;
   logic [3:0]  window_active;
   logic [25:0] ctx_window_word;
+  logic [15:0] choice_mask;   // SCHED_MASK of the current choice
+  logic [10:0] window_length; // SNAP_LENGTH of the frozen window
 
   // PLANNER
   window_planner u_window_planner (
@@ -216,6 +218,18 @@
 
   assign window_lanes = window_active & lane_active;
 
+  // SAMPLED REGISTERS
+  // A choice scans the mask for up to 16 cycles, and the window start serves
+  // from the freeze to the last command, so each takes the value of one cycle.
+  always_ff @(posedge clk) begin
+    if (state == IDLE) begin
+      choice_mask <= sched_mask;
+    end
+    if (state == FREEZE) begin
+      window_length <= snap_length;
+    end
+  end
+
   // WINDOW ARITHMETIC
   // t_w = 8x with x = E - L + 1, and 8x mod 4092 = 4 * (2x mod 1023), where
   // 2x mod 1023 is the sum of the 10-bit digits of 2x folded once more.
@@ -228,7 +242,7 @@
   assign last_doppler = (doppler_count + 9'd8) > {1'b0, doppler_half_width};
 
   always_ff @(posedge clk) begin
-    window_word <= snap_end_word[25:0] - {15'd0, snap_length} + 26'd1;
+    window_word <= snap_end_word[25:0] - {15'd0, window_length} + 26'd1;
     residue_sum <= {2'd0, window_word[8:0], 1'b0} + {2'd0, window_word[18:9]} + {5'd0, window_word[25:19]};
     if (state == RESIDUE) begin
       window_residue <= (residue_fold >= 12'd1023) ? residue_fold[9:0] - 10'd1023 : residue_fold[9:0];
@@ -297,9 +311,9 @@
           end
         end
         SELECT: begin
-          if (!search_enable || !lanes_ready || (sched_mask == 16'd0)) begin
+          if (!search_enable || !lanes_ready) begin
             state <= IDLE;
-          end else if (sched_mask[satellite]) begin
+          end else if (choice_mask[satellite]) begin
             state <= FILL;
           end else begin
             satellite <= satellite + 4'd1;
