// Doppler NCO and rotation of the eight samples of each snapshot word.
module carrier_wipeoff (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dwell_start,
  input  logic [31:0]  dwell_doppler,

  input  logic         snap_word_valid,
  input  logic [31:0]  snap_word,

  output logic         wipe_valid,
  output logic [47:0]  wipe_i,
  output logic [47:0]  wipe_q
);

  // sign and magnitude to +-1, +-3
  function automatic logic signed [2:0] level(input logic [1:0] sample);
    case (sample)
      2'b00  : return 3'sd1;
      2'b01  : return 3'sd3;
      2'b10  : return -3'sd1;
      default: return -3'sd3;
    endcase
  endfunction

  // The phase table is symmetric in quarter turns, so the top two phase bits
  // swap and negate the sample (a sign-bit flip) and only the bottom two
  // index the table.
  function automatic logic [11:0] rotate(input logic [3:0] sample, input logic [3:0] phase);
    logic [1:0]         i_turned;
    logic [1:0]         q_turned;
    logic signed [3:0]  c;
    logic signed [3:0]  s;
    logic signed [5:0]  i_out;
    logic signed [5:0]  q_out;
    case (phase[3:2])
      2'd0: begin
        i_turned = sample[3:2];
        q_turned = sample[1:0];
      end
      2'd1: begin
        i_turned = sample[1:0];
        q_turned = {~sample[3], sample[2]};
      end
      2'd2: begin
        i_turned = {~sample[3], sample[2]};
        q_turned = {~sample[1], sample[0]};
      end
      default: begin
        i_turned = {~sample[1], sample[0]};
        q_turned = sample[3:2];
      end
    endcase
    case (phase[1:0])
      2'd0: begin
        c = 4'sd4;
        s = 4'sd0;
      end
      2'd1: begin
        c = 4'sd4;
        s = 4'sd2;
      end
      2'd2: begin
        c = 4'sd3;
        s = 4'sd3;
      end
      default: begin
        c = 4'sd2;
        s = 4'sd4;
      end
    endcase
    i_out = 6'(level(i_turned)) * 6'(c) + 6'(level(q_turned)) * 6'(s);
    q_out = 6'(level(q_turned)) * 6'(c) - 6'(level(i_turned)) * 6'(s);
    return {i_out, q_out};
  endfunction

  // DOPPLER STEP MULTIPLES
  // The new step is taken two cycles after dwell_start, when the previous
  // dwell has computed the phases of its last word.
  logic [31:0]  doppler;
  logic [1:0]   load_pipe;
  logic [31:0]  step_1;
  logic [31:0]  step_3;
  logic [31:0]  step_5;
  logic [31:0]  step_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe <= '0;
    end else begin
      load_pipe <= {load_pipe[0], dwell_start};
    end
  end

  always_ff @(posedge clk) begin
    if (dwell_start) begin
      doppler <= dwell_doppler;
    end
    if (load_pipe[1]) begin
      step_1 <= doppler;
      step_3 <= doppler + {doppler[30:0], 1'b0};
      step_5 <= doppler + {doppler[29:0], 2'b00};
      step_7 <= {doppler[28:0], 3'b000} - doppler;
    end
  end

  // PHASES OF ONE WORD
  logic [31:0]  word_phase;
  logic [31:0]  offset [8];
  logic [3:0]   phase [8];

  assign offset[0] = '0;
  assign offset[1] = step_1;
  assign offset[2] = {step_1[30:0], 1'b0};
  assign offset[3] = step_3;
  assign offset[4] = {step_1[29:0], 2'b00};
  assign offset[5] = step_5;
  assign offset[6] = {step_3[30:0], 1'b0};
  assign offset[7] = step_7;

  always_ff @(posedge clk) begin
    if (load_pipe[1]) begin
      word_phase <= '0;
    end else begin
      word_phase <= word_phase + {step_1[28:0], 3'b000};
    end
    for (int j = 0; j < 8; j++) begin
      phase[j] <= 4'((word_phase + offset[j]) >> 28);
    end
  end

  // ROTATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_valid <= 1'b0;
    end else begin
      wipe_valid <= snap_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      {wipe_i[6*j +: 6], wipe_q[6*j +: 6]} <= rotate(snap_word[4*j +: 4], phase[j]);
    end
  end

endmodule
