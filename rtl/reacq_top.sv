// Reacquisition engine: four lane partitions, alignment, search control and handover.
module reacq_top (
  // west edge, one group per lane
  input  logic          lane0_clk,
  input  logic          lane0_rst_n,
  input  logic [1:0]    lane0_i,
  input  logic [1:0]    lane0_q,
  input  logic          lane0_frame,
  input  logic          lane1_clk,
  input  logic          lane1_rst_n,
  input  logic [1:0]    lane1_i,
  input  logic [1:0]    lane1_q,
  input  logic          lane1_frame,
  input  logic          lane2_clk,
  input  logic          lane2_rst_n,
  input  logic [1:0]    lane2_i,
  input  logic [1:0]    lane2_q,
  input  logic          lane2_frame,
  input  logic          lane3_clk,
  input  logic          lane3_rst_n,
  input  logic [1:0]    lane3_i,
  input  logic [1:0]    lane3_q,
  input  logic          lane3_frame,

  // north edge, clocks, resets and test
  input  logic          core_clk,
  input  logic          ctl_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          ctl_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [18:0]   scan_in,
  output logic [18:0]   scan_out,

  // north edge, AXI4-Lite
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          irq,

  // north edge, aiding
  input  logic          aid_valid,
  output logic          aid_ready,
  input  logic [63:0]   aid_data,

  // east edge, handover and epoch
  output logic          ho_valid,
  output logic [127:0]  ho_data,
  input  logic          ho_credit,
  output logic          ho_ready,
  input  logic          trk_epoch
);

  // Must equal the lane's own HYPOTHESES, which the lane takes as its default.
  localparam int HYPOTHESES = 12;

  // CLOCKS AND RESETS

  logic       core_clk_root;
  logic       ctl_clk_root;
  logic [3:0] lane_clk_root;
  logic       core_rst_sync_n;
  logic       ctl_rst_sync_n;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .ctl_clk         (ctl_clk),
    .scan_clk        (scan_clk),
    .lane_clk_in     ({lane3_clk, lane2_clk, lane1_clk, lane0_clk}),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .core_clk_root   (core_clk_root),
    .ctl_clk_root    (ctl_clk_root),
    .lane_clk_out    (lane_clk_root),
    .core_rst_sync_n (core_rst_sync_n),
    .ctl_rst_sync_n  (ctl_rst_sync_n)
  );

  // LANE BUSES

  logic         cfg_valid;
  logic [2:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic         cmd_valid;
  logic [1:0]   cmd_beat;
  logic [15:0]  cmd_data;
  logic         snap_hold;
  logic [9:0]   snap_end;

  logic [7:0]        dsk_mode;
  logic [3:0]        dsk_pop;
  logic [3:0]        dsk_held;
  logic [23:0]       dsk_level;
  logic [3:0]        dsk_alive;
  logic [3:0]        pk_valid;
  logic [3:0][15:0]  pk_power;
  logic [3:0][4:0]   pk_phase;
  logic [3:0][3:0]   pk_bin;
  logic [3:0]        st_cmd_free;
  logic [3:0]        st_frozen;
  logic [3:0]        st_overflow;
  logic [3:0]        st_underflow;

  logic [3:0]        lane_rst_n;
  logic [3:0][1:0]   lane_i;
  logic [3:0][1:0]   lane_q;
  logic [3:0]        lane_frame;

  assign lane_rst_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_i     = {lane3_i, lane2_i, lane1_i, lane0_i};
  assign lane_q     = {lane3_q, lane2_q, lane1_q, lane0_q};
  assign lane_frame = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};

  // The top's own chains (scan_out[18:16]) and the lanes' chains are
  // stitched after placement.
  assign scan_out[18:16] = '0;

  // LANE PARTITIONS

  reacq_lane u_lane0 (
    .lane_clk     (lane_clk_root[0]),
    .lane_rst_n   (lane_rst_n[0]),
    .lane_i       (lane_i[0]),
    .lane_q       (lane_q[0]),
    .lane_frame   (lane_frame[0]),
    .core_clk     (core_clk_root),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cmd_valid    (cmd_valid),
    .cmd_beat     (cmd_beat),
    .cmd_data     (cmd_data),
    .snap_hold    (snap_hold),
    .snap_end     (snap_end),
    .dsk_mode     (dsk_mode[1:0]),
    .dsk_pop      (dsk_pop[0]),
    .dsk_held     (dsk_held[0]),
    .dsk_level    (dsk_level[5:0]),
    .dsk_alive    (dsk_alive[0]),
    .pk_valid     (pk_valid[0]),
    .pk_power     (pk_power[0]),
    .pk_phase     (pk_phase[0]),
    .pk_bin       (pk_bin[0]),
    .st_cmd_free  (st_cmd_free[0]),
    .st_frozen    (st_frozen[0]),
    .st_overflow  (st_overflow[0]),
    .st_underflow (st_underflow[0])
  );

  reacq_lane u_lane1 (
    .lane_clk     (lane_clk_root[1]),
    .lane_rst_n   (lane_rst_n[1]),
    .lane_i       (lane_i[1]),
    .lane_q       (lane_q[1]),
    .lane_frame   (lane_frame[1]),
    .core_clk     (core_clk_root),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cmd_valid    (cmd_valid),
    .cmd_beat     (cmd_beat),
    .cmd_data     (cmd_data),
    .snap_hold    (snap_hold),
    .snap_end     (snap_end),
    .dsk_mode     (dsk_mode[3:2]),
    .dsk_pop      (dsk_pop[1]),
    .dsk_held     (dsk_held[1]),
    .dsk_level    (dsk_level[11:6]),
    .dsk_alive    (dsk_alive[1]),
    .pk_valid     (pk_valid[1]),
    .pk_power     (pk_power[1]),
    .pk_phase     (pk_phase[1]),
    .pk_bin       (pk_bin[1]),
    .st_cmd_free  (st_cmd_free[1]),
    .st_frozen    (st_frozen[1]),
    .st_overflow  (st_overflow[1]),
    .st_underflow (st_underflow[1])
  );

  reacq_lane u_lane2 (
    .lane_clk     (lane_clk_root[2]),
    .lane_rst_n   (lane_rst_n[2]),
    .lane_i       (lane_i[2]),
    .lane_q       (lane_q[2]),
    .lane_frame   (lane_frame[2]),
    .core_clk     (core_clk_root),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cmd_valid    (cmd_valid),
    .cmd_beat     (cmd_beat),
    .cmd_data     (cmd_data),
    .snap_hold    (snap_hold),
    .snap_end     (snap_end),
    .dsk_mode     (dsk_mode[5:4]),
    .dsk_pop      (dsk_pop[2]),
    .dsk_held     (dsk_held[2]),
    .dsk_level    (dsk_level[17:12]),
    .dsk_alive    (dsk_alive[2]),
    .pk_valid     (pk_valid[2]),
    .pk_power     (pk_power[2]),
    .pk_phase     (pk_phase[2]),
    .pk_bin       (pk_bin[2]),
    .st_cmd_free  (st_cmd_free[2]),
    .st_frozen    (st_frozen[2]),
    .st_overflow  (st_overflow[2]),
    .st_underflow (st_underflow[2])
  );

  reacq_lane u_lane3 (
    .lane_clk     (lane_clk_root[3]),
    .lane_rst_n   (lane_rst_n[3]),
    .lane_i       (lane_i[3]),
    .lane_q       (lane_q[3]),
    .lane_frame   (lane_frame[3]),
    .core_clk     (core_clk_root),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cmd_valid    (cmd_valid),
    .cmd_beat     (cmd_beat),
    .cmd_data     (cmd_data),
    .snap_hold    (snap_hold),
    .snap_end     (snap_end),
    .dsk_mode     (dsk_mode[7:6]),
    .dsk_pop      (dsk_pop[3]),
    .dsk_held     (dsk_held[3]),
    .dsk_level    (dsk_level[23:18]),
    .dsk_alive    (dsk_alive[3]),
    .pk_valid     (pk_valid[3]),
    .pk_power     (pk_power[3]),
    .pk_phase     (pk_phase[3]),
    .pk_bin       (pk_bin[3]),
    .st_cmd_free  (st_cmd_free[3]),
    .st_frozen    (st_frozen[3]),
    .st_overflow  (st_overflow[3]),
    .st_underflow (st_underflow[3])
  );

  // REGISTER FILE

  logic         search_enable;
  logic [3:0]   lane_enable;
  logic [31:0]  if_step;
  logic [7:0]   quant_threshold;
  logic [3:0]   quant_mag_shift;
  logic [10:0]  snap_length;
  logic [15:0]  threshold;
  logic [17:0]  frame_period;
  logic [11:0]  code_base;
  logic [7:0]   doppler_base;
  logic [15:0]  jerk;
  logic [15:0]  code_rate;
  logic [15:0]  sched_mask;
  logic [31:0]  timestamp_start;
  logic         if_step_written;
  logic         quant_written;
  logic         snap_length_written;
  logic         align_restart;
  logic         sat_write_request;
  logic         sat_read_request;
  logic         result_pop;
  logic [10:0]  error_clear;
  logic [7:0]   sat_addr;
  logic [63:0]  sat_wdata;

  logic [3:0]   lane_active;
  logic [3:0]   lane_dead;
  logic [3:0]   lane_nomark;
  logic         aligned;
  logic         queue_nonempty;
  logic         queue_full;
  logic         queue_overflow;
  logic [6:0]   result_count;
  logic [63:0]  result_head;
  logic         search_busy;
  logic [31:0]  dwell_count;
  logic [31:0]  cycle_count;
  logic [31:0]  snap_end_word;
  logic         sat_busy;
  logic [63:0]  sat_rdata;
  logic [3:0]   credits;
  logic         credit_overflow;
  logic [31:0]  epoch_count;
  logic [31:0]  ho_count;
  logic [31:0]  timestamp;
  logic         timestamp_restart;
  logic         record_dropped;

  axi_regs u_axi_regs (
    .ctl_clk             (ctl_clk_root),
    .ctl_rst_n           (ctl_rst_sync_n),
    .core_clk            (core_clk_root),
    .core_rst_n          (core_rst_sync_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .irq                 (irq),
    .search_enable       (search_enable),
    .lane_enable         (lane_enable),
    .if_step             (if_step),
    .quant_threshold     (quant_threshold),
    .quant_mag_shift     (quant_mag_shift),
    .snap_length         (snap_length),
    .threshold           (threshold),
    .frame_period        (frame_period),
    .code_base           (code_base),
    .doppler_base        (doppler_base),
    .jerk                (jerk),
    .code_rate           (code_rate),
    .sched_mask          (sched_mask),
    .timestamp_start     (timestamp_start),
    .if_step_written     (if_step_written),
    .quant_written       (quant_written),
    .snap_length_written (snap_length_written),
    .align_restart       (align_restart),
    .sat_write_request   (sat_write_request),
    .sat_read_request    (sat_read_request),
    .result_pop          (result_pop),
    .error_clear         (error_clear),
    .sat_addr            (sat_addr),
    .sat_wdata           (sat_wdata),
    .lane_active         (lane_active),
    .lane_dead           (lane_dead),
    .lane_nomark         (lane_nomark),
    .aligned             (aligned),
    .st_overflow         (st_overflow),
    .st_underflow        (st_underflow),
    .queue_nonempty      (queue_nonempty),
    .queue_full          (queue_full),
    .queue_overflow      (queue_overflow),
    .result_count        (result_count),
    .result_head         (result_head),
    .search_busy         (search_busy),
    .dwell_count         (dwell_count),
    .cycle_count         (cycle_count),
    .snap_end_word       (snap_end_word),
    .sat_busy            (sat_busy),
    .sat_rdata           (sat_rdata),
    .ho_credits          ({1'b0, credits}),
    .credit_overflow     (credit_overflow),
    .record_dropped      (record_dropped),
    .epoch_count         (epoch_count),
    .ho_count            (ho_count),
    .timestamp           (timestamp)
  );

  // SATELLITE STATE

  logic         aid_write_valid;
  logic [7:0]   aid_write_addr;
  logic [63:0]  aid_write_data;
  logic         aid_write_grant;
  logic         sched_read_valid;
  logic [7:0]   sched_read_addr;
  logic         sched_read_grant;
  logic         sched_read_done;
  logic [63:0]  sched_read_data;
  logic         satellite_enable;
  logic         satellite_write;
  logic [7:0]   satellite_addr;
  logic [63:0]  satellite_wdata;
  logic [63:0]  satellite_rdata;

  aiding_port u_aiding (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .aid_valid       (aid_valid),
    .aid_ready       (aid_ready),
    .aid_data        (aid_data),
    .aid_write_valid (aid_write_valid),
    .aid_write_addr  (aid_write_addr),
    .aid_write_data  (aid_write_data),
    .aid_write_grant (aid_write_grant)
  );

  satellite_store u_store (
    .clk               (core_clk_root),
    .rst_n             (core_rst_sync_n),
    .aid_write_valid   (aid_write_valid),
    .aid_write_addr    (aid_write_addr),
    .aid_write_data    (aid_write_data),
    .aid_write_grant   (aid_write_grant),
    .sched_read_valid  (sched_read_valid),
    .sched_read_addr   (sched_read_addr),
    .sched_read_grant  (sched_read_grant),
    .sched_read_done   (sched_read_done),
    .sched_read_data   (sched_read_data),
    .sat_write_request (sat_write_request),
    .sat_read_request  (sat_read_request),
    .sat_addr          (sat_addr),
    .sat_wdata         (sat_wdata),
    .sat_busy          (sat_busy),
    .sat_rdata         (sat_rdata),
    .ram_enable        (satellite_enable),
    .ram_write         (satellite_write),
    .ram_addr          (satellite_addr),
    .ram_wdata         (satellite_wdata),
    .ram_rdata         (satellite_rdata)
  );

  sram_1p_256x64 u_satellite_ram (
    .clk    (core_clk_root),
    .enable (satellite_enable),
    .write  (satellite_write),
    .addr   (satellite_addr),
    .wdata  (satellite_wdata),
    .rdata  (satellite_rdata)
  );

  // ALIGNMENT

  logic         release_cfg_valid;
  logic [15:0]  release_cfg_data;
  logic         release_cfg_ready;

  deskew_control u_deskew (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_sync_n),
    .lane_enable       (lane_enable),
    .align_restart     (align_restart),
    .frame_period      (frame_period),
    .timestamp_start   (timestamp_start),
    .dsk_held          (dsk_held),
    .dsk_level         (dsk_level),
    .dsk_alive         (dsk_alive),
    .dsk_mode          (dsk_mode),
    .dsk_pop           (dsk_pop),
    .release_cfg_valid (release_cfg_valid),
    .release_cfg_data  (release_cfg_data),
    .release_cfg_ready (release_cfg_ready),
    .timestamp         (timestamp),
    .timestamp_restart (timestamp_restart),
    .aligned           (aligned),
    .lane_active       (lane_active),
    .lane_dead         (lane_dead),
    .lane_nomark       (lane_nomark)
  );

  // SEARCH

  logic         ctx_valid;
  logic [3:0]   ctx_sat;
  logic [5:0]   ctx_prn;
  logic [11:0]  ctx_code_phase;
  logic [31:0]  ctx_doppler;
  logic [7:0]   ctx_tag;
  logic [31:0]  ctx_window_start;
  logic         dwell_done;

  search_scheduler #(
    .HYPOTHESES (HYPOTHESES)
  ) u_scheduler (
    .clk                 (core_clk_root),
    .rst_n               (core_rst_sync_n),
    .search_enable       (search_enable),
    .sched_mask          (sched_mask),
    .snap_length         (snap_length),
    .if_step             (if_step),
    .quant_threshold     (quant_threshold),
    .quant_mag_shift     (quant_mag_shift),
    .if_step_written     (if_step_written),
    .quant_written       (quant_written),
    .snap_length_written (snap_length_written),
    .code_base           (code_base),
    .doppler_base        (doppler_base),
    .jerk                (jerk),
    .code_rate           (code_rate),
    .timestamp           (timestamp),
    .lane_active         (lane_active),
    .aligned             (aligned),
    .release_cfg_valid   (release_cfg_valid),
    .release_cfg_data    (release_cfg_data),
    .release_cfg_ready   (release_cfg_ready),
    .st_cmd_free         (st_cmd_free),
    .st_frozen           (st_frozen),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .cmd_valid           (cmd_valid),
    .cmd_beat            (cmd_beat),
    .cmd_data            (cmd_data),
    .snap_hold           (snap_hold),
    .snap_end            (snap_end),
    .sched_read_valid    (sched_read_valid),
    .sched_read_addr     (sched_read_addr),
    .sched_read_grant    (sched_read_grant),
    .sched_read_done     (sched_read_done),
    .sched_read_data     (sched_read_data),
    .epoch_count         (epoch_count),
    .ctx_valid           (ctx_valid),
    .ctx_sat             (ctx_sat),
    .ctx_prn             (ctx_prn),
    .ctx_code_phase      (ctx_code_phase),
    .ctx_doppler         (ctx_doppler),
    .ctx_tag             (ctx_tag),
    .ctx_window_start    (ctx_window_start),
    .dwell_done          (dwell_done),
    .search_busy         (search_busy),
    .dwell_count         (dwell_count),
    .cycle_count         (cycle_count),
    .snap_end_word       (snap_end_word)
  );

  // PEAK SELECTION AND HANDOVER

  logic         rq_push;
  logic [63:0]  rq_data;
  logic         det_valid;
  logic [1:0]   det_lane;
  logic [3:0]   det_sat;
  logic [5:0]   det_prn;
  logic [11:0]  det_code_phase;
  logic [3:0]   det_bin;
  logic [15:0]  det_power;
  logic [31:0]  det_doppler;
  logic [7:0]   det_tag;
  logic [28:0]  det_window_start;

  peak_select u_peak_select (
    .clk              (core_clk_root),
    .rst_n            (core_rst_sync_n),
    .pk_valid         (pk_valid),
    .pk_power         (pk_power),
    .pk_phase         (pk_phase),
    .pk_bin           (pk_bin),
    .lane_active      (lane_active),
    .threshold        (threshold),
    .ctx_valid        (ctx_valid),
    .ctx_sat          (ctx_sat),
    .ctx_prn          (ctx_prn),
    .ctx_code_phase   (ctx_code_phase),
    .ctx_doppler      (ctx_doppler),
    .ctx_tag          (ctx_tag),
    .ctx_window_start (ctx_window_start[28:0]),
    .dwell_done       (dwell_done),
    .rq_push          (rq_push),
    .rq_data          (rq_data),
    .det_valid        (det_valid),
    .det_lane         (det_lane),
    .det_sat          (det_sat),
    .det_prn          (det_prn),
    .det_code_phase   (det_code_phase),
    .det_bin          (det_bin),
    .det_power        (det_power),
    .det_doppler      (det_doppler),
    .det_tag          (det_tag),
    .det_window_start (det_window_start)
  );

  handover u_handover (
    .clk                   (core_clk_root),
    .rst_n                 (core_rst_sync_n),
    .trk_epoch             (trk_epoch),
    .ho_credit             (ho_credit),
    .ho_valid              (ho_valid),
    .ho_data               (ho_data),
    .ho_ready              (ho_ready),
    .timestamp             (timestamp[31:3]),
    .timestamp_restart     (timestamp_restart),
    .det_valid             (det_valid),
    .det_lane              (det_lane),
    .det_sat               (det_sat),
    .det_prn               (det_prn),
    .det_code_phase        (det_code_phase),
    .det_bin               (det_bin),
    .det_power             (det_power),
    .det_doppler           (det_doppler),
    .det_tag               (det_tag),
    .det_window_start      (det_window_start),
    .credit_overflow_clear (error_clear[9]),
    .epoch_count           (epoch_count),
    .ho_count              (ho_count),
    .credits               (credits),
    .credit_overflow       (credit_overflow),
    .record_dropped        (record_dropped)
  );

  // RESULT QUEUE

  logic         result_enable;
  logic         result_write;
  logic [5:0]   result_addr;
  logic [63:0]  result_wdata;
  logic [63:0]  result_rdata;

  result_queue u_results (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .rq_push        (rq_push),
    .rq_data        (rq_data),
    .result_pop     (result_pop),
    .result_count   (result_count),
    .result_head    (result_head),
    .queue_nonempty (queue_nonempty),
    .queue_full     (queue_full),
    .queue_overflow (queue_overflow),
    .ram_enable     (result_enable),
    .ram_write      (result_write),
    .ram_addr       (result_addr),
    .ram_wdata      (result_wdata),
    .ram_rdata      (result_rdata)
  );

  sram_1p_64x64 u_result_ram (
    .clk    (core_clk_root),
    .enable (result_enable),
    .write  (result_write),
    .addr   (result_addr),
    .wdata  (result_wdata),
    .rdata  (result_rdata)
  );

endmodule
