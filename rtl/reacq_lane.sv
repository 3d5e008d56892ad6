// Lane partition: capture, alignment, snapshot and search of one antenna.
module reacq_lane #(
  parameter int HYPOTHESES = 12
) (
  // west edge, lane clock
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [1:0]   lane_i,
  input  logic [1:0]   lane_q,
  input  logic         lane_frame,

  // north edge, core clock
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         cfg_valid,
  input  logic [2:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_beat,
  input  logic [15:0]  cmd_data,

  input  logic         snap_hold,
  input  logic [9:0]   snap_end,

  input  logic [1:0]   dsk_mode,
  input  logic         dsk_pop,
  output logic         dsk_held,
  output logic [5:0]   dsk_level,
  output logic         dsk_alive,

  output logic         pk_valid,
  output logic [15:0]  pk_power,
  output logic [4:0]   pk_phase,
  output logic [3:0]   pk_bin,

  output logic         st_cmd_free,
  output logic         st_frozen,
  output logic         st_overflow,
  output logic         st_underflow
);

  localparam int SEARCH_ADDR  = (HYPOTHESES > 16) ? 9 : 8;

  // RESETS

  logic core_rst_sync_n;
  logic lane_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_sync_n)
  );

  // Scan chains are stitched after placement; the ports stand here so that
  // the abstract and the RTL agree.
  assign scan_out = '0;

  // INPUT PIN REGISTERS

  logic         cfg_valid_q;
  logic [2:0]   cfg_addr_q;
  logic [15:0]  cfg_data_q;
  logic         cmd_valid_q;
  logic [1:0]   cmd_beat_q;
  logic [15:0]  cmd_data_q;
  logic         snap_hold_q;
  logic [9:0]   snap_end_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      cfg_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      snap_hold_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cmd_valid_q <= cmd_valid;
      snap_hold_q <= snap_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    cmd_beat_q <= cmd_beat;
    cmd_data_q <= cmd_data;
    snap_end_q <= snap_end;
  end

  // MAGNITUDE SHIFT

  logic [3:0] mag_shift;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      mag_shift <= 4'd4;
    end else if (cfg_valid_q && cfg_addr_q == 3'd2) begin
      mag_shift <= cfg_data_q[11:8];
    end
  end

  // CAPTURE AND ELASTIC BUFFER

  logic [159:0] buffer_words;
  logic [5:0]   write_gray;
  logic         write_run;
  logic         write_overflow;
  logic [5:0]   read_gray;
  logic         read_run;

  lane_capture u_capture (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_sync_n),
    .core_rst_n   (core_rst_sync_n),
    .lane_i       (lane_i),
    .lane_q       (lane_q),
    .lane_frame   (lane_frame),
    .read_gray    (read_gray),
    .read_run     (read_run),
    .buffer_words (buffer_words),
    .write_gray   (write_gray),
    .write_run    (write_run),
    .overflow     (write_overflow)
  );

  logic         sample_valid;
  logic         sample_first;
  logic [1:0]   sample_i;
  logic [1:0]   sample_q;
  logic [15:0]  sample_time;
  logic         overflow_flag;
  logic         underflow_flag;

  elastic_read u_elastic (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .cfg_valid    (cfg_valid_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_data     (cfg_data_q),
    .dsk_mode     (dsk_mode),
    .dsk_pop      (dsk_pop),
    .dsk_held     (dsk_held),
    .dsk_level    (dsk_level),
    .dsk_alive    (dsk_alive),
    .st_overflow  (overflow_flag),
    .st_underflow (underflow_flag),
    .buffer_words (buffer_words),
    .write_gray   (write_gray),
    .write_run    (write_run),
    .overflow     (write_overflow),
    .read_gray    (read_gray),
    .read_run     (read_run),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_time  (sample_time)
  );

  // MIXER AND SNAPSHOT

  logic         word_valid;
  logic [9:0]   word_index;
  logic [31:0]  word_data;

  if_mixer u_mixer (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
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

  logic         dwell_start;
  logic [5:0]   dwell_prn;
  logic [11:0]  dwell_code_phase;
  logic [31:0]  dwell_doppler;
  logic [7:0]   dwell_tag;
  logic         snap_word_valid;
  logic [31:0]  snap_word;
  logic         snap_word_last;
  logic         frozen;

  logic         even_enable;
  logic         even_write;
  logic [8:0]   even_addr;
  logic [31:0]  even_wdata;
  logic [31:0]  even_rdata;
  logic         odd_enable;
  logic         odd_write;
  logic [8:0]   odd_addr;
  logic [31:0]  odd_wdata;
  logic [31:0]  odd_rdata;

  snapshot u_snap (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .cfg_valid       (cfg_valid_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_data        (cfg_data_q),
    .snap_hold       (snap_hold_q),
    .snap_end        (snap_end_q),
    .st_frozen       (frozen),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_data       (word_data),
    .dwell_start     (dwell_start),
    .snap_word_valid (snap_word_valid),
    .snap_word       (snap_word),
    .snap_word_last  (snap_word_last),
    .even_enable     (even_enable),
    .even_write      (even_write),
    .even_addr       (even_addr),
    .even_wdata      (even_wdata),
    .even_rdata      (even_rdata),
    .odd_enable      (odd_enable),
    .odd_write       (odd_write),
    .odd_addr        (odd_addr),
    .odd_wdata       (odd_wdata),
    .odd_rdata       (odd_rdata)
  );

  sram_1p_512x32 u_snapshot_even (
    .clk   (core_clk),
    .enable(even_enable),
    .write (even_write),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  sram_1p_512x32 u_snapshot_odd (
    .clk   (core_clk),
    .enable(odd_enable),
    .write (odd_write),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  // CODE AND CARRIER

  logic                      code_valid;
  logic                      code_first;
  logic [HYPOTHESES/2+2:0]   code_chips;
  logic [1:0]                code_sample_phase;
  logic [7:0]                code_tag;
  logic                      cmd_free;

  code_generator #(
    .HYPOTHESES (HYPOTHESES)
  ) u_code (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .cmd_valid         (cmd_valid_q),
    .cmd_beat          (cmd_beat_q),
    .cmd_data          (cmd_data_q),
    .st_cmd_free       (cmd_free),
    .st_busy           (),
    .dwell_start       (dwell_start),
    .dwell_prn         (dwell_prn),
    .dwell_code_phase  (dwell_code_phase),
    .dwell_doppler     (dwell_doppler),
    .dwell_tag         (dwell_tag),
    .code_valid        (code_valid),
    .code_first        (code_first),
    .code_chips        (code_chips),
    .code_sample_phase (code_sample_phase),
    .code_tag          (code_tag)
  );

  logic         wipe_valid;
  logic [47:0]  wipe_i;
  logic [47:0]  wipe_q;

  carrier_wipeoff u_wipeoff (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .dwell_start     (dwell_start),
    .dwell_doppler   (dwell_doppler),
    .snap_word_valid (snap_word_valid),
    .snap_word       (snap_word),
    .wipe_valid      (wipe_valid),
    .wipe_i          (wipe_i),
    .wipe_q          (wipe_q)
  );

  // CORRELATION AND PARTIAL SUMS

  logic         sum_valid;
  logic [13:0]  sum_i;
  logic [13:0]  sum_q;
  logic [4:0]   sum_hyp;
  logic [3:0]   sum_seg;
  logic         sum_block;
  logic [7:0]   sum_tag;

  correlator_array #(
    .HYPOTHESES (HYPOTHESES)
  ) u_correlators (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .wipe_valid        (wipe_valid),
    .wipe_i            (wipe_i),
    .wipe_q            (wipe_q),
    .code_valid        (code_valid),
    .code_first        (code_first),
    .code_chips        (code_chips),
    .code_sample_phase (code_sample_phase),
    .code_tag          (code_tag),
    .sum_valid         (sum_valid),
    .sum_i             (sum_i),
    .sum_q             (sum_q),
    .sum_hyp           (sum_hyp),
    .sum_seg           (sum_seg),
    .sum_block         (sum_block),
    .sum_tag           (sum_tag)
  );

  logic                    partial_write;
  logic [SEARCH_ADDR-1:0]  partial_write_addr;
  logic [31:0]             partial_wdata;
  logic                    partial_read;
  logic [SEARCH_ADDR-1:0]  partial_read_addr;
  logic [31:0]             partial_rdata;

  logic         pb_valid;
  logic [31:0]  pb_data;
  logic [4:0]   pb_hyp;
  logic [3:0]   pb_seg;
  logic         pb_block;
  logic [7:0]   pb_tag;

  partial_buffer #(
    .HYPOTHESES (HYPOTHESES)
  ) u_partial (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .sum_valid      (sum_valid),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .sum_hyp        (sum_hyp),
    .sum_seg        (sum_seg),
    .sum_block      (sum_block),
    .sum_tag        (sum_tag),
    .ram_write      (partial_write),
    .ram_write_addr (partial_write_addr),
    .ram_wdata      (partial_wdata),
    .ram_read       (partial_read),
    .ram_read_addr  (partial_read_addr),
    .ram_rdata      (partial_rdata),
    .pb_valid       (pb_valid),
    .pb_data        (pb_data),
    .pb_hyp         (pb_hyp),
    .pb_seg         (pb_seg),
    .pb_block       (pb_block),
    .pb_tag         (pb_tag)
  );

  // TRANSFORM, POWER AND PEAK

  logic                bin_valid;
  logic signed [24:0]  bin_re;
  logic signed [24:0]  bin_im;
  logic [4:0]          bin_hyp;
  logic [3:0]          bin_k;
  logic                bin_block;
  logic [7:0]          bin_tag;

  fft16 u_fft (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .pb_valid  (pb_valid),
    .pb_data   (pb_data),
    .pb_hyp    (pb_hyp),
    .pb_seg    (pb_seg),
    .pb_block  (pb_block),
    .pb_tag    (pb_tag),
    .bin_valid (bin_valid),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .bin_hyp   (bin_hyp),
    .bin_k     (bin_k),
    .bin_block (bin_block),
    .bin_tag   (bin_tag)
  );

  logic                    power_write;
  logic [SEARCH_ADDR-1:0]  power_write_addr;
  logic [15:0]             power_wdata;
  logic                    power_read;
  logic [SEARCH_ADDR-1:0]  power_read_addr;
  logic [15:0]             power_rdata;

  logic         cell_valid;
  logic [15:0]  cell_power;
  logic [4:0]   cell_hyp;
  logic [3:0]   cell_k;
  logic         cell_last;

  power_accumulator #(
    .HYPOTHESES (HYPOTHESES)
  ) u_power (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .mag_shift      (mag_shift),
    .bin_valid      (bin_valid),
    .bin_re         (bin_re),
    .bin_im         (bin_im),
    .bin_hyp        (bin_hyp),
    .bin_k          (bin_k),
    .bin_block      (bin_block),
    .ram_write      (power_write),
    .ram_write_addr (power_write_addr),
    .ram_wdata      (power_wdata),
    .ram_read       (power_read),
    .ram_read_addr  (power_read_addr),
    .ram_rdata      (power_rdata),
    .cell_valid     (cell_valid),
    .cell_power     (cell_power),
    .cell_hyp       (cell_hyp),
    .cell_k         (cell_k),
    .cell_last      (cell_last)
  );

  logic         peak_valid;
  logic [15:0]  peak_power;
  logic [4:0]   peak_phase;
  logic [3:0]   peak_bin;

  peak_detect u_peak (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .cell_valid (cell_valid),
    .cell_power (cell_power),
    .cell_hyp   (cell_hyp),
    .cell_k     (cell_k),
    .cell_last  (cell_last),
    .pk_valid   (peak_valid),
    .pk_power   (peak_power),
    .pk_phase   (peak_phase),
    .pk_bin     (peak_bin)
  );

  // SEARCH RAMS

  if (HYPOTHESES > 16) begin : g_large
    sram_2p_512x32 u_partial_ram (
      .clk        (core_clk),
      .write      (partial_write),
      .write_addr (partial_write_addr),
      .wdata      (partial_wdata),
      .read       (partial_read),
      .read_addr  (partial_read_addr),
      .rdata      (partial_rdata)
    );

    sram_2p_512x16 u_power_ram (
      .clk        (core_clk),
      .write      (power_write),
      .write_addr (power_write_addr),
      .wdata      (power_wdata),
      .read       (power_read),
      .read_addr  (power_read_addr),
      .rdata      (power_rdata)
    );
  end else begin : g_small
    sram_2p_256x32 u_partial_ram (
      .clk        (core_clk),
      .write      (partial_write),
      .write_addr (partial_write_addr),
      .wdata      (partial_wdata),
      .read       (partial_read),
      .read_addr  (partial_read_addr),
      .rdata      (partial_rdata)
    );

    sram_2p_256x16 u_power_ram (
      .clk        (core_clk),
      .write      (power_write),
      .write_addr (power_write_addr),
      .wdata      (power_wdata),
      .read       (power_read),
      .read_addr  (power_read_addr),
      .rdata      (power_rdata)
    );
  end

  // OUTPUT PIN REGISTERS

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      pk_valid     <= 1'b0;
      st_cmd_free  <= 1'b0;
      st_frozen    <= 1'b0;
      st_overflow  <= 1'b0;
      st_underflow <= 1'b0;
    end else begin
      pk_valid     <= peak_valid;
      st_cmd_free  <= cmd_free;
      st_frozen    <= frozen;
      st_overflow  <= overflow_flag;
      st_underflow <= underflow_flag;
    end
  end

  always_ff @(posedge core_clk) begin
    pk_power <= peak_power;
    pk_phase <= peak_phase;
    pk_bin   <= peak_bin;
  end

endmodule
