// The scheduler's configuration bus into one lane's mixer, each side behind its own reset synchronizer.
module config_harness (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic         search_enable,
  input  logic [15:0]  sched_mask,
  input  logic [10:0]  snap_length,
  input  logic [31:0]  if_step,
  input  logic [7:0]   quant_threshold,
  input  logic [3:0]   quant_mag_shift,
  input  logic         if_step_written,
  input  logic         quant_written,
  input  logic         snap_length_written,
  input  logic [11:0]  code_base,
  input  logic [7:0]   doppler_base,
  input  logic [15:0]  jerk,
  input  logic [15:0]  code_rate,
  input  logic [31:0]  timestamp,
  input  logic [3:0]   lane_active,
  input  logic         aligned,
  input  logic         release_cfg_valid,
  input  logic [15:0]  release_cfg_data,
  output logic         release_cfg_ready,
  input  logic [3:0]   st_cmd_free,
  input  logic [3:0]   st_frozen,
  output logic         cfg_valid,
  output logic [2:0]   cfg_addr,
  output logic [15:0]  cfg_data,
  output logic         cmd_valid,
  output logic [1:0]   cmd_beat,
  output logic [15:0]  cmd_data,
  output logic         snap_hold,
  output logic [9:0]   snap_end,
  output logic         sched_read_valid,
  output logic [7:0]   sched_read_addr,
  input  logic         sched_read_grant,
  input  logic         sched_read_done,
  input  logic [63:0]  sched_read_data,
  input  logic [31:0]  epoch_count,
  output logic         ctx_valid,
  output logic [3:0]   ctx_sat,
  output logic [5:0]   ctx_prn,
  output logic [11:0]  ctx_code_phase,
  output logic [31:0]  ctx_doppler,
  output logic [7:0]   ctx_tag,
  output logic [31:0]  ctx_window_start,
  input  logic         dwell_done,
  output logic         search_busy,
  output logic [31:0]  dwell_count,
  output logic [31:0]  cycle_count,
  output logic [31:0]  snap_end_word,

  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic [1:0]   sample_i,
  input  logic [1:0]   sample_q,
  input  logic [15:0]  sample_time,
  output logic         word_valid,
  output logic [9:0]   word_index,
  output logic [31:0]  word_data
);

  // TOP SIDE
  // In functional mode the core clock multiplexer passes core_clk.
  logic top_rst_n;

  reset_sync u_top_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (top_rst_n)
  );

  search_scheduler #(
    .HYPOTHESES (12)
  ) u_scheduler (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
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

  // LANE SIDE
  // The pin registers of the configuration bus, as in reacq_lane.
  logic        lane_rst_n;
  logic        cfg_valid_q;
  logic [2:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;

  reset_sync u_lane_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  always_ff @(posedge core_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  if_mixer u_mixer (
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n),
    .cfg_valid    (cfg_valid_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_data     (cfg_data_q),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_time  (sample_time),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_data    (word_data)
  );

endmodule
