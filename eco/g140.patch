diff -ruN a/rtl/reacq_top.sv b/rtl/reacq_top.sv
--- a/rtl/reacq_top.sv
+++ b/rtl/reacq_top.sv
@@ -1,5 +1,8 @@
 // Reacquisition engine: four lane partitions, alignment, search control and handover.
-module reacq_top (
+module reacq_top #(
+  parameter int DESKEW_WINDOW_CYCLES  = 88,    // core cycles, 20.6 samples at 140 MHz
+  parameter int SEEK_LIMIT_SIXTEENTHS = 138    // sixteenths of FRAME_PERIOD, two frames at 140 MHz
+) (
   // west edge, one group per lane
   input  logic          lane0_clk,
   input  logic          lane0_rst_n,
@@ -492,7 +495,10 @@
   logic [15:0]  release_cfg_data;
   logic         release_cfg_ready;
 
-  deskew_control u_deskew (
+  deskew_control #(
+    .WINDOW_CYCLES         (DESKEW_WINDOW_CYCLES),
+    .SEEK_LIMIT_SIXTEENTHS (SEEK_LIMIT_SIXTEENTHS)
+  ) u_deskew (
     .core_clk          (core_clk_root),
     .core_rst_n        (core_rst_sync_n),
     .lane_enable       (lane_enable),
diff -ruN a/rtl/top/deskew_control.sv b/rtl/top/deskew_control.sv
--- a/rtl/top/deskew_control.sv
+++ b/rtl/top/deskew_control.sv
@@ -1,9 +1,10 @@
 // Block-wide timestamp and the alignment of the four lanes on their frame marks.
 module deskew_control #(
-    parameter int WINDOW_CYCLES = 72,      // 20.5 samples
-    parameter int LEVEL_LIMIT   = 22,
-    parameter int SETTLE_CYCLES = 6,
-    parameter int RELEASE_WAIT  = 8
+    parameter int WINDOW_CYCLES         = 72,     // core cycles, 20.5 samples at 115 MHz
+    parameter int SEEK_LIMIT_SIXTEENTHS = 113,    // sixteenths of FRAME_PERIOD, two frames at 115 MHz
+    parameter int LEVEL_LIMIT           = 22,
+    parameter int SETTLE_CYCLES         = 6,
+    parameter int RELEASE_WAIT          = 8
 ) (
     input  logic        core_clk,
     input  logic        core_rst_n,
@@ -71,14 +72,20 @@
 
     // SEEK LIMIT
 
-    // Two frames in core cycles, 7.0625 x FRAME_PERIOD against 7.03 measured.
-    logic [20:0] seek_limit;
+    // Two frames in core cycles, SEEK_LIMIT_SIXTEENTHS / 16 x FRAME_PERIOD. The
+    // width holds the limit of the largest FRAME_PERIOD, 2^18 - 1 samples.
+    localparam int SEEK_WIDTH    = $clog2((2**18 - 1) * SEEK_LIMIT_SIXTEENTHS / 16 + 1);
+    localparam int PRODUCT_WIDTH = SEEK_WIDTH + 4;
+
+    localparam logic [PRODUCT_WIDTH-1:0] SEEK_FACTOR = PRODUCT_WIDTH'(SEEK_LIMIT_SIXTEENTHS);
+
+    logic [SEEK_WIDTH-1:0] seek_limit;
 
     always_ff @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
-            seek_limit <= 21'h1FFFFF;
+            seek_limit <= '1;
         end else begin
-            seek_limit <= ({frame_period, 3'd0} - 21'(frame_period)) + 21'(frame_period[17:4]);
+            seek_limit <= SEEK_WIDTH'((PRODUCT_WIDTH'(frame_period) * SEEK_FACTOR) >> 4);
         end
     end
 
@@ -126,12 +133,14 @@
 
     // WINDOW
 
-    logic       window_open;
-    logic [6:0] window_count;
-    logic       any_hold;
-    logic       all_hold;
-    logic       level_full;
-    logic       window_expired;
+    localparam int WINDOW_WIDTH = $clog2(WINDOW_CYCLES + 1);
+
+    logic                    window_open;
+    logic [WINDOW_WIDTH-1:0] window_count;
+    logic                    any_hold;
+    logic                    all_hold;
+    logic                    level_full;
+    logic                    window_expired;
 
     always_comb begin
         level_full = 1'b0;
@@ -144,7 +153,7 @@
 
     assign any_hold       = |(held_valid & involved);
     assign all_hold       = (involved != 4'd0) && ((involved & ~held_valid) == 4'd0);
-    assign window_expired = window_open && (window_count >= 7'(WINDOW_CYCLES) || level_full);
+    assign window_expired = window_open && (window_count >= WINDOW_WIDTH'(WINDOW_CYCLES) || level_full);
 
     // POP RULE
 
@@ -184,7 +193,7 @@
             members         <= 4'd0;
             group_held      <= 1'b0;
             window_open     <= 1'b0;
-            window_count    <= 7'd0;
+            window_count    <= '0;
             initial_release <= 1'b0;
             release_count   <= 4'd0;
             joiner_flush    <= 1'b0;
@@ -192,7 +201,7 @@
             joiner_flush <= 1'b0;
 
             if (window_open) begin
-                window_count <= window_count + 7'd1;
+                window_count <= window_count + 1'b1;
             end
 
             if (align_restart) begin
@@ -205,7 +214,7 @@
                     SEEK: begin
                         if (!window_open && any_hold) begin
                             window_open  <= 1'b1;
-                            window_count <= 7'd0;
+                            window_count <= '0;
                         end
                         if (window_open && all_hold) begin
                             state           <= DRAIN;
@@ -244,7 +253,7 @@
                             end
                             if (!window_open && any_hold) begin
                                 window_open  <= 1'b1;
-                                window_count <= 7'd0;
+                                window_count <= '0;
                             end
                             if (window_open && all_hold) begin
                                 state           <= DRAIN;
@@ -347,7 +356,7 @@
     // seeks nor waits, until it holds. A timer past a lowered limit flags the
     // lane at once.
     logic [3:0]  watched;
-    logic [20:0] seek_timer [4];
+    logic [SEEK_WIDTH-1:0] seek_timer [4];
 
     assign watched = seeking | joiners;
 
@@ -355,14 +364,14 @@
         if (!core_rst_n) begin
             nomark <= 4'd0;
             for (int l = 0; l < 4; l++) begin
-                seek_timer[l] <= 21'd0;
+                seek_timer[l] <= '0;
             end
         end else begin
             for (int l = 0; l < 4; l++) begin
                 if (!watched[l] || held_valid[l]) begin
-                    seek_timer[l] <= 21'd0;
+                    seek_timer[l] <= '0;
                 end else if (seek_timer[l] < seek_limit) begin
-                    seek_timer[l] <= seek_timer[l] + 21'd1;
+                    seek_timer[l] <= seek_timer[l] + 1'b1;
                 end
 
                 if (align_restart || !lane_enable[l] || !alive_in[l]) begin
