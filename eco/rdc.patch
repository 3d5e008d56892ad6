diff -ruN a/constraints/reacq_lane.func.sdc b/constraints/reacq_lane.func.sdc
--- a/constraints/reacq_lane.func.sdc
+++ b/constraints/reacq_lane.func.sdc
@@ -61,8 +61,8 @@
 set_output_delay {*}$lane_outside -min 0.0 [get_ports {scan_out[3]}]
 
 # RESETS
-# The resets are asserted asynchronously and released through the lane's own
-# synchronizers, so their ports get a bound instead of a budget.
+# The resets are sampled by the lane's own synchronizers, which assert and
+# release them, so their ports get a bound instead of a budget.
 set_max_delay 6.95 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
 set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]
 
diff -ruN a/constraints/reacq_top.func.sdc b/constraints/reacq_top.func.sdc
--- a/constraints/reacq_top.func.sdc
+++ b/constraints/reacq_top.func.sdc
@@ -85,9 +85,10 @@
 
 # Resets
 
-# Every reset port is asserted asynchronously and released through a
-# synchronizer in its own domain, so it is bounded to one period of that domain
-# and has no hold check.
+# Every reset port is sampled by a synchronizer in its own domain, and the
+# core and ctl resets also gate the ready outputs and the satellite memory's
+# enables at once. Each is bounded to one period of its domain and has no
+# hold check.
 set_max_delay 8.695 -ignore_clock_latency -from [get_ports core_rst_n]
 set_false_path -hold -from [get_ports core_rst_n]
 set_max_delay 17.39 -ignore_clock_latency -from [get_ports ctl_rst_n]
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -160,8 +160,10 @@
   gives ``bresp`` 0 (OKAY). An address that names no register writes nothing
   and gives ``bresp`` 2 (SLVERR); a read of such an address returns 0 with
   ``rresp`` 2. ``wstrb`` is honoured byte by byte. One transaction of each
-  kind is accepted at a time. While ``ctl_rst_n`` is in effect
-  ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low.
+  kind is accepted at a time. From the fall of ``ctl_rst_n``
+  ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low, and a transfer
+  under way then completes whole or is dropped whole within the next three
+  ctl cycles (see the specification's section on resets).
 - Aiding: a message moves when ``aid_valid`` and ``aid_ready`` are both high
   at a rising ``core_clk`` edge. ``aid_ready`` is low in core reset and while
   the satellite store is busy with the message before (see the store's
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -712,14 +712,24 @@
 ------
 
 Each clock domain has its own active-low reset port: ``core_rst_n``,
-``ctl_rst_n`` and ``lane0_rst_n`` to ``lane3_rst_n``. Each is asserted
-asynchronously and released through a two-stage synchronizer in its own
-domain, one for each domain in each partition. In test mode the synchronizers
-are bypassed, so the reset ports hold every flip-flop during shift.
-
-A reset clears only its own domain asynchronously. Logic of another domain
-that samples it is cleared synchronously, in its own clock, from a copy of
-the reset synchronized into that domain (design review entry 14):
+``ctl_rst_n`` and ``lane0_rst_n`` to ``lane3_rst_n``. The chip may drive a
+port from any clock or none. Inside the block each port is sampled by a
+two-stage synchronizer of its own domain, one for each domain in each
+partition, and the synchronizer's output is the clear of every flip-flop of
+that domain. The chain has no clear of its own, so the reset is both
+asserted and released at edges of the domain's clock: the domain is cleared
+just after the second edge at which the port is seen low, and released just
+after the second edge at which it is seen high. A port that changes inside
+the first stage's setup window is seen one edge later. No reset can then
+change the D input or the enable of a register between two of its clock
+edges (design review entries 21 to 23). In test mode the synchronizers are
+bypassed, so the reset ports hold every flip-flop during shift.
+
+A reset clears only its own domain. Logic of another domain that samples it
+is cleared synchronously, in its own clock, from a copy of the reset
+synchronized into that domain (design review entry 14). The clocks must run
+while a reset is asserted; the minimum lengths below count edges of a
+running clock.
 
 .. list-table::
    :header-rows: 1
@@ -728,29 +738,74 @@
      - effect
      - minimum length
    * - ``laneN_rst_n``
-     - lane capture registers and the write side cleared at once; the core
-       side of that lane's elastic buffer is cleared in ``core_clk`` two to
-       three core cycles later and kept clear until three core cycles after
-       the write side leaves reset; the lane's alignment is lost and
-       ``deskew_control`` rejoins it at the next frame mark
+     - lane capture registers and the write side cleared two to three lane
+       cycles after the port falls; the core side of that lane's elastic
+       buffer is cleared in ``core_clk`` two to three core cycles after the
+       write side and kept clear until three core cycles after the write side
+       leaves reset; the lane's alignment is lost and ``deskew_control``
+       rejoins it at the next frame mark
      - 4 lane clock cycles (123 ns)
    * - ``core_rst_n``
-     - all core logic of the top and the lanes cleared; each lane's write
-       side is cleared in ``lane_clk`` within three lane cycles; the credit
-       count is zero and ``ho_ready`` is low until the reset has been
-       released; registers of ``ctl_clk`` keep their values
+     - all core logic of the top and the lanes cleared two to three core
+       cycles after the port falls; each lane's write side is cleared in
+       ``lane_clk`` within three lane cycles after that; the credit count is
+       zero and ``ho_ready`` is low until the reset has been released;
+       registers of ``ctl_clk`` keep their values
      - 4 lane clock cycles (123 ns), so every write side sees it
    * - ``ctl_rst_n``
-     - the register file returns to its reset values; the core side holds
-       the configuration it had, and a command or clear from the register
-       file is ignored until the reset is released
-     - 3 ctl clock cycles (52.17 ns)
-
-No port accepts a transfer while the logic behind it is in reset:
-``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
-``ctl_rst_n`` is in effect, ``aid_ready`` and ``ho_ready`` are low while
-``core_rst_n`` is in effect, and lane samples are discarded while either
-side of the lane's buffer is in reset.
+     - the register file cleared two to three ctl cycles after the port
+       falls, back to its reset values; the core side holds the
+       configuration it had, and a command or clear from the register file
+       is ignored until the reset is released
+     - 3 ctl clock cycles (52.17 ns), so that two edges see it low
+
+Some outputs act at once, because what lies beyond them cannot wait for the
+synchronizer. ``axi_awready``, ``axi_wready``, ``axi_arready`` and ``irq``
+are low from the fall of ``ctl_rst_n``, and ``aid_ready``, ``ho_ready`` and
+``ho_valid`` from the fall of ``core_rst_n``, through a gate at each port;
+the logic behind them reads its own registers, never the gated copies. A
+handover record that the core sends in the first cycles of a reset therefore
+never reaches the port, and at power-up no record or interrupt leaves the
+block before the reset has acted. ``axi_bvalid`` and ``axi_rvalid`` are not
+gated, so that a response which the register file gives before its clear
+can still be taken; they fall with the clear. The satellite store's memory is
+disabled from the fall of ``core_rst_n``, so an aiding message handed over in
+the cycle before is not written, while one handed over a cycle earlier is.
+Lane samples are discarded while either side of the lane's buffer is in
+reset.
+
+A transfer that a reset meets completes whole or is dropped whole. Until
+the domain is cleared its logic runs on, so in the register file:
+
+- a transfer whose beats were all taken before ``ctl_rst_n`` fell completes
+  before the clear, since its last edge comes at most one edge after its
+  last beat and the clear two or three edges after the fall. A write reaches
+  its register, its load strobe reaches the core and the core copy takes the
+  new value; a command acts; a RESULT_HI read pops its result and presents
+  its data. ``axi_bvalid`` and ``axi_rvalid`` are not gated, so a master
+  that still takes the response has it, and one in reset loses it, as with
+  any reset of an AXI master;
+- the readies are low from the fall, so a master that holds its valids low
+  in reset, as AXI requires, starts no transfer then. The register file
+  reads its own ready registers, so a beat that a master offers anyway in
+  the first two ctl cycles of a reset may still be taken. Such a transfer
+  completes as above, or, where its last edge is the edge of the clear, is
+  dropped: the strobe, the command and ``axi_bvalid`` or ``axi_rvalid`` that
+  this edge sets are cleared before the next edge, so neither the core nor
+  the master sees them, and a RESULT_HI read pops no result.
+
+The core keeps the configuration that it has when the register file is
+cleared for the whole reset, and takes the reset values at the reload after
+the release. In the core domain a credit may still be counted in the first
+two core cycles of a reset; it is cleared with the credit count.
+
+A lane whose clock is stopped does nothing while it stays stopped: its
+capture side keeps its state and writes no word, and a lane reset asserted
+then acts at the second lane edge once the clock runs again, provided that it
+is still asserted. A reset pulse that begins and ends while the clock is
+stopped is not seen. The core side reads no word that the stopped lane did
+not finish writing, and the lane watchdog drops the lane as for any stopped
+clock.
 
 .. include:: units/floorplan.rst
 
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
@@ -207,10 +207,21 @@
   assign sum_q = shadow_q[0];
 
   // ORDER CHECKS
+  // The checks start once the reset has reached the block, which runs from
+  // any state for up to two edges before that. Synthesis drops this register,
+  // which drives nothing.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
     end else begin
-      replica_in_step: assert (wipe_valid == code_valid)
+      replica_in_step: assert (!checks_on || wipe_valid == code_valid)
         else $error("wiped words and replica are out of step");
     end
   end
diff -ruN a/rtl/lane/elastic_read.sv b/rtl/lane/elastic_read.sv
--- a/rtl/lane/elastic_read.sv
+++ b/rtl/lane/elastic_read.sv
@@ -323,7 +323,18 @@
 
     // ASSERTIONS
 
-    assert property (@(posedge core_clk) disable iff (!core_rst_n) read_run |-> level <= 6'd32)
+    // The checks start once the reset has reached the block, which runs from
+    // any state for up to two edges before that. Synthesis drops this register,
+    // which drives nothing.
+    logic checks_on = 1'b0;
+
+    always_ff @(posedge core_clk) begin
+      if (!core_rst_n) begin
+        checks_on <= 1'b1;
+      end
+    end
+
+    assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n) read_run |-> level <= 6'd32)
         else $error("elastic buffer level above 32");
 
 endmodule
diff -ruN a/rtl/lane/fft16.sv b/rtl/lane/fft16.sv
--- a/rtl/lane/fft16.sv
+++ b/rtl/lane/fft16.sv
@@ -369,15 +369,26 @@
     end
   end
 
+  // The checks start once the reset has reached the block, which runs from
+  // any state for up to two edges before that. Synthesis drops this register,
+  // which drives nothing.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   // CHECKS
   // Disabled in reset, since a random start state reaches them before a
   // synchronized reset that starts low has any edge to act on.
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
     pb_valid |-> $signed(pb_data[31:16]) >= -16'sd6144 && $signed(pb_data[31:16]) <= 16'sd6144
               && $signed(pb_data[15:0]) >= -16'sd6144 && $signed(pb_data[15:0]) <= 16'sd6144)
     else $error("partial sum beyond 6144");
 
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
     pb_valid && pb_seg != 4'd0 |-> $past(pb_valid) && $past(pb_seg) == pb_seg - 4'd1)
     else $error("segments of a hypothesis not on consecutive cycles");
 
diff -ruN a/rtl/lane/partial_buffer.sv b/rtl/lane/partial_buffer.sv
--- a/rtl/lane/partial_buffer.sv
+++ b/rtl/lane/partial_buffer.sv
@@ -148,12 +148,23 @@
 
   assign write_step = addr_t'(sum_seg) * addr_t'(HYPOTHESES) + addr_t'(sum_hyp);
 
+  // The checks start once the reset has reached the block, which runs from
+  // any state for up to two edges before that. Synthesis drops this register,
+  // which drives nothing.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
     end else begin
-      no_collision: assert (!(ram_write && ram_read && ram_write_addr == ram_read_addr))
+      no_collision: assert (!checks_on || !(ram_write && ram_read && ram_write_addr == ram_read_addr))
         else $error("partial buffer read and written at one address in one cycle");
-      read_before_write: assert (!(ram_write && reading) || read_step > write_step)
+      read_before_write: assert (!checks_on || !(ram_write && reading) || read_step > write_step)
         else $error("partial buffer step %0d written before the previous block read it", write_step);
     end
   end
diff -ruN a/rtl/lane/peak_detect.sv b/rtl/lane/peak_detect.sv
--- a/rtl/lane/peak_detect.sv
+++ b/rtl/lane/peak_detect.sv
@@ -45,10 +45,21 @@
     end
   end
 
+  // The checks start once the reset has reached the block, which runs from
+  // any state for up to two edges before that. Synthesis drops this register,
+  // which drives nothing.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   // CHECKS
   // Disabled in reset, since a random start state reaches them before a
   // synchronized reset that starts low has any edge to act on.
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
     pk_valid |-> $past(cell_valid && cell_last))
     else $error("peak not one cycle after the dwell's last cell");
 
diff -ruN a/rtl/lane/power_accumulator.sv b/rtl/lane/power_accumulator.sv
--- a/rtl/lane/power_accumulator.sv
+++ b/rtl/lane/power_accumulator.sv
@@ -109,19 +109,28 @@
   assign cell_last = magnitude_last;
 
   // CHECKS
-  // Disabled in reset, since a random start state reaches them before a
-  // synchronized reset that starts low has any edge to act on.
-  assert property (@(posedge clk) disable iff (!rst_n)
+  // The checks start once the reset has reached the block, which runs from
+  // any state for up to two edges before that. Synthesis drops this register,
+  // which drives nothing.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
     !(ram_read && ram_write && ram_read_addr == ram_write_addr))
     else $error("power RAM read and written at one address in one cycle");
 
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
     bin_valid |-> bin_hyp < 5'(HYPOTHESES))
     else $error("bin of a hypothesis beyond HYPOTHESES");
 
   // Part of the handover budget: the RAM reads at edge 0, its data is
   // captured at edge 1 and the cell is compared before edge 2.
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
     cell_valid |-> $past(ram_read, 2) && $past(ram_read_addr, 2) == magnitude_addr)
     else $error("power cell not two cycles after its read");
 
diff -ruN a/rtl/lane/snapshot.sv b/rtl/lane/snapshot.sv
--- a/rtl/lane/snapshot.sv
+++ b/rtl/lane/snapshot.sv
@@ -170,10 +170,21 @@
 
     // ASSERTIONS
 
-    assert property (@(posedge core_clk) disable iff (!core_rst_n) even_read |=> !even_read)
+    // The checks start once the reset has reached the block, which runs from
+    // any state for up to two edges before that. Synthesis drops this register,
+    // which drives nothing.
+    logic checks_on = 1'b0;
+
+    always_ff @(posedge core_clk) begin
+      if (!core_rst_n) begin
+        checks_on <= 1'b1;
+      end
+    end
+
+    assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n) even_read |=> !even_read)
         else $error("even snapshot macro read in two consecutive cycles");
 
-    assert property (@(posedge core_clk) disable iff (!core_rst_n) odd_read |=> !odd_read)
+    assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n) odd_read |=> !odd_read)
         else $error("odd snapshot macro read in two consecutive cycles");
 
 endmodule
diff -ruN a/rtl/reacq_top.sv b/rtl/reacq_top.sv
--- a/rtl/reacq_top.sv
+++ b/rtl/reacq_top.sv
@@ -69,6 +69,27 @@
   // Must equal the lane's own HYPOTHESES, which the lane takes as its default.
   localparam int HYPOTHESES = 12;
 
+  // OUTPUTS IN RESET
+  // The readies, the interrupt and the handover's valid fall as soon as their
+  // reset port does. The logic behind them is cleared two edges later from
+  // its synchronizer, and it reads its own registers, never these gated
+  // copies.
+  logic axi_awready_q;
+  logic axi_wready_q;
+  logic axi_arready_q;
+  logic aid_ready_q;
+  logic ho_ready_q;
+  logic ho_valid_q;
+  logic irq_q;
+
+  assign axi_awready = axi_awready_q & ctl_rst_n;
+  assign axi_wready = axi_wready_q & ctl_rst_n;
+  assign axi_arready = axi_arready_q & ctl_rst_n;
+  assign aid_ready = aid_ready_q & core_rst_n;
+  assign ho_ready = ho_ready_q & core_rst_n;
+  assign ho_valid = ho_valid_q & core_rst_n;
+  assign irq = irq_q & ctl_rst_n;
+
   // CLOCKS AND RESETS
 
   logic       core_clk_root;
@@ -329,23 +350,23 @@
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
     .axi_rdata           (axi_rdata),
     .axi_rresp           (axi_rresp),
-    .irq                 (irq),
+    .irq                 (irq_q),
     .search_enable       (search_enable),
     .lane_enable         (lane_enable),
     .if_step             (if_step),
@@ -416,7 +437,7 @@
     .clk             (core_clk_root),
     .rst_n           (core_rst_sync_n),
     .aid_valid       (aid_valid),
-    .aid_ready       (aid_ready),
+    .aid_ready       (aid_ready_q),
     .aid_data        (aid_data),
     .aid_write_valid (aid_write_valid),
     .aid_write_addr  (aid_write_addr),
@@ -449,9 +470,12 @@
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
@@ -603,9 +627,9 @@
     .rst_n                 (core_rst_sync_n),
     .trk_epoch             (trk_epoch),
     .ho_credit             (ho_credit),
-    .ho_valid              (ho_valid),
+    .ho_valid              (ho_valid_q),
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
@@ -269,6 +269,17 @@
     end
   end
 
+  // The checks start once the reset has reached the block, which runs from
+  // any state for up to two edges before that. Synthesis drops this register,
+  // which drives nothing.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ho_valid <= 1'b0;
@@ -282,12 +293,12 @@
       end
 
       // checks
-      strobes_spaced: assert (!(epoch_strobe && ($past(epoch_strobe, 1) || $past(epoch_strobe, 2))));
-      one_detection_in_flight: assert (!(det_valid && (stage7 || stage8 || stage9)));
+      strobes_spaced: assert (!checks_on || !(epoch_strobe && ($past(epoch_strobe, 1) || $past(epoch_strobe, 2))));
+      one_detection_in_flight: assert (!checks_on || !(det_valid && (stage7 || stage8 || stage9)));
 
       // A detection with a credit and an empty queue reaches the port in cycle 11, inside the limit of 14.
       // ho_ready stands in for the reset, since it is low in any cycle that a reset touched.
-      handover_latency: assert (ho_valid || !($past(accepted && (credits != 4'd0) && !queue_valid[0], 4) && $past(ho_ready, 1) && $past(ho_ready, 2) && $past(ho_ready, 3) && ho_ready));
+      handover_latency: assert (!checks_on || ho_valid || !($past(accepted && (credits != 4'd0) && !queue_valid[0], 4) && $past(ho_ready, 1) && $past(ho_ready, 2) && $past(ho_ready, 3) && ho_ready));
     end
   end
 
diff -ruN a/rtl/top/peak_select.sv b/rtl/top/peak_select.sv
--- a/rtl/top/peak_select.sv
+++ b/rtl/top/peak_select.sv
@@ -181,6 +181,17 @@
     end
   end
 
+  // The checks start once the reset has reached the block, which runs from
+  // any state for up to two edges before that. Synthesis drops this register,
+  // which drives nothing.
+  logic checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rq_push <= 1'b0;
@@ -196,10 +207,10 @@
       end
 
       // checks
-      lanes_in_lock_step: assert ((report_valid == 4'b0000) || (report_valid == 4'b1111));
-      reports_spaced: assert (!(report_seen && ($past(report_seen, 1) || $past(report_seen, 2) || $past(report_seen, 3))));
-      context_not_lost: assert (!(ctx_valid && !report_seen && (context_count == 2'd3)));
-      context_present: assert (!(report_seen && (context_count == 2'd0)));
+      lanes_in_lock_step: assert (!checks_on || (report_valid == 4'b0000) || (report_valid == 4'b1111));
+      reports_spaced: assert (!checks_on || !(report_seen && ($past(report_seen, 1) || $past(report_seen, 2) || $past(report_seen, 3))));
+      context_not_lost: assert (!checks_on || !(ctx_valid && !report_seen && (context_count == 2'd3)));
+      context_present: assert (!checks_on || !(report_seen && (context_count == 2'd0)));
     end
   end
 
