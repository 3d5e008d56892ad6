`timescale 1ns/1ps

module reacq_model_check;
  import reacq_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      $display("MODEL FAIL %s: %0d, expected %0d", what, seen, expected);
      failures++;
    end
  endtask

  // C/A CODE

  // first ten chips of PRN 1 to 32 in octal, from the GPS interface specification's code phase table
  function automatic int first_chips_octal(int prn);
    int table_values [32] = '{
      'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454,
      'o1626, 'o1504, 'o1642, 'o1750, 'o1764, 'o1772, 'o1775, 'o1776,
      'o1156, 'o1467, 'o1633, 'o1715, 'o1746, 'o1763, 'o1063, 'o1706,
      'o1743, 'o1761, 'o1770, 'o1774, 'o1127, 'o1453, 'o1625, 'o1712};
    return table_values[prn - 1];
  endfunction

  task automatic check_code();
    bit [1022:0] code;
    bit [1022:0] other;
    for (int prn = 1; prn <= 32; prn++) begin
      int first;
      code = ca_code(prn);
      first = 0;
      for (int m = 0; m < 10; m++)
        first = (first << 1) | code[m];
      expect_equal($sformatf("PRN %0d first chips", prn), first, first_chips_octal(prn));
    end

    // Gold codes: three-valued auto- and cross-correlation
    code = ca_code(7);
    other = ca_code(19);
    for (int shift = 0; shift < 1023; shift++) begin
      int auto_sum;
      int cross_sum;
      auto_sum = 0;
      cross_sum = 0;
      for (int m = 0; m < 1023; m++) begin
        auto_sum += (code[m] == code[(m + shift) % 1023]) ? 1 : -1;
        cross_sum += (code[m] == other[(m + shift) % 1023]) ? 1 : -1;
      end
      if (shift == 0)
        expect_equal("autocorrelation at zero", auto_sum, 1023);
      else if (!(auto_sum inside {-1, -65, 63}))
        expect_equal($sformatf("autocorrelation at %0d", shift), auto_sum, -1);
      if (!(cross_sum inside {-1, -65, 63}))
        expect_equal($sformatf("cross-correlation at %0d", shift), cross_sum, -1);
    end
  endtask

  // MIXER AND PACKING

  function automatic bit [1:0] encode(int value);
    case (value)
      3: return 2'b01;
      1: return 2'b00;
      -1: return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  task automatic check_mixer();
    lane_model lane;
    int hand_i [8] = '{3, 1, -3, -1, 3, -1, 1, 3};
    int hand_q [8] = '{1, -1, 3, -3, 3, 1, -3, -1};
    bit [31:0] word;

    // IF steps one table entry a sample: sums 22 and 10 by hand
    lane = new();
    lane.if_step = 32'h2000_0000;
    lane.threshold = 20;
    for (int t = 0; t < 64; t++) begin
      int sign;
      sign = ((t / 8) % 2 == 1) ? -1 : 1;
      lane.record(t == 0, encode(sign * hand_i[t % 8]), encode(sign * hand_q[t % 8]));
    end
    lane.release_mark(0, 0);
    expect_equal("decimated 0", lane.decimated(0), 4'b0100);
    expect_equal("decimated 1", lane.decimated(1), 4'b1110);
    word = lane.snapshot_word(0);
    expect_equal("packed word", word, 32'hE4E4_E4E4);

    // threshold 10 sets the Q magnitude
    lane.threshold = 10;
    expect_equal("decimated 0 at 10", lane.decimated(0), 4'b0101);

    // released at timestamp 3, so samples 3 to 7 only, with the table restarted there:
    // I' = -3 + 12 + 3 - 8 - 9 = -5 and Q' = -9 + 0 + 3 + 4 + 3 = 1
    lane.threshold = 20;
    lane.release_mark(3, 3);
    expect_equal("decimated 0 after late release", lane.decimated(0), 4'b1000);
    lane.threshold = 1;
    expect_equal("decimated 0 after late release, threshold 1", lane.decimated(0), 4'b1101);
    expect_equal("slot before release", lane.decimated(-1), 4'b0000);

    // no IF: eight samples of (3, -1) sum to (72, -24)
    lane = new();
    lane.threshold = 24;
    for (int t = 0; t < 8; t++)
      lane.record(0, encode(3), encode(-1));
    expect_equal("constant sample", lane.decimated(0), 4'b0111);
  endtask

  // TRANSFORM

  task automatic check_transform();
    block_t x;
    block_t spectrum;

    for (int s = 0; s < 16; s++)
      x[s] = '{0, 0};
    x[0] = '{1, 0};
    spectrum = fft16(x);
    for (int k = 0; k < 16; k++) begin
      expect_equal($sformatf("impulse bin %0d re", k), spectrum[k].re, 128);
      expect_equal($sformatf("impulse bin %0d im", k), spectrum[k].im, 0);
    end

    x[0] = '{0, 0};
    x[1] = '{1, 0};
    spectrum = fft16(x);
    expect_equal("delay 1 bin 1 re", spectrum[1].re, 118);
    expect_equal("delay 1 bin 1 im", spectrum[1].im, -49);
    expect_equal("delay 1 bin 4 re", spectrum[4].re, 0);
    expect_equal("delay 1 bin 4 im", spectrum[4].im, -128);
    expect_equal("delay 1 bin 5 re", spectrum[5].re, -49);
    expect_equal("delay 1 bin 5 im", spectrum[5].im, -118);

    x[1] = '{0, 0};
    x[5] = '{0, 2};
    spectrum = fft16(x);
    // 2j * (-49 - 118j) = 236 - 98j
    expect_equal("delay 5 bin 1 re", spectrum[1].re, 236);
    expect_equal("delay 5 bin 1 im", spectrum[1].im, -98);

    expect_equal("magnitude", magnitude('{-300, 100}, 2), 100);
    expect_equal("magnitude saturates", magnitude('{-10000000, 5}, 4), 65535);
  endtask

  // PLAN, COMMANDS, SELECTION AND RECORDS

  task automatic check_control();
    window_plan_t plan;
    satellite_t satellite;
    dwell_command_t command;
    lane_peak_t peaks [4];
    selection_t selection;
    bit [63:0] result;
    handover_t handover;

    // d = 60: Wd = 10 + (1000 * 3600 >> 16) = 64, Wc = 100 + (512 * 60 >> 8) = 220
    plan = plan_window(100, 40, 100, 10, 1000, 512);
    expect_equal("plan dropout", plan.dropout, 60);
    expect_equal("plan doppler half-width", plan.doppler_half, 64);
    expect_equal("plan code half-width", plan.code_half, 220);
    expect_equal("plan code steps", plan.code_steps, 19);
    expect_equal("plan doppler steps", plan.doppler_steps, 9);
    plan = plan_window(5, 10, 100, 10, 1000, 512);
    expect_equal("dropout epoch ahead", plan.dropout, 0);
    expect_equal("dropout epoch ahead, code", plan.code_half, 100);
    plan = plan_window(32'h10, 32'hFFFF_FFF0, 0, 0, 0, 0);
    expect_equal("dropout across the wrap", plan.dropout, 32);
    plan = plan_window(10000, 0, 4095, 255, 65535, 65535);
    expect_equal("largest dropout", plan.dropout, 4095);
    expect_equal("largest plan", plan.code_steps * plan.doppler_steps, 171 * 32);

    // P0 = 100, E = 200, L = 64: t_w = 1096, P_c = 3096
    satellite = satellite_from_words({20'h0, 32'h0010_0000, 12'd100}, 64'd40, 64'd5);
    plan = plan_window(100, 40, 100, 10, 1000, 512);
    expect_equal("window start", window_start(200, 64), 1096);
    command = visit_command(satellite, plan, 200, 64, 0, 0, 0);
    expect_equal("first code phase", command.code_phase, 2876);
    expect_equal("first doppler", command.doppler, 32'hFC90_0000);
    command = visit_command(satellite, plan, 200, 64, 1, 2, 258);
    expect_equal("second code step", command.code_phase, 2900);
    expect_equal("third doppler step", command.doppler, 32'hFC90_0000 + 32'h0200_0000);
    expect_equal("tag wraps", command.tag, 2);
    satellite = satellite_from_words(64'd4093, 64'd0, 64'd7);
    expect_equal("code phase past the period", satellite.code_phase, 1);

    peaks[0] = '{16'd5, 5'd1, 4'd1};
    peaks[1] = '{16'd9, 5'd2, 4'd2};
    peaks[2] = '{16'd9, 5'd3, 4'd3};
    peaks[3] = '{16'd3, 5'd4, 4'd4};
    selection = select_lane(peaks, 4'b1111, 10);
    expect_equal("equal powers, lower lane", selection.lane, 1);
    expect_equal("below threshold", selection.detected, 0);
    selection = select_lane(peaks, 4'b1101, 9);
    expect_equal("inactive lane left out", selection.lane, 2);
    expect_equal("at threshold", selection.detected, 1);
    selection = select_lane(peaks, 4'b0000, 0);
    expect_equal("no lane active", {selection.detected, 2'(selection.lane), selection.peak}, 0);

    selection.detected = 1;
    selection.lane = 2;
    selection.peak = '{16'h1234, 5'd3, 4'd7};
    command = '{5, 4090, 32'h0010_0000, 8'hAB};
    result = result_record(selection, 3, command, 5);
    expect_equal("result record", result, 64'hC628_0238_91A5_5805);

    // t_w = 1096, t_L = 1000, K = 3, five epochs at the port: delta = 3996
    handover = handover_record(result, 32'h0010_0000, 1096, 1000, 3, 5);
    expect_equal("handover kept", handover.dropped, 0);
    expect_equal("handover high", handover.record[127:64], 64'h3160_0060_64CA_0000);
    expect_equal("handover low", handover.record[63:0], 64'h0000_8000_0012_34AB);
    handover = handover_record(result, 32'h0010_0000, 1096, 70000, 3, 5);
    expect_equal("handover past the limit", handover.dropped, 1);
  endtask

  // INJECTED SIGNAL AGAINST FLOATING POINT

  task automatic check_signal(int prn, int code_phase, int hypothesis, int bin, int seed);
    localparam real PI = 3.14159265358979;
    lane_model lane;
    gps_signal source;
    dwell_command_t command;
    lane_peak_t peak;
    longint mark;
    longint last_word;
    longint window_start;
    real bin_hz;
    real doppler_hz;
    real float_power [HYPOTHESES * 16];
    int float_best;
    real mean_model;
    real mean_float;
    real covariance;
    real var_model;
    real var_float;
    real correlation;

    // window of 1,024 words starting at timestamp 64 * window_start
    mark = 37;
    last_word = 1100;
    window_start = last_word - 1023;
    bin_hz = 4.092e6 / 4096.0;
    doppler_hz = 1500.0;
    command.prn = prn;
    command.code_phase = code_phase;
    command.doppler = int'(doppler_hz / 4.092e6 * 4294967296.0);
    command.tag = 0;

    // chip 0 falls on dwell sample code_phase + 2 * hypothesis
    source = new(prn, mark + 64 * window_start + 8 * (code_phase + 2 * hypothesis), 4.092e6,
                 doppler_hz + bin * bin_hz, 0.25, seed);
    lane = new();
    lane.if_step = 32'h2000_0000;
    lane.threshold = 10;
    lane.mag_shift = 9;
    for (longint index = 0; index < mark + 64 * (last_word + 1); index++) begin
      bit [3:0] sample;
      sample = source.next();
      lane.record(index == mark, sample[3:2], sample[1:0]);
    end
    lane.release_mark(mark, 0);
    lane.load_window(last_word);
    peak = lane.dwell(command);
    expect_equal($sformatf("PRN %0d peak phase", prn), peak.phase, hypothesis);
    expect_equal($sformatf("PRN %0d peak bin", prn), peak.bin, (bin + 16) % 16);

    // exact rotation and transform on the same samples
    float_best = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      bit [1022:0] code;
      real segment_i [SEGMENTS];
      real segment_q [SEGMENTS];
      code = ca_code(prn);
      for (int g = 0; g < SEGMENTS; g++) begin
        segment_i[g] = 0.0;
        segment_q[g] = 0.0;
      end
      for (int n = 0; n < DWELL_SAMPLES; n++) begin
        int offset;
        real replica;
        real angle;
        offset = (n - code_phase - 2 * h) % CODE_SAMPLES;
        if (offset < 0)
          offset += CODE_SAMPLES;
        replica = code[offset / 4] ? -1.0 : 1.0;
        angle = 2.0 * PI * real'(command.doppler) / 4294967296.0 * real'(n);
        segment_i[n / 256] += replica * (lane.dwell_i[n] * $cos(angle) + lane.dwell_q[n] * $sin(angle));
        segment_q[n / 256] += replica * (lane.dwell_q[n] * $cos(angle) - lane.dwell_i[n] * $sin(angle));
      end
      for (int k = 0; k < 16; k++) begin
        float_power[16 * h + k] = 0.0;
        for (int b = 0; b < 2; b++) begin
          real re;
          real im;
          re = 0.0;
          im = 0.0;
          for (int s = 0; s < 16; s++) begin
            real angle;
            angle = 2.0 * PI * real'(k * s) / 16.0;
            re += segment_i[16 * b + s] * $cos(angle) + segment_q[16 * b + s] * $sin(angle);
            im += segment_q[16 * b + s] * $cos(angle) - segment_i[16 * b + s] * $sin(angle);
          end
          float_power[16 * h + k] += $sqrt(re * re + im * im);
        end
        if (float_power[16 * h + k] > float_power[float_best])
          float_best = 16 * h + k;
      end
    end
    expect_equal($sformatf("PRN %0d floating-point peak index", prn), float_best, 16 * peak.phase + peak.bin);

    // the quantized power map follows the exact one
    mean_model = 0.0;
    mean_float = 0.0;
    for (int index = 0; index < HYPOTHESES * 16; index++) begin
      mean_model += real'(lane.power[index]) / (HYPOTHESES * 16);
      mean_float += float_power[index] / (HYPOTHESES * 16);
    end
    covariance = 0.0;
    var_model = 0.0;
    var_float = 0.0;
    for (int index = 0; index < HYPOTHESES * 16; index++) begin
      covariance += (real'(lane.power[index]) - mean_model) * (float_power[index] - mean_float);
      var_model += (real'(lane.power[index]) - mean_model) ** 2;
      var_float += (float_power[index] - mean_float) ** 2;
    end
    correlation = covariance / $sqrt(var_model * var_float);
    $display("model: PRN %0d peak h %0d bin %0d power %0d, map correlation with floating point %.4f",
             prn, peak.phase, peak.bin, peak.power, correlation);
    if (correlation < 0.98) begin
      $display("MODEL FAIL power map correlation %.4f", correlation);
      failures++;
    end
  endtask

  initial begin
    check_code();
    check_mixer();
    check_transform();
    check_control();
    check_signal(5, 1000, 6, 3, 11);
    check_signal(23, 4080, 9, -5, 12);
    check_signal(32, 17, 0, 0, 13);
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d checks", failures);
    $finish;
  end
endmodule
