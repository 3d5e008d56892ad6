`timescale 1ns/1ps

package reacq_model_pkg;

  localparam int HYPOTHESES = 12;
  localparam int DWELL_SAMPLES = 8192;
  localparam int SEGMENTS = 32;
  localparam int CODE_SAMPLES = 4092;

  // SAMPLE FORMAT

  function automatic int sign_magnitude(bit [1:0] code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  function automatic bit [1:0] requantize(int sum, int threshold);
    int magnitude;
    magnitude = (sum < 0) ? -sum : sum;
    return {sum < 0, magnitude >= threshold};
  endfunction

  // C/A CODE

  // G2 phase-select taps of PRN 1 to 32, from the GPS interface specification's code phase table
  function automatic int g2_tap_a(int prn);
    case (prn)
      1: return 2;   2: return 3;   3: return 4;   4: return 5;
      5: return 1;   6: return 2;   7: return 1;   8: return 2;
      9: return 3;   10: return 2;  11: return 3;  12: return 5;
      13: return 6;  14: return 7;  15: return 8;  16: return 9;
      17: return 1;  18: return 2;  19: return 3;  20: return 4;
      21: return 5;  22: return 6;  23: return 1;  24: return 4;
      25: return 5;  26: return 6;  27: return 7;  28: return 8;
      29: return 1;  30: return 2;  31: return 3;  32: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int g2_tap_b(int prn);
    case (prn)
      1: return 6;   2: return 7;   3: return 8;   4: return 9;
      5: return 9;   6: return 10;  7: return 8;   8: return 9;
      9: return 10;  10: return 3;  11: return 4;  12: return 6;
      13: return 7;  14: return 8;  15: return 9;  16: return 10;
      17: return 4;  18: return 5;  19: return 6;  20: return 7;
      21: return 8;  22: return 9;  23: return 3;  24: return 6;
      25: return 7;  26: return 8;  27: return 9;  28: return 10;
      29: return 6;  30: return 7;  31: return 8;  32: return 9;
      default: return 0;
    endcase
  endfunction

  // bit m is chip m after the all-ones state
  function automatic bit [1022:0] ca_code(int prn);
    bit [10:1] g1;
    bit [10:1] g2;
    bit [1022:0] code;
    int tap_a;
    int tap_b;
    g1 = '1;
    g2 = '1;
    code = '0;
    tap_a = g2_tap_a(prn);
    tap_b = g2_tap_b(prn);
    if (tap_a == 0)
      return code;
    for (int m = 0; m < 1023; m++) begin
      code[m] = g1[10] ^ g2[tap_a] ^ g2[tap_b];
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    return code;
  endfunction

  // ROTATION TABLES

  function automatic int if_cos(bit [2:0] p);
    case (p)
      0: return 3;   1: return 2;   2: return 0;   3: return -2;
      4: return -3;  5: return -2;  6: return 0;   7: return 2;
    endcase
    return 0;
  endfunction

  function automatic int if_sin(bit [2:0] p);
    case (p)
      0: return 0;   1: return 2;   2: return 3;   3: return 2;
      4: return 0;   5: return -2;  6: return -3;  7: return -2;
    endcase
    return 0;
  endfunction

  function automatic int doppler_cos(bit [3:0] p);
    case (p)
      0: return 4;    1: return 4;    2: return 3;    3: return 2;
      4: return 0;    5: return -2;   6: return -3;   7: return -4;
      8: return -4;   9: return -4;   10: return -3;  11: return -2;
      12: return 0;   13: return 2;   14: return 3;   15: return 4;
    endcase
    return 0;
  endfunction

  function automatic int doppler_sin(bit [3:0] p);
    case (p)
      0: return 0;    1: return 2;    2: return 3;    3: return 4;
      4: return 4;    5: return 4;    6: return 3;    7: return 2;
      8: return 0;    9: return -2;   10: return -3;  11: return -4;
      12: return -4;  13: return -4;  14: return -3;  15: return -2;
    endcase
    return 0;
  endfunction

  // twiddle T[m] = cos_q[m] - j * sin_q[m]
  function automatic int twiddle_cos(int m);
    case (m)
      0: return 128;  1: return 118;  2: return 91;   3: return 49;   4: return 0;
      5: return -49;  6: return -91;  7: return -118; 8: return -128; 9: return -118;
      default: return 0;
    endcase
  endfunction

  function automatic int twiddle_sin(int m);
    case (m)
      0: return 0;    1: return 49;   2: return 91;   3: return 118;  4: return 128;
      5: return 118;  6: return 91;   7: return 49;   8: return 0;    9: return -49;
      default: return 0;
    endcase
  endfunction

  // TRANSFORM

  typedef struct {
    longint re;
    longint im;
  } complex_t;

  // multiply by (-j)^power
  function automatic complex_t rotate_minus_j(complex_t value, int power);
    complex_t result;
    case (power % 4)
      0: result = value;
      1: begin result.re = value.im;  result.im = -value.re; end
      2: begin result.re = -value.re; result.im = -value.im; end
      default: begin result.re = -value.im; result.im = value.re; end
    endcase
    return result;
  endfunction

  typedef complex_t block_t [16];

  function automatic block_t fft16(block_t x);
    complex_t y [4][4];
    complex_t z [4][4];
    block_t spectrum;
    complex_t term;

    for (int n2 = 0; n2 < 4; n2++) begin
      for (int k1 = 0; k1 < 4; k1++) begin
        y[n2][k1] = '{0, 0};
        for (int n1 = 0; n1 < 4; n1++) begin
          term = rotate_minus_j(x[4 * n1 + n2], n1 * k1);
          y[n2][k1].re += term.re;
          y[n2][k1].im += term.im;
        end
      end
    end

    for (int n2 = 0; n2 < 4; n2++) begin
      for (int k1 = 0; k1 < 4; k1++) begin
        longint c;
        longint s;
        c = twiddle_cos(n2 * k1);
        s = twiddle_sin(n2 * k1);
        z[n2][k1].re = c * y[n2][k1].re + s * y[n2][k1].im;
        z[n2][k1].im = c * y[n2][k1].im - s * y[n2][k1].re;
      end
    end

    for (int k1 = 0; k1 < 4; k1++) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        spectrum[k1 + 4 * k2] = '{0, 0};
        for (int n2 = 0; n2 < 4; n2++) begin
          term = rotate_minus_j(z[n2][k1], n2 * k2);
          spectrum[k1 + 4 * k2].re += term.re;
          spectrum[k1 + 4 * k2].im += term.im;
        end
      end
    end
    return spectrum;
  endfunction

  function automatic int magnitude(complex_t value, int shift);
    longint sum;
    sum = ((value.re < 0) ? -value.re : value.re) + ((value.im < 0) ? -value.im : value.im);
    sum = sum >>> shift;
    return (sum > 65535) ? 65535 : int'(sum);
  endfunction

  // LANE PEAK

  typedef struct packed {
    logic [15:0] power;
    logic [4:0] phase;
    logic [3:0] bin;
  } lane_peak_t;

  typedef struct {
    int prn;
    int code_phase;
    int unsigned doppler;
    int tag;
  } dwell_command_t;

  // SATELLITE WORDS AND WINDOW PLAN

  typedef struct {
    int code_phase;
    bit [31:0] doppler;
    bit [31:0] dropout_epoch;
    int prn;
  } satellite_t;

  function automatic satellite_t satellite_from_words(bit [63:0] word0, bit [63:0] word1, bit [63:0] word2);
    satellite_t satellite;
    satellite.code_phase = int'(word0[11:0]);
    if (satellite.code_phase >= CODE_SAMPLES)
      satellite.code_phase -= CODE_SAMPLES;
    satellite.doppler = word0[43:12];
    satellite.dropout_epoch = word1[31:0];
    satellite.prn = int'(word2[5:0]);
    return satellite;
  endfunction

  typedef struct {
    int dropout;
    int doppler_half;
    int code_half;
    int code_steps;
    int doppler_steps;
  } window_plan_t;

  function automatic window_plan_t plan_window(bit [31:0] epoch_count, bit [31:0] dropout_epoch,
                                               int code_base, int doppler_base, int jerk, int code_rate);
    window_plan_t plan;
    int dropout;
    longint growth;
    dropout = int'(epoch_count - dropout_epoch);
    if (dropout < 0)
      dropout = 0;
    if (dropout > 4095)
      dropout = 4095;
    plan.dropout = dropout;
    growth = (longint'(jerk) * dropout * dropout) >> 16;
    plan.doppler_half = (doppler_base + growth > 255) ? 255 : int'(doppler_base + growth);
    growth = (longint'(code_rate) * dropout) >> 8;
    plan.code_half = (code_base + growth > 2046) ? 2046 : int'(code_base + growth);
    plan.code_steps = plan.code_half / HYPOTHESES + 1;
    plan.doppler_steps = plan.doppler_half / 8 + 1;
    return plan;
  endfunction

  function automatic int modulo(longint value, longint base);
    longint result;
    result = value % base;
    if (result < 0)
      result += base;
    return int'(result);
  endfunction

  // window start in decimated samples, modulo 2^29
  function automatic bit [28:0] window_start(longint snap_end, int snap_length);
    return 29'(8 * (snap_end - snap_length + 1));
  endfunction

  // dwell (i, j) of a satellite visit: code step i inside, Doppler step j outside
  function automatic dwell_command_t visit_command(satellite_t satellite, window_plan_t plan,
                                                   longint snap_end, int snap_length, int i, int j, int tag);
    dwell_command_t command;
    int centre;
    centre = modulo(longint'(satellite.code_phase) - window_start(snap_end, snap_length), CODE_SAMPLES);
    command.prn = satellite.prn;
    command.code_phase = modulo(centre - plan.code_half + 2 * HYPOTHESES * i, CODE_SAMPLES);
    command.doppler = satellite.doppler + 32'((16 * j + 8 - plan.doppler_half) <<< 20);
    command.tag = tag % 256;
    return command;
  endfunction

  // CROSS-LANE SELECTION AND RECORDS

  typedef struct {
    bit detected;
    int lane;
    lane_peak_t peak;
  } selection_t;

  // larger power wins, the lower lane between equals; no active lane gives lane 0 and zeros
  function automatic selection_t select_lane(lane_peak_t peaks [4], bit [3:0] active, int threshold);
    selection_t selection;
    bit found;
    selection.detected = 0;
    selection.lane = 0;
    selection.peak = '0;
    found = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (active[lane] && (!found || peaks[lane].power > selection.peak.power)) begin
        selection.lane = lane;
        selection.peak = peaks[lane];
        found = 1;
      end
    end
    selection.detected = found && (int'(selection.peak.power) >= threshold);
    return selection;
  endfunction

  function automatic bit [63:0] result_record(selection_t selection, int satellite, dwell_command_t command,
                                              int dwell_count);
    bit [11:0] code_phase;
    code_phase = 12'(modulo(command.code_phase + 2 * int'(selection.peak.phase), CODE_SAMPLES));
    return {selection.detected, 2'(selection.lane), 4'(satellite), 6'(command.prn), code_phase,
            selection.peak.bin, selection.peak.power, 8'(command.tag), 11'(dwell_count)};
  endfunction

  // HANDOVER

  typedef struct {
    bit dropped;
    bit [127:0] record;
  } handover_t;

  // epoch_time: t_L of the epoch count chosen, both as they stand in the cycle of the choice;
  // epochs_at_port: EPOCH_COUNT in the cycle the record is at the port
  function automatic handover_t handover_record(bit [63:0] result, bit [31:0] doppler, bit [28:0] start,
                                                bit [28:0] epoch_time, bit [31:0] epoch_count,
                                                bit [31:0] epochs_at_port);
    handover_t handover;
    int bin;
    bit [31:0] detected_doppler;
    bit [28:0] delta;
    bit [11:0] code_phase;
    bit [31:0] carrier;
    bin = int'(result[38:35]);
    if (bin >= 8)
      bin -= 16;
    detected_doppler = doppler + 32'(bin <<< 20);
    delta = epoch_time + 29'd4092 - start;
    handover.dropped = (delta >= 65536);
    code_phase = 12'(modulo(longint'(result[50:39]) - longint'(delta), CODE_SAMPLES));
    carrier = detected_doppler * (32'(delta) + 32'd4092 * (epochs_at_port - epoch_count));
    handover.record = {result[60:57], result[56:51], result[62:61], 16'(epochs_at_port + 1), code_phase,
                       carrier, detected_doppler, result[34:19], result[18:11]};
    return handover;
  endfunction

  // CAPTURED LANE

  // Every word driven on a lane's pins is recorded, so the model can name any sample by timestamp.
  class lane_model;
    bit [4:0] driven[$];
    longint release_index;
    longint release_time;
    longint nco_start;
    int unsigned if_step;
    int threshold;
    int mag_shift;
    int snap_length;

    byte dwell_i [DWELL_SAMPLES];
    byte dwell_q [DWELL_SAMPLES];
    int partial_i [HYPOTHESES][SEGMENTS];
    int partial_q [HYPOTHESES][SEGMENTS];
    int power [HYPOTHESES * 16];

    function new();
      release_index = 0;
      release_time = 0;
      nco_start = 0;
      if_step = 0;
      threshold = 8'h18;
      mag_shift = 4;
      snap_length = 1024;
    endfunction

    function void record(bit frame, bit [1:0] i, bit [1:0] q);
      driven.push_back({frame, i, q});
    endfunction

    // the mark at driven[index] takes timestamp time
    function void release_mark(longint index, longint time_stamp, bit restart_nco = 1);
      release_index = index;
      release_time = time_stamp;
      if (restart_nco)
        nco_start = time_stamp;
    endfunction

    function bit [4:0] sample_at(longint time_stamp);
      longint index;
      index = release_index + (time_stamp - release_time);
      if (index < 0 || index >= driven.size())
        return 5'b0;
      return driven[index];
    endfunction

    function bit [3:0] decimated(longint d);
      int sum_i;
      int sum_q;
      bit filled;
      sum_i = 0;
      sum_q = 0;
      filled = 0;
      for (longint t = 8 * d; t < 8 * d + 8; t++) begin
        if (t >= release_time) begin
          bit [4:0] word;
          bit [31:0] phase;
          int i;
          int q;
          int c;
          int s;
          word = sample_at(t);
          phase = 32'(t - nco_start) * if_step;
          i = sign_magnitude(word[3:2]);
          q = sign_magnitude(word[1:0]);
          c = if_cos(phase[31:29]);
          s = if_sin(phase[31:29]);
          sum_i += i * c + q * s;
          sum_q += q * c - i * s;
          filled = 1;
        end
      end
      if (!filled)
        return 4'b0;
      return {requantize(sum_i, threshold), requantize(sum_q, threshold)};
    endfunction

    function bit [31:0] snapshot_word(longint w);
      bit [31:0] word;
      for (int slot = 0; slot < 8; slot++)
        word[4 * slot +: 4] = decimated(8 * w + slot);
      return word;
    endfunction

    // window of snap_length words ending at absolute word last_word
    function void load_window(longint last_word);
      bit [31:0] words [1024];
      longint first_word;
      first_word = last_word - snap_length + 1;
      for (int k = 0; k < snap_length; k++)
        words[k] = snapshot_word(first_word + k);
      for (int n = 0; n < DWELL_SAMPLES; n++) begin
        bit [3:0] nibble;
        nibble = words[(n / 8) % snap_length][4 * (n % 8) +: 4];
        dwell_i[n] = byte'(sign_magnitude(nibble[3:2]));
        dwell_q[n] = byte'(sign_magnitude(nibble[1:0]));
      end
    endfunction

    function void correlate(dwell_command_t command);
      bit [1022:0] code;
      int wiped_i [DWELL_SAMPLES];
      int wiped_q [DWELL_SAMPLES];
      code = ca_code(command.prn);

      for (int n = 0; n < DWELL_SAMPLES; n++) begin
        bit [31:0] phase;
        int c;
        int s;
        phase = 32'(n) * command.doppler;
        c = doppler_cos(phase[31:28]);
        s = doppler_sin(phase[31:28]);
        wiped_i[n] = dwell_i[n] * c + dwell_q[n] * s;
        wiped_q[n] = dwell_q[n] * c - dwell_i[n] * s;
      end

      for (int h = 0; h < HYPOTHESES; h++) begin
        for (int g = 0; g < SEGMENTS; g++) begin
          partial_i[h][g] = 0;
          partial_q[h][g] = 0;
        end
        for (int n = 0; n < DWELL_SAMPLES; n++) begin
          int offset;
          offset = (n - command.code_phase - 2 * h) % CODE_SAMPLES;
          if (offset < 0)
            offset += CODE_SAMPLES;
          if (code[offset / 4]) begin
            partial_i[h][n / 256] -= wiped_i[n];
            partial_q[h][n / 256] -= wiped_q[n];
          end else begin
            partial_i[h][n / 256] += wiped_i[n];
            partial_q[h][n / 256] += wiped_q[n];
          end
        end
      end
    endfunction

    function block_t block_bins(int h, int b);
      block_t x;
      for (int s = 0; s < 16; s++) begin
        x[s].re = partial_i[h][16 * b + s];
        x[s].im = partial_q[h][16 * b + s];
      end
      return fft16(x);
    endfunction

    function lane_peak_t peak();
      lane_peak_t best;
      int best_power;
      best_power = -1;
      best = '0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        block_t first;
        block_t second;
        first = block_bins(h, 0);
        second = block_bins(h, 1);
        for (int k = 0; k < 16; k++) begin
          int sum;
          sum = magnitude(first[k], mag_shift) + magnitude(second[k], mag_shift);
          if (sum > 65535)
            sum = 65535;
          power[16 * h + k] = sum;
          if (sum > best_power) begin
            best_power = sum;
            best.power = 16'(sum);
            best.phase = 5'(h);
            best.bin = 4'(k);
          end
        end
      end
      return best;
    endfunction

    function lane_peak_t dwell(dwell_command_t command);
      correlate(command);
      return peak();
    endfunction
  endclass

  // SYNTHETIC SIGNAL

  // One antenna's C/A signal at IF with Doppler and noise, 2-bit quantized at the lane rate.
  class gps_signal;
    localparam real SAMPLE_RATE = 32.736e6;
    localparam real PI = 3.14159265358979;

    int prn;
    longint code_start;
    real if_hz;
    real doppler_hz;
    real amplitude;
    real noise;
    real level;
    bit [31:0] noise_state;
    longint index;
    bit [1022:0] code;

    function new(int prn, longint code_start, real if_hz, real doppler_hz, real amplitude, int seed);
      this.prn = prn;
      this.code_start = code_start;
      this.if_hz = if_hz;
      this.doppler_hz = doppler_hz;
      this.amplitude = amplitude;
      noise = 1.0;
      level = 1.0;
      noise_state = 32'(seed) ^ 32'h2545_f491;
      if (noise_state == 0)
        noise_state = 1;
      index = 0;
      code = ca_code(prn);
    endfunction

    function real uniform();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      return real'(noise_state) / 4294967296.0;
    endfunction

    // sum of four uniforms, scaled to unit variance
    function real gaussian();
      real sum;
      sum = uniform() + uniform() + uniform() + uniform() - 2.0;
      return sum * 1.7320508;
    endfunction

    function bit [1:0] quantize(real value);
      real size;
      size = (value < 0.0) ? -value : value;
      return {value < 0.0, size >= level};
    endfunction

    // {i[1:0], q[1:0]} of the next sample
    function bit [3:0] next();
      longint offset;
      real chip;
      real phase;
      real i;
      real q;
      offset = (index - code_start) % 32736;
      if (offset < 0)
        offset += 32736;
      chip = code[offset / 32] ? -1.0 : 1.0;
      phase = 2.0 * PI * (if_hz + doppler_hz) * real'(index) / SAMPLE_RATE;
      i = amplitude * chip * $cos(phase) + noise * gaussian();
      q = amplitude * chip * $sin(phase) + noise * gaussian();
      index++;
      return {quantize(i), quantize(q)};
    endfunction
  endclass

endpackage
