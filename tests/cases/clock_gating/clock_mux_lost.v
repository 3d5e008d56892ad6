module reacq_top(lane0_clk, lane1_clk, lane2_clk, lane3_clk, core_clk, ctl_clk, scan_clk, test_mode, lane_clk_root, core_clk_root, ctl_clk_root);
  input lane0_clk;
  input lane1_clk;
  input lane2_clk;
  input lane3_clk;
  input core_clk;
  input ctl_clk;
  input scan_clk;
  input test_mode;
  output [3:0] lane_clk_root;
  output core_clk_root;
  output ctl_clk_root;
  sg13g2_buf_2 \u_clock_reset/u_ctl_clk_mux/u_cell  (
    .X(ctl_clk_root),
    .A(ctl_clk)
  );
  sg13g2_buf_2 \u_clock_reset/u_core_clk_mux/u_cell  (
    .X(core_clk_root),
    .A(core_clk)
  );
  sg13g2_buf_2 \u_clock_reset/g_lane[0].u_lane_clk_mux/u_cell  (
    .X(lane_clk_root[0]),
    .A(lane0_clk)
  );
  sg13g2_buf_2 \u_clock_reset/g_lane[1].u_lane_clk_mux/u_cell  (
    .X(lane_clk_root[1]),
    .A(lane1_clk)
  );
  sg13g2_buf_2 \u_clock_reset/g_lane[2].u_lane_clk_mux/u_cell  (
    .X(lane_clk_root[2]),
    .A(lane2_clk)
  );
  sg13g2_buf_4 _1207_ (
    .X(lane_clk_root[3]),
    .A(lane3_clk)
  );
endmodule
