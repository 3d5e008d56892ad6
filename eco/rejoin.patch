diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -767,7 +767,8 @@
      - the register file cleared two to three ctl cycles after the port
        falls, back to its reset values; the core side holds the
        configuration it had, and a command or clear from the register file
-       is ignored until the reset is released
+       is ignored until the reset is released; ``ERROR``, a ``core_clk``
+       register, keeps its bits, and ``core_rst_n`` clears it
      - 3 ctl clock cycles (52.17 ns), so that two edges see it low
 
 Some outputs act at once, because what lies beyond them cannot wait for the
diff -ruN a/rtl/reacq_top.sv b/rtl/reacq_top.sv
--- a/rtl/reacq_top.sv
+++ b/rtl/reacq_top.sv
@@ -123,6 +123,7 @@
   logic [15:0]  cmd_data;
   logic         snap_hold;
   logic         window_lost;
+  logic [3:0]   window_lanes;
   logic [9:0]   snap_end;
 
   logic [7:0]        dsk_mode;
@@ -559,6 +560,7 @@
     .cmd_data            (cmd_data),
     .snap_hold           (snap_hold),
     .window_lost         (window_lost),
+    .window_lanes        (window_lanes),
     .snap_end            (snap_end),
     .sched_read_valid    (sched_read_valid),
     .sched_read_addr     (sched_read_addr),
@@ -602,7 +604,7 @@
     .pk_power         (pk_power),
     .pk_phase         (pk_phase),
     .pk_bin           (pk_bin),
-    .lane_active      (lane_active),
+    .lane_active      (window_lanes),     // lanes that wrote the window
     .threshold        (threshold),
     .window_lost      (window_lost),
     .ctx_valid        (ctx_valid),
diff -ruN a/rtl/top/deskew_control.sv b/rtl/top/deskew_control.sv
--- a/rtl/top/deskew_control.sv
+++ b/rtl/top/deskew_control.sv
@@ -343,8 +343,14 @@
 
     // SEEK WATCHDOG
 
+    // A joining lane is timed over its retries, between which it neither
+    // seeks nor waits, until it holds. A timer past a lowered limit flags the
+    // lane at once.
+    logic [3:0]  watched;
     logic [20:0] seek_timer [4];
 
+    assign watched = seeking | joiners;
+
     always_ff @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             nomark <= 4'd0;
@@ -353,15 +359,15 @@
             end
         end else begin
             for (int l = 0; l < 4; l++) begin
-                if (!seeking[l] || held_valid[l]) begin
+                if (!watched[l] || held_valid[l]) begin
                     seek_timer[l] <= 21'd0;
-                end else if (seek_timer[l] != seek_limit) begin
+                end else if (seek_timer[l] < seek_limit) begin
                     seek_timer[l] <= seek_timer[l] + 21'd1;
                 end
 
                 if (align_restart || !lane_enable[l] || !alive_in[l]) begin
                     nomark[l] <= 1'b0;
-                end else if (seeking[l] && seek_timer[l] == seek_limit) begin
+                end else if (watched[l] && seek_timer[l] >= seek_limit) begin
                     nomark[l] <= 1'b1;
                 end
             end
diff -ruN a/rtl/top/search_scheduler.sv b/rtl/top/search_scheduler.sv
--- a/rtl/top/search_scheduler.sv
+++ b/rtl/top/search_scheduler.sv
@@ -36,6 +36,7 @@
   output logic [15:0] cmd_data,
   output logic        snap_hold,
   output logic        window_lost,
+  output logic [3:0]  window_lanes,
   output logic [9:0]  snap_end,
 
   output logic        sched_read_valid,
@@ -129,6 +130,7 @@
   logic [3:0]  config_dirty;
   logic [3:0]  config_send;
   logic        release_accept;
+  logic [3:0]  window_active;
   logic [25:0] ctx_window_word;
 
   // PLANNER
@@ -165,13 +167,15 @@
   // SNAPSHOT REFILL
   // Words before the last release, or before alignment, are stale, so a window
   // is frozen only after the timestamp has crossed SNAP_LENGTH word boundaries.
+  // Every release restarts the count, a rejoin included, since the released
+  // lanes restart their packing and IF phase at the mark.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       word_bit <= 1'b0;
       fill_count <= '0;
     end else begin
       word_bit <= timestamp[6];
-      if (!aligned || snap_hold) begin
+      if (!aligned || snap_hold || release_accept) begin
         fill_count <= '0;
       end else if ((timestamp[6] != word_bit) && (fill_count != 11'h7FF)) begin
         fill_count <= fill_count + 11'd1;
@@ -181,6 +185,37 @@
 
   assign fill_done = fill_count >= snap_length;
 
+  // RELEASE DURING PLANNING
+  // A release between the fill check and the freeze puts the mark's word
+  // into the window, so the window is filled again.
+  logic release_seen;
+  logic release_pending;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      release_seen <= 1'b0;
+    end else if (release_accept) begin
+      release_seen <= 1'b1;
+    end else if (state == FILL) begin
+      release_seen <= 1'b0;
+    end
+  end
+
+  assign release_pending = release_seen | release_accept;
+
+  // LANES OF THE WINDOW
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_active <= '0;
+    end else if (state == FREEZE) begin
+      window_active <= lane_active;
+    end else begin
+      window_active <= window_active & lane_active;
+    end
+  end
+
+  assign window_lanes = window_active & lane_active;
+
   // WINDOW ARITHMETIC
   // t_w = 8x with x = E - L + 1, and 8x mod 4092 = 4 * (2x mod 1023), where
   // 2x mod 1023 is the sum of the 10-bit digits of 2x folded once more.
@@ -302,17 +337,24 @@
           end
         end
         FREEZE: begin
-          snap_end_word <= {6'd0, timestamp[31:6] + 26'd2};
-          snap_end <= timestamp[15:6] + 10'd2;
-          snap_hold <= 1'b1;
-          guard <= COMMAND_GUARD;
-          state <= FROZEN;
+          if (release_pending && search_enable && lanes_ready) begin
+            state <= FILL;
+          end else begin
+            snap_end_word <= {6'd0, timestamp[31:6] + 26'd2};
+            snap_end <= timestamp[15:6] + 10'd2;
+            snap_hold <= 1'b1;
+            guard <= COMMAND_GUARD;
+            state <= FROZEN;
+          end
         end
         FROZEN: begin
           if (!search_enable || !lanes_ready) begin
             snap_hold <= 1'b0;
             satellite <= satellite + 4'd1;
             state <= IDLE;
+          end else if (release_accept && !all_frozen) begin
+            snap_hold <= 1'b0;
+            state <= FILL;
           end else if (all_frozen && (guard == 4'd0)) begin
             state <= RESIDUE;
           end
diff -ruN a/rtl/top/window_planner.sv b/rtl/top/window_planner.sv
--- a/rtl/top/window_planner.sv
+++ b/rtl/top/window_planner.sv
@@ -27,6 +27,10 @@
 
   state_t      state;
   logic [11:0] dropout;
+  logic [11:0] plan_code_base;
+  logic [7:0]  plan_doppler_base;
+  logic [15:0] plan_jerk;
+  logic [15:0] plan_code_rate;
   logic [23:0] multiplicand;
   logic [23:0] product_high;
   logic [15:0] product_low;
@@ -60,8 +64,8 @@
   assign last_step = step == 4'd15;
 
   // SATURATED WIDTHS
-  assign doppler_sum = {1'b0, product_high} + {17'd0, doppler_base};
-  assign code_sum = {9'd0, code_base} + {1'b0, product_high[11:0], product_low[15:8]};
+  assign doppler_sum = {1'b0, product_high} + {17'd0, plan_doppler_base};
+  assign code_sum = {9'd0, plan_code_base} + {1'b0, product_high[11:0], product_low[15:8]};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,10 +115,16 @@
   end
 
   // MULTIPLIER DATAPATH
+  // Every input is taken in the cycle of plan_start, so that one plan never
+  // mixes register writes made while it runs.
   always_ff @(posedge clk) begin
     case (state)
       IDLE: begin
         dropout <= dropout_limited;
+        plan_code_base <= code_base;
+        plan_doppler_base <= doppler_base;
+        plan_jerk <= jerk;
+        plan_code_rate <= code_rate;
         multiplicand <= {12'd0, dropout_limited};
         product_high <= '0;
         product_low <= {4'd0, dropout_limited};
@@ -123,7 +133,7 @@
         if (last_step) begin
           multiplicand <= product_next[23:0];
           product_high <= '0;
-          product_low <= jerk;
+          product_low <= plan_jerk;
         end else begin
           {product_high, product_low} <= product_next;
         end
@@ -131,7 +141,7 @@
       DOPPLER: begin
         multiplicand <= {12'd0, dropout};
         product_high <= '0;
-        product_low <= code_rate;
+        product_low <= plan_code_rate;
       end
       JERK, CODE: begin
         {product_high, product_low} <= product_next;
