diff -ru a/rtl/reacq_top.sv b/rtl/reacq_top.sv
--- a/rtl/reacq_top.sv	2026-12-26 08:41:30.199907809 +0000
+++ b/rtl/reacq_top.sv	2026-12-26 08:41:34.637101444 +0000
@@ -328,6 +328,7 @@
   logic         queue_nonempty;
   logic         queue_full;
   logic         queue_overflow;
+  logic         head_valid;
   logic [6:0]   result_count;
   logic [63:0]  result_head;
   logic         search_busy;
@@ -400,6 +401,7 @@
     .queue_nonempty      (queue_nonempty),
     .queue_full          (queue_full),
     .queue_overflow      (queue_overflow),
+    .head_valid          (head_valid),
     .result_count        (result_count),
     .result_head         (result_head),
     .search_busy         (search_busy),
@@ -669,6 +671,7 @@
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
+++ b/rtl/top/search_scheduler.sv	2026-12-26 08:41:30.365418123 +0000
@@ -331,7 +331,7 @@
           state <= ISSUE;
         end
         ISSUE: begin
-          if (!search_enable) begin
+          if (!search_enable || !lanes_ready) begin
             state <= DRAIN;
           end else if (all_free && (guard == 4'd0)) begin
             beat <= 2'd0;
