// Strongest lane peak of each dwell, matched to its dwell context.
module peak_select (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       pk_valid,
  input  logic [3:0][15:0] pk_power,
  input  logic [3:0][4:0]  pk_phase,
  input  logic [3:0][3:0]  pk_bin,
  input  logic [3:0]       lane_active,
  input  logic [15:0]      threshold,

  input  logic             ctx_valid,
  input  logic [3:0]       ctx_sat,
  input  logic [5:0]       ctx_prn,
  input  logic [11:0]      ctx_code_phase,
  input  logic [31:0]      ctx_doppler,
  input  logic [7:0]       ctx_tag,
  input  logic [31:3]      ctx_window_start,

  output logic             dwell_done,
  output logic             rq_push,
  output logic [63:0]      rq_data,

  output logic             det_valid,
  output logic [1:0]       det_lane,
  output logic [3:0]       det_sat,
  output logic [5:0]       det_prn,
  output logic [11:0]      det_code_phase,
  output logic [3:0]       det_bin,
  output logic [15:0]      det_power,
  output logic [31:0]      det_doppler,
  output logic [7:0]       det_tag,
  output logic [28:0]      det_window_start
);

  typedef struct packed {
    logic [3:0]  sat;
    logic [5:0]  prn;
    logic [11:0] code_phase;
    logic [31:0] doppler;
    logic [7:0]  tag;
    logic [28:0] window_start;
  } context_t;

  // INPUT REGISTER (CYCLE 4)

  logic [3:0]       report_valid;
  logic [3:0][15:0] report_power;
  logic [3:0][4:0]  report_phase;
  logic [3:0][3:0]  report_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= pk_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_power <= pk_power;
    report_phase <= pk_phase;
    report_bin <= pk_bin;
  end

  // PAIR COMPARE (CYCLE 5)

  logic [3:0]       counted;
  logic [1:0]       pair_found;
  logic [1:0]       pair_upper;
  logic [1:0]       pair_valid;
  logic [1:0]       pair_high;
  logic [1:0][15:0] pair_power;
  logic [1:0][4:0]  pair_phase;
  logic [1:0][3:0]  pair_bin;
  logic             report_seen;

  assign counted = report_valid & lane_active;

  // The upper lane of a pair wins only when strictly stronger, so ties go to the lower lane.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_found[pair] = counted[2 * pair] | counted[2 * pair + 1];
      pair_upper[pair] = counted[2 * pair + 1] & (~counted[2 * pair] | (report_power[2 * pair + 1] > report_power[2 * pair]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_seen <= 1'b0;
      pair_valid <= '0;
      pair_high <= '0;
    end else begin
      report_seen <= |report_valid;
      pair_valid <= pair_found;
      pair_high <= pair_upper;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (!pair_found[pair]) begin
        pair_power[pair] <= '0;
        pair_phase[pair] <= '0;
        pair_bin[pair] <= '0;
      end else if (pair_upper[pair]) begin
        pair_power[pair] <= report_power[2 * pair + 1];
        pair_phase[pair] <= report_phase[2 * pair + 1];
        pair_bin[pair] <= report_bin[2 * pair + 1];
      end else begin
        pair_power[pair] <= report_power[2 * pair];
        pair_phase[pair] <= report_phase[2 * pair];
        pair_bin[pair] <= report_bin[2 * pair];
      end
    end
  end

  // CONTEXT QUEUE

  context_t   context_entry [3];
  context_t   context_head;
  logic [1:0] context_write;
  logic [1:0] context_read;
  logic [1:0] context_count;

  assign context_head = context_entry[context_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_write <= '0;
      context_read <= '0;
      context_count <= '0;
    end else begin
      if (ctx_valid) begin
        context_write <= (context_write == 2'd2) ? 2'd0 : context_write + 2'd1;
      end
      if (report_seen) begin
        context_read <= (context_read == 2'd2) ? 2'd0 : context_read + 2'd1;
      end
      if (ctx_valid && !report_seen) begin
        context_count <= context_count + 2'd1;
      end else if (!ctx_valid && report_seen) begin
        context_count <= context_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_valid) begin
      context_entry[context_write] <= '{
        sat:          ctx_sat,
        prn:          ctx_prn,
        code_phase:   ctx_code_phase,
        doppler:      ctx_doppler,
        tag:          ctx_tag,
        window_start: ctx_window_start
      };
    end
  end

  // FINAL COMPARE AND DETECTION (CYCLE 6)

  logic             second_pair;
  logic [1:0]       pair_detected;
  logic [1:0][12:0] phase_sum;
  logic [1:0][13:0] phase_wrapped;
  logic [1:0][11:0] pair_code_phase;
  logic             detected;
  logic [10:0]      dwell_count;

  assign second_pair = pair_valid[1] & (~pair_valid[0] | (pair_power[1] > pair_power[0]));

  // Both pairs form their code phase and threshold test, so the final pick is only a select.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      phase_sum[pair] = {1'b0, context_head.code_phase} + {7'd0, pair_phase[pair], 1'b0};
      phase_wrapped[pair] = {1'b0, phase_sum[pair]} - 14'd4092;
      pair_code_phase[pair] = phase_wrapped[pair][13] ? phase_sum[pair][11:0] : phase_wrapped[pair][11:0];
      pair_detected[pair] = pair_valid[pair] & (pair_power[pair] >= threshold);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_push <= 1'b0;
      det_valid <= 1'b0;
      detected <= 1'b0;
      dwell_count <= '0;
    end else begin
      rq_push <= report_seen;
      det_valid <= report_seen & pair_detected[second_pair];
      if (report_seen) begin
        detected <= pair_detected[second_pair];
        dwell_count <= dwell_count + 11'd1;
      end

      // checks
      lanes_in_lock_step: assert ((report_valid == 4'b0000) || (report_valid == 4'b1111));
      reports_spaced: assert (!(report_seen && ($past(report_seen, 1) || $past(report_seen, 2) || $past(report_seen, 3))));
      context_not_lost: assert (!(ctx_valid && !report_seen && (context_count == 2'd3)));
      context_present: assert (!(report_seen && (context_count == 2'd0)));
    end
  end

  always_ff @(posedge clk) begin
    if (report_seen) begin
      det_lane <= {second_pair, pair_high[second_pair]};
      det_power <= pair_power[second_pair];
      det_bin <= pair_bin[second_pair];
      det_code_phase <= pair_code_phase[second_pair];
      det_sat <= context_head.sat;
      det_prn <= context_head.prn;
      det_doppler <= context_head.doppler;
      det_tag <= context_head.tag;
      det_window_start <= context_head.window_start;
    end
  end

  // RESULT RECORD

  assign dwell_done = rq_push;

  assign rq_data = {
    detected,
    det_lane,
    det_sat,
    det_prn,
    det_code_phase,
    det_bin,
    det_power,
    det_tag,
    dwell_count
  };

endmodule
