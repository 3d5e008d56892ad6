diff -ruN a/rtl/common/reset_sync.sv b/rtl/common/reset_sync.sv
--- a/rtl/common/reset_sync.sv
+++ b/rtl/common/reset_sync.sv
@@ -1,4 +1,4 @@
-// Active-low reset, asserted at once and released on clk.
+// Active-low reset, asserted and released on clk.
 module reset_sync (
     input  logic clk,
     input  logic rst_n_in,
@@ -8,12 +8,15 @@
 
     logic release_n;
 
+    // The chain has no clear of its own, so the reset reaches the domain's
+    // flip-flops only after a clk edge, and never changes the D input or the
+    // enable of a register between two of its edges.
     sync_cell #(
         .STAGES(2)
     ) u_release (
         .clk  (clk),
-        .rst_n(rst_n_in),
-        .d    (1'b1),
+        .rst_n(1'b1),
+        .d    (rst_n_in),
         .q    (release_n)
     );
 
diff -ruN a/rtl/lane/correlator_array.sv b/rtl/lane/correlator_array.sv
--- a/rtl/lane/correlator_array.sv
+++ b/rtl/lane/correlator_array.sv
@@ -210,7 +210,9 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
     end else begin
-      replica_in_step: assert (wipe_valid == code_valid)
+      // Not judged before the first reset has reached the block, which runs
+      // from unknown state for up to two edges after power-up.
+      replica_in_step: assert ($isunknown(rst_n) || wipe_valid == code_valid)
         else $error("wiped words and replica are out of step");
     end
   end
diff -ruN a/rtl/lane/elastic_read.sv b/rtl/lane/elastic_read.sv
--- a/rtl/lane/elastic_read.sv
+++ b/rtl/lane/elastic_read.sv
@@ -323,7 +323,7 @@
 
     // ASSERTIONS
 
-    assert property (@(posedge core_clk) disable iff (!core_rst_n) read_run |-> level <= 6'd32)
+    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) read_run |-> level <= 6'd32)
         else $error("elastic buffer level above 32");
 
 endmodule
diff -ruN a/rtl/lane/fft16.sv b/rtl/lane/fft16.sv
--- a/rtl/lane/fft16.sv
+++ b/rtl/lane/fft16.sv
@@ -372,12 +372,12 @@
   // CHECKS
   // Disabled in reset, since a random start state reaches them before a
   // synchronized reset that starts low has any edge to act on.
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     pb_valid |-> $signed(pb_data[31:16]) >= -16'sd6144 && $signed(pb_data[31:16]) <= 16'sd6144
               && $signed(pb_data[15:0]) >= -16'sd6144 && $signed(pb_data[15:0]) <= 16'sd6144)
     else $error("partial sum beyond 6144");
 
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     pb_valid && pb_seg != 4'd0 |-> $past(pb_valid) && $past(pb_seg) == pb_seg - 4'd1)
     else $error("segments of a hypothesis not on consecutive cycles");
 
diff -ruN a/rtl/lane/partial_buffer.sv b/rtl/lane/partial_buffer.sv
--- a/rtl/lane/partial_buffer.sv
+++ b/rtl/lane/partial_buffer.sv
@@ -151,9 +151,11 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
     end else begin
-      no_collision: assert (!(ram_write && ram_read && ram_write_addr == ram_read_addr))
+      // Not judged before the first reset has reached the block, which runs
+      // from unknown state for up to two edges after power-up.
+      no_collision: assert ($isunknown(rst_n) || !(ram_write && ram_read && ram_write_addr == ram_read_addr))
         else $error("partial buffer read and written at one address in one cycle");
-      read_before_write: assert (!(ram_write && reading) || read_step > write_step)
+      read_before_write: assert ($isunknown(rst_n) || !(ram_write && reading) || read_step > write_step)
         else $error("partial buffer step %0d written before the previous block read it", write_step);
     end
   end
diff -ruN a/rtl/lane/peak_detect.sv b/rtl/lane/peak_detect.sv
--- a/rtl/lane/peak_detect.sv
+++ b/rtl/lane/peak_detect.sv
@@ -48,7 +48,7 @@
   // CHECKS
   // Disabled in reset, since a random start state reaches them before a
   // synchronized reset that starts low has any edge to act on.
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     pk_valid |-> $past(cell_valid && cell_last))
     else $error("peak not one cycle after the dwell's last cell");
 
diff -ruN a/rtl/lane/power_accumulator.sv b/rtl/lane/power_accumulator.sv
--- a/rtl/lane/power_accumulator.sv
+++ b/rtl/lane/power_accumulator.sv
@@ -109,19 +109,19 @@
   assign cell_last = magnitude_last;
 
   // CHECKS
-  // Disabled in reset, since a random start state reaches them before a
-  // synchronized reset that starts low has any edge to act on.
-  assert property (@(posedge clk) disable iff (!rst_n)
+  // Disabled until the reset has reached the block, since a random start
+  // state runs for up to two edges before the synchronized reset acts.
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(ram_read && ram_write && ram_read_addr == ram_write_addr))
     else $error("power RAM read and written at one address in one cycle");
 
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     bin_valid |-> bin_hyp < 5'(HYPOTHESES))
     else $error("bin of a hypothesis beyond HYPOTHESES");
 
   // Part of the handover budget: the RAM reads at edge 0, its data is
   // captured at edge 1 and the cell is compared before edge 2.
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     cell_valid |-> $past(ram_read, 2) && $past(ram_read_addr, 2) == magnitude_addr)
     else $error("power cell not two cycles after its read");
 
diff -ruN a/rtl/lane/snapshot.sv b/rtl/lane/snapshot.sv
--- a/rtl/lane/snapshot.sv
+++ b/rtl/lane/snapshot.sv
@@ -170,10 +170,10 @@
 
     // ASSERTIONS
 
-    assert property (@(posedge core_clk) disable iff (!core_rst_n) even_read |=> !even_read)
+    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) even_read |=> !even_read)
         else $error("even snapshot macro read in two consecutive cycles");
 
-    assert property (@(posedge core_clk) disable iff (!core_rst_n) odd_read |=> !odd_read)
+    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) odd_read |=> !odd_read)
         else $error("odd snapshot macro read in two consecutive cycles");
 
 endmodule
diff -ruN a/rtl/reacq_top.sv b/rtl/reacq_top.sv
--- a/rtl/reacq_top.sv
+++ b/rtl/reacq_top.sv
@@ -69,6 +69,22 @@
   // Must equal the lane's own HYPOTHESES, which the lane takes as its default.
   localparam int HYPOTHESES = 12;
 
+  // READY OUTPUTS IN RESET
+  // The readies fall as soon as their reset port does. The logic behind them
+  // is cleared two edges later from its synchronizer, and it reads its own
+  // ready registers, never these gated copies.
+  logic axi_awready_q;
+  logic axi_wready_q;
+  logic axi_arready_q;
+  logic aid_ready_q;
+  logic ho_ready_q;
+
+  assign axi_awready = axi_awready_q & ctl_rst_n;
+  assign axi_wready = axi_wready_q & ctl_rst_n;
+  assign axi_arready = axi_arready_q & ctl_rst_n;
+  assign aid_ready = aid_ready_q & core_rst_n;
+  assign ho_ready = ho_ready_q & core_rst_n;
+
   // CLOCKS AND RESETS
 
   logic       core_clk_root;
@@ -329,17 +345,17 @@
     .core_clk            (core_clk_root),
     .core_rst_n          (core_rst_sync_n),
     .axi_awvalid         (axi_awvalid),
-    .axi_awready         (axi_awready),
+    .axi_awready         (axi_awready_q),
     .axi_awaddr          (axi_awaddr),
     .axi_wvalid          (axi_wvalid),
-    .axi_wready          (axi_wready),
+    .axi_wready          (axi_wready_q),
     .axi_wdata           (axi_wdata),
     .axi_wstrb           (axi_wstrb),
     .axi_bvalid          (axi_bvalid),
     .axi_bready          (axi_bready),
     .axi_bresp           (axi_bresp),
     .axi_arvalid         (axi_arvalid),
-    .axi_arready         (axi_arready),
+    .axi_arready         (axi_arready_q),
     .axi_araddr          (axi_araddr),
     .axi_rvalid          (axi_rvalid),
     .axi_rready          (axi_rready),
@@ -416,7 +432,7 @@
     .clk             (core_clk_root),
     .rst_n           (core_rst_sync_n),
     .aid_valid       (aid_valid),
-    .aid_ready       (aid_ready),
+    .aid_ready       (aid_ready_q),
     .aid_data        (aid_data),
     .aid_write_valid (aid_write_valid),
     .aid_write_addr  (aid_write_addr),
@@ -449,9 +465,12 @@
     .ram_rdata         (satellite_rdata)
   );
 
+  // The store's memory stops at once when core_rst_n falls, so that an
+  // aiding message handed over in the cycle before is not written. Its
+  // registers are cleared two edges later, like the rest of the core.
   sram_1p_256x64 u_satellite_ram (
     .clk    (core_clk_root),
-    .enable (satellite_enable),
+    .enable (satellite_enable & core_rst_n),
     .write  (satellite_write),
     .addr   (satellite_addr),
     .wdata  (satellite_wdata),
@@ -605,7 +624,7 @@
     .ho_credit             (ho_credit),
     .ho_valid              (ho_valid),
     .ho_data               (ho_data),
-    .ho_ready              (ho_ready),
+    .ho_ready              (ho_ready_q),
     .timestamp             (timestamp[31:3]),
     .timestamp_restart     (timestamp_restart),
     .det_valid             (det_valid),
diff -ruN a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -389,8 +389,8 @@
   end
 
   // LOAD STROBES
-  // The strobes keep their asynchronous clear, so a strobe whose write met
-  // the reset is low again before the core samples it.
+  // The ctl reset clears the strobes just after a ctl_clk edge, so a strobe
+  // set at that edge is low again before the core samples it.
   always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
     if (!ctl_rst_n) begin
       config_live <= 1'b0;
@@ -417,22 +417,30 @@
   end
 
   // COMMANDS
-  // No asynchronous clear, for the same reason as the registers. In ctl reset
-  // the transfer state is clear, so they fall at the next ctl_clk edge.
-  always_ff @(posedge ctl_clk) begin
-    align_command <= write_now & (write_index == ADDR_CONTROL) & write_strobe[1] & write_data[8];
-    sat_write_command <= write_now & (write_index == ADDR_SAT_CMD) & write_strobe[0] & write_data[0];
-    sat_read_command <= write_now & (write_index == ADDR_SAT_CMD) & write_strobe[0] & write_data[1];
-    pop_command <= read_now & (read_index == ADDR_RESULT_HI);
-    clear_command <= write_now & (write_index == ADDR_ERROR);
+  // Cleared with the transfer that sets them, so that a transfer which the
+  // reset cuts at its last edge leaves no command for the core.
+  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
+    if (!ctl_rst_n) begin
+      align_command <= 1'b0;
+      sat_write_command <= 1'b0;
+      sat_read_command <= 1'b0;
+      pop_command <= 1'b0;
+      clear_command <= 1'b0;
+    end else begin
+      align_command <= write_now & (write_index == ADDR_CONTROL) & write_strobe[1] & write_data[8];
+      sat_write_command <= write_now & (write_index == ADDR_SAT_CMD) & write_strobe[0] & write_data[0];
+      sat_read_command <= write_now & (write_index == ADDR_SAT_CMD) & write_strobe[0] & write_data[1];
+      pop_command <= read_now & (read_index == ADDR_RESULT_HI);
+      clear_command <= write_now & (write_index == ADDR_ERROR);
+    end
   end
 
   // CORE COPY
   // Each load enable samples its strobe at the core edge in the middle of the
   // strobe's ctl_clk cycle, and the copy loads at the ctl_clk edge after it.
-  // Only that one register can see a ctl reset asserted at that edge, so the
-  // copy is taken whole or not at all. Write strobes are never high together,
-  // and the reload has an enable of its own.
+  // Both resets reach the register file only after an edge of their own
+  // clock, so the copy is taken whole or not at all. Write strobes are never
+  // high together, and the reload has an enable of its own.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       core_reload <= 1'b1;
diff -ruN a/rtl/top/handover.sv b/rtl/top/handover.sv
--- a/rtl/top/handover.sv
+++ b/rtl/top/handover.sv
@@ -282,12 +282,14 @@
       end
 
       // checks
-      strobes_spaced: assert (!(epoch_strobe && ($past(epoch_strobe, 1) || $past(epoch_strobe, 2))));
-      one_detection_in_flight: assert (!(det_valid && (stage7 || stage8 || stage9)));
+      // Not judged before the first reset has reached the block, which runs
+      // from unknown state for up to two edges after power-up.
+      strobes_spaced: assert ($isunknown(rst_n) || !(epoch_strobe && ($past(epoch_strobe, 1) || $past(epoch_strobe, 2))));
+      one_detection_in_flight: assert ($isunknown(rst_n) || !(det_valid && (stage7 || stage8 || stage9)));
 
       // A detection with a credit and an empty queue reaches the port in cycle 11, inside the limit of 14.
       // ho_ready stands in for the reset, since it is low in any cycle that a reset touched.
-      handover_latency: assert (ho_valid || !($past(accepted && (credits != 4'd0) && !queue_valid[0], 4) && $past(ho_ready, 1) && $past(ho_ready, 2) && $past(ho_ready, 3) && ho_ready));
+      handover_latency: assert ($isunknown(rst_n) || ho_valid || !($past(accepted && (credits != 4'd0) && !queue_valid[0], 4) && $past(ho_ready, 1) && $past(ho_ready, 2) && $past(ho_ready, 3) && ho_ready));
     end
   end
 
diff -ruN a/rtl/top/peak_select.sv b/rtl/top/peak_select.sv
--- a/rtl/top/peak_select.sv
+++ b/rtl/top/peak_select.sv
@@ -196,10 +196,12 @@
       end
 
       // checks
-      lanes_in_lock_step: assert ((report_valid == 4'b0000) || (report_valid == 4'b1111));
-      reports_spaced: assert (!(report_seen && ($past(report_seen, 1) || $past(report_seen, 2) || $past(report_seen, 3))));
-      context_not_lost: assert (!(ctx_valid && !report_seen && (context_count == 2'd3)));
-      context_present: assert (!(report_seen && (context_count == 2'd0)));
+      // Not judged before the first reset has reached the block, which runs
+      // from unknown state for up to two edges after power-up.
+      lanes_in_lock_step: assert ($isunknown(rst_n) || (report_valid == 4'b0000) || (report_valid == 4'b1111));
+      reports_spaced: assert ($isunknown(rst_n) || !(report_seen && ($past(report_seen, 1) || $past(report_seen, 2) || $past(report_seen, 3))));
+      context_not_lost: assert ($isunknown(rst_n) || !(ctx_valid && !report_seen && (context_count == 2'd3)));
+      context_present: assert ($isunknown(rst_n) || !(report_seen && (context_count == 2'd0)));
     end
   end
 
