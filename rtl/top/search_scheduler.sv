// Satellite order, snapshot freeze, dwell commands and lane configuration.
module search_scheduler #(
  parameter int HYPOTHESES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        search_enable,
  input  logic [15:0] sched_mask,
  input  logic [10:0] snap_length,
  input  logic [31:0] if_step,
  input  logic [7:0]  quant_threshold,
  input  logic [3:0]  quant_mag_shift,
  input  logic        if_step_written,
  input  logic        quant_written,
  input  logic        snap_length_written,
  input  logic [11:0] code_base,
  input  logic [7:0]  doppler_base,
  input  logic [15:0] jerk,
  input  logic [15:0] code_rate,

  input  logic [31:0] timestamp,
  input  logic [3:0]  lane_active,
  input  logic        aligned,
  input  logic        release_cfg_valid,
  input  logic [15:0] release_cfg_data,
  output logic        release_cfg_ready,

  input  logic [3:0]  st_cmd_free,
  input  logic [3:0]  st_frozen,
  output logic        cfg_valid,
  output logic [2:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        cmd_valid,
  output logic [1:0]  cmd_beat,
  output logic [15:0] cmd_data,
  output logic        snap_hold,
  output logic [9:0]  snap_end,

  output logic        sched_read_valid,
  output logic [7:0]  sched_read_addr,
  input  logic        sched_read_grant,
  input  logic        sched_read_done,
  input  logic [63:0] sched_read_data,

  input  logic [31:0] epoch_count,

  output logic        ctx_valid,
  output logic [3:0]  ctx_sat,
  output logic [5:0]  ctx_prn,
  output logic [11:0] ctx_code_phase,
  output logic [31:0] ctx_doppler,
  output logic [7:0]  ctx_tag,
  output logic [31:0] ctx_window_start,
  input  logic        dwell_done,

  output logic        search_busy,
  output logic [31:0] dwell_count,
  output logic [31:0] cycle_count,
  output logic [31:0] snap_end_word
);

  localparam logic [11:0] CODE_STEP = 12'(2 * HYPOTHESES);
  localparam logic [11:0] CODE_SPAN = 12'(HYPOTHESES);
  localparam logic [3:0]  COMMAND_GUARD = 4'd8;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    FILL,
    READ,
    PLAN,
    FREEZE,
    FROZEN,
    RESIDUE,
    CENTRE,
    START,
    ISSUE,
    BEATS,
    DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  satellite;
  logic [1:0]  read_word;
  logic        read_wait;
  logic        plan_start;
  logic        plan_done;
  logic [10:0] code_half_width;
  logic [7:0]  doppler_half_width;

  logic [11:0] predicted_phase;
  logic [31:0] predicted_doppler;
  logic [31:0] dropout_epoch;
  logic [5:0]  prn;

  logic [3:0]  cmd_free;
  logic [3:0]  frozen;
  logic        all_free;
  logic        all_frozen;
  logic        lanes_ready;

  logic        word_bit;
  logic [10:0] fill_count;
  logic        fill_done;

  logic [25:0] window_word;
  logic [11:0] residue_sum;
  logic [11:0] residue_fold;
  logic [9:0]  window_residue; // (t_w mod 4092) / 4
  logic [12:0] centre_diff;
  logic [11:0] centre_phase;
  logic [12:0] start_diff;
  logic [11:0] start_wrapped;
  logic [11:0] start_phase;
  logic [11:0] code_phase;
  logic [11:0] code_count;     // HYPOTHESES * i
  logic [8:0]  doppler_count;  // 8 * j
  logic [31:0] doppler;
  logic [12:0] phase_sum;
  logic        last_code;
  logic        last_doppler;
  logic [1:0]  beat;
  logic [7:0]  tag;
  logic [3:0]  guard;
  logic [3:0]  outstanding;
  logic        command_sent;
  logic [3:0]  config_dirty;
  logic [3:0]  config_send;
  logic        release_accept;
  logic [25:0] ctx_window_word;

  // PLANNER
  window_planner u_window_planner (
    .clk                (clk),
    .rst_n              (rst_n),
    .plan_start         (plan_start),
    .epoch_count        (epoch_count),
    .dropout_epoch      (dropout_epoch),
    .code_base          (code_base),
    .doppler_base       (doppler_base),
    .jerk               (jerk),
    .code_rate          (code_rate),
    .plan_done          (plan_done),
    .code_half_width    (code_half_width),
    .doppler_half_width (doppler_half_width)
  );

  // LANE STATUS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_free <= '0;
      frozen <= '0;
    end else begin
      cmd_free <= st_cmd_free;
      frozen <= st_frozen;
    end
  end

  assign all_free = &(cmd_free | ~lane_active);
  assign all_frozen = &(frozen | ~lane_active);
  assign lanes_ready = aligned & (lane_active != 4'd0);

  // SNAPSHOT REFILL
  // Words before the last release, or before alignment, are stale, so a window
  // is frozen only after the timestamp has crossed SNAP_LENGTH word boundaries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bit <= 1'b0;
      fill_count <= '0;
    end else begin
      word_bit <= timestamp[6];
      if (!aligned || snap_hold) begin
        fill_count <= '0;
      end else if ((timestamp[6] != word_bit) && (fill_count != 11'h7FF)) begin
        fill_count <= fill_count + 11'd1;
      end
    end
  end

  assign fill_done = fill_count >= snap_length;

  // WINDOW ARITHMETIC
  // t_w = 8x with x = E - L + 1, and 8x mod 4092 = 4 * (2x mod 1023), where
  // 2x mod 1023 is the sum of the 10-bit digits of 2x folded once more.
  assign residue_fold = {10'd0, residue_sum[11:10]} + {2'd0, residue_sum[9:0]};
  assign centre_diff = {1'b0, predicted_phase} - {1'b0, window_residue, 2'b00};
  assign start_diff = {1'b0, centre_phase} - {2'd0, code_half_width};
  assign start_wrapped = start_diff[12] ? start_diff[11:0] + 12'd4092 : start_diff[11:0];
  assign phase_sum = {1'b0, code_phase} + {1'b0, CODE_STEP};
  assign last_code = (code_count + CODE_SPAN) > {1'b0, code_half_width};
  assign last_doppler = (doppler_count + 9'd8) > {1'b0, doppler_half_width};

  always_ff @(posedge clk) begin
    window_word <= snap_end_word[25:0] - {15'd0, snap_length} + 26'd1;
    residue_sum <= {2'd0, window_word[8:0], 1'b0} + {2'd0, window_word[18:9]} + {5'd0, window_word[25:19]};
    if (state == RESIDUE) begin
      window_residue <= (residue_fold >= 12'd1023) ? residue_fold[9:0] - 10'd1023 : residue_fold[9:0];
    end
    if (state == CENTRE) begin
      if (centre_diff[12]) begin
        centre_phase <= centre_diff[11:0] + 12'd4092;
      end else if (centre_diff[11:0] >= 12'd4092) begin
        centre_phase <= centre_diff[11:0] - 12'd4092;
      end else begin
        centre_phase <= centre_diff[11:0];
      end
    end
  end

  // SATELLITE WORDS
  always_ff @(posedge clk) begin
    if (sched_read_done) begin
      case (read_word)
        2'd0: begin
          predicted_phase <= sched_read_data[11:0];
          predicted_doppler <= sched_read_data[43:12];
        end
        2'd1: begin
          dropout_epoch <= sched_read_data[31:0];
        end
        default: begin
          prn <= sched_read_data[5:0];
        end
      endcase
    end
  end

  assign sched_read_addr = {satellite, 2'b00, read_word};

  // SEQUENCE
  assign command_sent = (state == BEATS) && (beat == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      satellite <= '0;
      read_word <= '0;
      read_wait <= 1'b0;
      sched_read_valid <= 1'b0;
      plan_start <= 1'b0;
      snap_hold <= 1'b0;
      snap_end <= '0;
      snap_end_word <= '0;
      beat <= '0;
      guard <= '0;
      code_phase <= '0;
      start_phase <= '0;
      code_count <= '0;
      doppler_count <= '0;
      doppler <= '0;
    end else begin
      plan_start <= 1'b0;
      if (guard != 4'd0) begin
        guard <= guard - 4'd1;
      end
      case (state)
        IDLE: begin
          if (search_enable && lanes_ready && (sched_mask != 16'd0)) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (!search_enable || !lanes_ready || (sched_mask == 16'd0)) begin
            state <= IDLE;
          end else if (sched_mask[satellite]) begin
            state <= FILL;
          end else begin
            satellite <= satellite + 4'd1;
          end
        end
        FILL: begin
          if (!search_enable || !lanes_ready) begin
            state <= IDLE;
          end else if (fill_done) begin
            read_word <= 2'd0;
            read_wait <= 1'b0;
            sched_read_valid <= 1'b1;
            state <= READ;
          end
        end
        READ: begin
          if (sched_read_grant) begin
            sched_read_valid <= 1'b0;
            read_wait <= 1'b1;
          end
          if (read_wait && sched_read_done) begin
            read_wait <= 1'b0;
            if (read_word == 2'd2) begin
              plan_start <= 1'b1;
              state <= PLAN;
            end else begin
              read_word <= read_word + 2'd1;
              sched_read_valid <= 1'b1;
            end
          end
        end
        PLAN: begin
          if (plan_done) begin
            state <= FREEZE;
          end
        end
        FREEZE: begin
          snap_end_word <= {6'd0, timestamp[31:6] + 26'd2};
          snap_end <= timestamp[15:6] + 10'd2;
          snap_hold <= 1'b1;
          guard <= COMMAND_GUARD;
          state <= FROZEN;
        end
        FROZEN: begin
          if (!search_enable || !lanes_ready) begin
            snap_hold <= 1'b0;
            satellite <= satellite + 4'd1;
            state <= IDLE;
          end else if (all_frozen && (guard == 4'd0)) begin
            state <= RESIDUE;
          end
        end
        RESIDUE: begin
          state <= CENTRE;
        end
        CENTRE: begin
          state <= START;
        end
        START: begin
          start_phase <= start_wrapped;
          code_phase <= start_wrapped;
          code_count <= '0;
          doppler_count <= '0;
          doppler <= {predicted_doppler[31:20] + 12'd8 - {4'd0, doppler_half_width}, predicted_doppler[19:0]};
          state <= ISSUE;
        end
        ISSUE: begin
          if (!search_enable) begin
            state <= DRAIN;
          end else if (all_free && (guard == 4'd0)) begin
            beat <= 2'd0;
            state <= BEATS;
          end
        end
        BEATS: begin
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            guard <= COMMAND_GUARD;
            if (!last_code) begin
              code_count <= code_count + CODE_SPAN;
              code_phase <= (phase_sum >= 13'd4092) ? phase_sum[11:0] - 12'd4092 : phase_sum[11:0];
              state <= ISSUE;
            end else if (!last_doppler) begin
              code_count <= '0;
              code_phase <= start_phase;
              doppler_count <= doppler_count + 9'd8;
              doppler <= {doppler[31:20] + 12'd16, doppler[19:0]};
              state <= ISSUE;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (outstanding == 4'd0) begin
            snap_hold <= 1'b0;
            satellite <= satellite + 4'd1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign search_busy = state != IDLE;

  // COMMAND BEATS AND CONTEXT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_beat <= '0;
      cmd_data <= '0;
      ctx_valid <= 1'b0;
      tag <= '0;
    end else begin
      cmd_valid <= state == BEATS;
      cmd_beat <= beat;
      ctx_valid <= command_sent;
      if (command_sent) begin
        tag <= tag + 8'd1;
      end
      case (beat)
        2'd0: cmd_data <= {2'b00, tag, prn};
        2'd1: cmd_data <= {4'd0, code_phase};
        2'd2: cmd_data <= doppler[15:0];
        default: cmd_data <= doppler[31:16];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_sent) begin
      ctx_sat <= satellite;
      ctx_prn <= prn;
      ctx_code_phase <= code_phase;
      ctx_doppler <= doppler;
      ctx_tag <= tag;
      ctx_window_word <= window_word;
    end
  end

  assign ctx_window_start = {3'd0, ctx_window_word, 3'd0};

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      dwell_count <= '0;
      cycle_count <= '0;
    end else begin
      if (command_sent && !dwell_done) begin
        outstanding <= outstanding + 4'd1;
      end else if (dwell_done && !command_sent && (outstanding != 4'd0)) begin
        outstanding <= outstanding - 4'd1;
      end
      if (dwell_done) begin
        dwell_count <= dwell_count + 32'd1;
      end
      if (search_enable) begin
        cycle_count <= cycle_count + 32'd1;
      end
    end
  end

  // LANE CONFIGURATION
  // Release-time writes go out in the next cycle, ahead of any configuration write.
  assign release_accept = release_cfg_valid & release_cfg_ready;

  always_comb begin
    config_send = 4'd0;
    if (!release_accept) begin
      if (config_dirty[0]) begin
        config_send = 4'b0001;
      end else if (config_dirty[1]) begin
        config_send = 4'b0010;
      end else if (config_dirty[2]) begin
        config_send = 4'b0100;
      end else if (config_dirty[3]) begin
        config_send = 4'b1000;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_cfg_ready <= 1'b0;
      config_dirty <= 4'b1111;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      release_cfg_ready <= 1'b1;
      config_dirty <= (config_dirty & ~config_send) | {snap_length_written, quant_written, if_step_written, if_step_written};
      cfg_valid <= release_accept | (config_send != 4'd0);
      if (release_accept) begin
        cfg_addr <= 3'd4;
        cfg_data <= release_cfg_data;
      end else if (config_send[0]) begin
        cfg_addr <= 3'd0;
        cfg_data <= if_step[15:0];
      end else if (config_send[1]) begin
        cfg_addr <= 3'd1;
        cfg_data <= if_step[31:16];
      end else if (config_send[2]) begin
        cfg_addr <= 3'd2;
        cfg_data <= {4'd0, quant_mag_shift, quant_threshold};
      end else begin
        cfg_addr <= 3'd3;
        cfg_data <= {5'd0, snap_length};
      end
    end
  end

endmodule
