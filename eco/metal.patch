diff -ru a/rtl/reacq_top.sv b/rtl/reacq_top.sv
--- a/rtl/reacq_top.sv	2026-12-26 08:41:30.199907809 +0000
+++ b/rtl/reacq_top.sv	2026-12-26 08:48:52.378960553 +0000
@@ -122,6 +122,7 @@
   logic [1:0]   cmd_beat;
   logic [15:0]  cmd_data;
   logic         snap_hold;
+  logic         window_lost;
   logic [9:0]   snap_end;
 
   logic [7:0]        dsk_mode;
@@ -328,6 +329,7 @@
   logic         queue_nonempty;
   logic         queue_full;
   logic         queue_overflow;
+  logic         head_valid;
   logic [6:0]   result_count;
   logic [63:0]  result_head;
   logic         search_busy;
@@ -400,6 +402,7 @@
     .queue_nonempty      (queue_nonempty),
     .queue_full          (queue_full),
     .queue_overflow      (queue_overflow),
+    .head_valid          (head_valid),
     .result_count        (result_count),
     .result_head         (result_head),
     .search_busy         (search_busy),
@@ -555,6 +558,7 @@
     .cmd_beat            (cmd_beat),
     .cmd_data            (cmd_data),
     .snap_hold           (snap_hold),
+    .window_lost         (window_lost),
     .snap_end            (snap_end),
     .sched_read_valid    (sched_read_valid),
     .sched_read_addr     (sched_read_addr),
@@ -600,6 +604,7 @@
     .pk_bin           (pk_bin),
     .lane_active      (lane_active),
     .threshold        (threshold),
+    .window_lost      (window_lost),
     .ctx_valid        (ctx_valid),
     .ctx_sat          (ctx_sat),
     .ctx_prn          (ctx_prn),
@@ -669,6 +674,7 @@
     .queue_nonempty (queue_nonempty),
     .queue_full     (queue_full),
     .queue_overflow (queue_overflow),
+    .head_valid     (head_valid),
     .ram_enable     (result_enable),
     .ram_write      (result_write),
     .ram_addr       (result_addr),
diff -ru a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv	2026-12-26 08:41:30.200156967 +0000
+++ b/rtl/top/axi_regs.sv	2026-12-26 08:41:30.367001602 +0000
@@ -59,6 +59,7 @@
   input  logic        queue_nonempty,
   input  logic        queue_full,
   input  logic        queue_overflow,
+  input  logic        head_valid,
   input  logic [6:0]  result_count,
   input  logic [63:0] result_head,
   input  logic        search_busy,
@@ -430,7 +431,7 @@
       align_command <= write_now & (write_index == ADDR_CONTROL) & write_strobe[1] & write_data[8];
       sat_write_command <= write_now & (write_index == ADDR_SAT_CMD) & write_strobe[0] & write_data[0];
       sat_read_command <= write_now & (write_index == ADDR_SAT_CMD) & write_strobe[0] & write_data[1];
-      pop_command <= read_now & (read_index == ADDR_RESULT_HI);
+      pop_command <= read_now & (read_index == ADDR_RESULT_HI) & head_valid;
       clear_command <= write_now & (write_index == ADDR_ERROR);
     end
   end
diff -ru a/rtl/top/peak_select.sv b/rtl/top/peak_select.sv
--- a/rtl/top/peak_select.sv	2026-12-26 08:41:30.200604816 +0000
+++ b/rtl/top/peak_select.sv	2026-12-26 08:48:52.377892971 +0000
@@ -9,6 +9,7 @@
   input  logic [3:0][3:0]  pk_bin,
   input  logic [3:0]       lane_active,
   input  logic [15:0]      threshold,
+  input  logic             window_lost,
 
   input  logic             ctx_valid,
   input  logic [3:0]       ctx_sat,
@@ -167,6 +168,7 @@
   logic [1:0][13:0] phase_wrapped;
   logic [1:0][11:0] pair_code_phase;
   logic             detected;
+  logic             detection;
   logic [10:0]      dwell_count;
 
   assign second_pair = pair_valid[1] & (~pair_valid[0] | (pair_power[1] > pair_power[0]));
@@ -181,6 +183,8 @@
     end
   end
 
+  assign detection = pair_detected[second_pair] & ~window_lost;
+
   // The checks start once the reset has reached the block, which runs from
   // any state for up to two edges before that. Synthesis drops this register,
   // which drives nothing.
@@ -200,9 +204,9 @@
       dwell_count <= '0;
     end else begin
       rq_push <= report_seen;
-      det_valid <= report_seen & pair_detected[second_pair];
+      det_valid <= report_seen & detection;
       if (report_seen) begin
-        detected <= pair_detected[second_pair];
+        detected <= detection;
         dwell_count <= dwell_count + 11'd1;
       end
 
diff -ru a/rtl/top/result_queue.sv b/rtl/top/result_queue.sv
--- a/rtl/top/result_queue.sv	2026-12-26 08:41:30.194608452 +0000
+++ b/rtl/top/result_queue.sv	2026-12-26 08:41:30.366353086 +0000
@@ -12,6 +12,7 @@
   output logic        queue_nonempty,
   output logic        queue_full,
   output logic        queue_overflow,
+  output logic        head_valid,
 
   output logic        ram_enable,
   output logic        ram_write,
@@ -27,7 +28,6 @@
   logic       refill_pending;
   logic       refill;
   logic       refill_in_flight;
-  logic       head_valid;
   logic [6:0] count_next;
 
   assign queue_nonempty = result_count != 7'd0;
diff -ru a/rtl/top/search_scheduler.sv b/rtl/top/search_scheduler.sv
--- a/rtl/top/search_scheduler.sv	2026-12-26 08:41:30.194700244 +0000
+++ b/rtl/top/search_scheduler.sv	2026-12-26 08:48:52.376235703 +0000
@@ -35,6 +35,7 @@
   output logic [1:0]  cmd_beat,
   output logic [15:0] cmd_data,
   output logic        snap_hold,
+  output logic        window_lost,
   output logic [9:0]  snap_end,
 
   output logic        sched_read_valid,
@@ -331,7 +332,7 @@
           state <= ISSUE;
         end
         ISSUE: begin
-          if (!search_enable) begin
+          if (!search_enable || !lanes_ready) begin
             state <= DRAIN;
           end else if (all_free && (guard == 4'd0)) begin
             beat <= 2'd0;
@@ -373,6 +374,18 @@
 
   assign search_busy = state != IDLE;
 
+  // LOST WINDOW
+  // Lanes lost while a window is frozen may be aligned again before the
+  // dwells already sent are reported, on a restarted timestamp, so those
+  // reports must not become detections of the old window.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_lost <= 1'b0;
+    end else begin
+      window_lost <= snap_hold & (window_lost | ~lanes_ready);
+    end
+  end
+
   // COMMAND BEATS AND CONTEXT
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
