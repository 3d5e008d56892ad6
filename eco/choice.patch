diff -ruN a/rtl/top/search_scheduler.sv b/rtl/top/search_scheduler.sv
--- a/rtl/top/search_scheduler.sv
+++ b/rtl/top/search_scheduler.sv
@@ -133,6 +133,7 @@
   logic [3:0]  window_active;
   logic [25:0] ctx_window_word;
   logic [15:0] choice_mask;   // SCHED_MASK of the current choice
+  logic [3:0]  choice_first;  // satellite at which the current choice starts
   logic [10:0] window_length; // SNAP_LENGTH of the frozen window
 
   // PLANNER
@@ -221,9 +222,12 @@
   // SAMPLED REGISTERS
   // A choice scans the mask for up to 16 cycles, and the window start serves
   // from the freeze to the last command, so each takes the value of one cycle.
+  // A choice that is left starts again from its first satellite, so that the
+  // next choice scans with the next value alone.
   always_ff @(posedge clk) begin
     if (state == IDLE) begin
       choice_mask <= sched_mask;
+      choice_first <= satellite;
     end
     if (state == FREEZE) begin
       window_length <= snap_length;
@@ -312,6 +316,7 @@
         end
         SELECT: begin
           if (!search_enable || !lanes_ready) begin
+            satellite <= choice_first;
             state <= IDLE;
           end else if (choice_mask[satellite]) begin
             state <= FILL;
