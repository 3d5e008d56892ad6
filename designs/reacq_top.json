{
 "top": "reacq_top",
 "files": [
  "rtl/common/clock_mux.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_1p_256x64.sv",
  "rtl/common/sram_1p_512x32.sv",
  "rtl/common/sram_1p_64x64.sv",
  "rtl/common/sram_2p_256x16.sv",
  "rtl/common/sram_2p_256x32.sv",
  "rtl/common/sram_2p_512x16.sv",
  "rtl/common/sram_2p_512x32.sv",
  "rtl/common/sync_cell.sv",
  "rtl/lane/carrier_wipeoff.sv",
  "rtl/lane/code_generator.sv",
  "rtl/lane/correlator_array.sv",
  "rtl/lane/elastic_read.sv",
  "rtl/lane/fft16.sv",
  "rtl/lane/if_mixer.sv",
  "rtl/lane/lane_capture.sv",
  "rtl/lane/partial_buffer.sv",
  "rtl/lane/peak_detect.sv",
  "rtl/lane/power_accumulator.sv",
  "rtl/lane/snapshot.sv",
  "rtl/reacq_lane.sv",
  "rtl/top/aiding_port.sv",
  "rtl/top/axi_regs.sv",
  "rtl/top/clock_reset.sv",
  "rtl/top/deskew_control.sv",
  "rtl/top/handover.sv",
  "rtl/top/peak_select.sv",
  "rtl/top/result_queue.sv",
  "rtl/top/satellite_store.sv",
  "rtl/top/search_scheduler.sv",
  "rtl/top/window_planner.sv",
  "rtl/reacq_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "ctl_clk",
   "period_ns": 17.39,
   "target_ns": 17.39
  },
  {
   "port": "lane0_clk",
   "period_ns": 30.547,
   "target_ns": 30.547
  },
  {
   "port": "lane1_clk",
   "period_ns": 30.547,
   "target_ns": 30.547
  },
  {
   "port": "lane2_clk",
   "period_ns": 30.547,
   "target_ns": 30.547
  },
  {
   "port": "lane3_clk",
   "period_ns": 30.547,
   "target_ns": 30.547
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane3_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "reacq_tb",
  "files": [
   "model/reacq_model_pkg.sv",
   "tb/reacq_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=align +seed=1",
   "+test=align +seed=2",
   "+test=resets",
   "+test=lane_stop",
   "+test=handover",
   "+test=traffic",
   "+test=review",
   "+test=lanes",
   "+test=corners",
   "+test=errors",
   "+test=wrap +seed=3"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/reacq_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "reacq_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/reacq_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_dwell_cycles",
  "claimed": 1024
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}