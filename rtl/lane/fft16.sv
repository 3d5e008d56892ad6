// Streaming 16-point transform of each hypothesis, one point a cycle.
module fft16 (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pb_valid,
  input  logic [31:0]        pb_data,
  input  logic [4:0]         pb_hyp,
  input  logic [3:0]         pb_seg,
  input  logic               pb_block,
  input  logic [7:0]         pb_tag,

  output logic               bin_valid,
  output logic signed [24:0] bin_re,
  output logic signed [24:0] bin_im,
  output logic [4:0]         bin_hyp,
  output logic [3:0]         bin_k,
  output logic               bin_block,
  output logic [7:0]         bin_tag
);

  // INPUT
  // Partial sums never exceed 6,144, so 14 bits hold them exactly.
  logic signed [13:0] sample_re;
  logic signed [13:0] sample_im;

  assign sample_re = pb_data[29:16];
  assign sample_im = pb_data[13:0];

  logic [13:0] meta_in;                   // {hyp, block, tag} of the frame entering
  logic [13:0] meta_mid;                  // the same at the twiddle input

  always_ff @(posedge clk) begin
    if (pb_valid && pb_seg == 4'd0) begin
      meta_in <= {pb_hyp, pb_block, pb_tag};
    end
  end

  // STAGE 1, PAIRS n AND n + 8
  logic signed [14:0] stage1_delay_re [8];
  logic signed [14:0] stage1_delay_im [8];
  logic [7:0]         stage1_history;
  logic               stage1_join;
  logic signed [14:0] stage1_plus_re;
  logic signed [14:0] stage1_plus_im;
  logic signed [14:0] stage1_minus_re;
  logic signed [14:0] stage1_minus_im;
  logic               stage1_valid;
  logic signed [14:0] stage1_re;
  logic signed [14:0] stage1_im;

  assign stage1_join = pb_valid & pb_seg[3];
  assign stage1_plus_re = stage1_delay_re[7] + 15'(sample_re);
  assign stage1_plus_im = stage1_delay_im[7] + 15'(sample_im);
  assign stage1_minus_re = stage1_delay_re[7] - 15'(sample_re);
  assign stage1_minus_im = stage1_delay_im[7] - 15'(sample_im);

  always_ff @(posedge clk) begin
    stage1_delay_re[0] <= stage1_join ? stage1_minus_re : 15'(sample_re);
    stage1_delay_im[0] <= stage1_join ? stage1_minus_im : 15'(sample_im);
    for (int i = 1; i < 8; i++) begin
      stage1_delay_re[i] <= stage1_delay_re[i-1];
      stage1_delay_im[i] <= stage1_delay_im[i-1];
    end
    stage1_re <= stage1_join ? stage1_plus_re : stage1_delay_re[7];
    stage1_im <= stage1_join ? stage1_plus_im : stage1_delay_im[7];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_history <= '0;
      stage1_valid <= 1'b0;
    end else begin
      stage1_history <= {stage1_history[6:0], pb_valid};
      stage1_valid <= stage1_history[7];
    end
  end

  // STAGE 2, PAIRS n1 AND n1 + 1, WITH -j ON THE ODD DIFFERENCES
  logic [3:0]         stage2_position;
  logic signed [15:0] stage2_delay_re [4];
  logic signed [15:0] stage2_delay_im [4];
  logic [3:0]         stage2_history;
  logic               stage2_join;
  logic               stage2_turn;
  logic signed [14:0] stage2_operand_re;
  logic signed [14:0] stage2_operand_im;
  logic signed [15:0] stage2_plus_re;
  logic signed [15:0] stage2_plus_im;
  logic signed [15:0] stage2_minus_re;
  logic signed [15:0] stage2_minus_im;
  logic               stage2_valid;
  logic signed [15:0] stage2_re;
  logic signed [15:0] stage2_im;

  assign stage2_join = stage1_valid & stage2_position[2];
  assign stage2_turn = stage2_position[3];
  assign stage2_operand_re = stage2_turn ? stage1_im : stage1_re;
  assign stage2_operand_im = stage2_turn ? stage1_re : stage1_im;
  assign stage2_plus_re = stage2_delay_re[3] + 16'(stage2_operand_re);
  assign stage2_plus_im = stage2_delay_im[3] + 16'(stage2_operand_im);
  assign stage2_minus_re = stage2_delay_re[3] - 16'(stage2_operand_re);
  assign stage2_minus_im = stage2_delay_im[3] - 16'(stage2_operand_im);

  always_ff @(posedge clk) begin
    if (stage2_join) begin
      stage2_delay_re[0] <= stage2_minus_re;
      stage2_delay_im[0] <= stage2_turn ? stage2_plus_im : stage2_minus_im;
    end else begin
      stage2_delay_re[0] <= 16'(stage1_re);
      stage2_delay_im[0] <= 16'(stage1_im);
    end
    for (int i = 1; i < 4; i++) begin
      stage2_delay_re[i] <= stage2_delay_re[i-1];
      stage2_delay_im[i] <= stage2_delay_im[i-1];
    end
    if (stage2_join) begin
      stage2_re <= stage2_plus_re;
      stage2_im <= stage2_turn ? stage2_minus_im : stage2_plus_im;
    end else begin
      stage2_re <= stage2_delay_re[3];
      stage2_im <= stage2_delay_im[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_position <= '0;
      stage2_history <= '0;
      stage2_valid <= 1'b0;
    end else begin
      if (stage1_valid) begin
        stage2_position <= stage2_position + 4'd1;
      end
      stage2_history <= {stage2_history[2:0], stage1_valid};
      stage2_valid <= stage2_history[3];
    end
  end

  // TWIDDLE
  // Y[n2][k1] leaves stage 2 with n2 = position[1:0] and k1 = bit-reversed
  // position[3:2]. T[m] for m of 4 and above is (-j)^(m div 4) T[m mod 4];
  // only T[m mod 4] is applied here, and stage 3 applies the quarter turns.
  logic [3:0]         twiddle_position;
  logic [1:0]         twiddle_n2;
  logic [1:0]         twiddle_k1;
  logic [1:0]         twiddle_m;
  logic signed [17:0] triple_re;
  logic signed [17:0] triple_im;
  logic signed [18:0] quintuple_re;
  logic signed [18:0] quintuple_im;
  logic signed [22:0] times49_re;
  logic signed [22:0] times49_im;
  logic signed [22:0] times91_re;
  logic signed [22:0] times91_im;
  logic signed [22:0] times118_re;
  logic signed [22:0] times118_im;
  logic signed [22:0] times128_re;
  logic signed [22:0] times128_im;
  logic               product_valid;
  logic signed [22:0] cosine_re;          // A * Re Y
  logic signed [22:0] cosine_im;          // A * Im Y
  logic signed [22:0] sine_re;            // B * Re Y
  logic signed [22:0] sine_im;            // B * Im Y
  logic               twiddle_valid;
  logic signed [23:0] twiddle_re;
  logic signed [23:0] twiddle_im;

  assign twiddle_n2 = twiddle_position[1:0];
  assign twiddle_k1 = {twiddle_position[2], twiddle_position[3]};
  assign twiddle_m = twiddle_n2 * twiddle_k1;       // m mod 4

  assign triple_re = 18'(stage2_re) + (18'(stage2_re) <<< 1);
  assign triple_im = 18'(stage2_im) + (18'(stage2_im) <<< 1);
  assign quintuple_re = 19'(stage2_re) + (19'(stage2_re) <<< 2);
  assign quintuple_im = 19'(stage2_im) + (19'(stage2_im) <<< 2);
  assign times49_re = (23'(triple_re) <<< 4) + 23'(stage2_re);
  assign times49_im = (23'(triple_im) <<< 4) + 23'(stage2_im);
  assign times91_re = (23'(triple_re) <<< 5) - 23'(quintuple_re);
  assign times91_im = (23'(triple_im) <<< 5) - 23'(quintuple_im);
  assign times118_re = (23'(stage2_re) <<< 7) - (23'(quintuple_re) <<< 1);
  assign times118_im = (23'(stage2_im) <<< 7) - (23'(quintuple_im) <<< 1);
  assign times128_re = 23'(stage2_re) <<< 7;
  assign times128_im = 23'(stage2_im) <<< 7;

  // T[m mod 4] = A - jB with (A, B) = (128, 0), (118, 49), (91, 91), (49, 118)
  always_ff @(posedge clk) begin
    case (twiddle_m)
      2'd0: begin
        cosine_re <= times128_re;
        cosine_im <= times128_im;
        sine_re <= '0;
        sine_im <= '0;
      end
      2'd1: begin
        cosine_re <= times118_re;
        cosine_im <= times118_im;
        sine_re <= times49_re;
        sine_im <= times49_im;
      end
      2'd2: begin
        cosine_re <= times91_re;
        cosine_im <= times91_im;
        sine_re <= times91_re;
        sine_im <= times91_im;
      end
      default: begin
        cosine_re <= times49_re;
        cosine_im <= times49_im;
        sine_re <= times118_re;
        sine_im <= times118_im;
      end
    endcase
    twiddle_re <= 24'(cosine_re) + 24'(sine_im);
    twiddle_im <= 24'(cosine_im) - 24'(sine_re);
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && twiddle_position == 4'd0) begin
      meta_mid <= meta_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_position <= '0;
      product_valid <= 1'b0;
      twiddle_valid <= 1'b0;
    end else begin
      if (stage2_valid) begin
        twiddle_position <= twiddle_position + 4'd1;
      end
      product_valid <= stage2_valid;
      twiddle_valid <= product_valid;
    end
  end

  // STAGE 3, PAIRS n2 AND n2 + 2, WITH THE TWIDDLE QUARTER TURNS
  // Only the joined items (n2 of 2 or 3) turn: m = n2 k1 is 4 or 6 for k1 of
  // 2 or 3, a quarter turn, and 9 for n2 = k1 = 3, a half turn.
  logic [3:0]         stage3_position;
  logic signed [24:0] stage3_delay_re [2];
  logic signed [24:0] stage3_delay_im [2];
  logic [1:0]         stage3_history;
  logic               stage3_join;
  logic               stage3_turn;         // times -j
  logic               stage3_negate;       // times -1
  logic signed [23:0] stage3_operand_re;
  logic signed [23:0] stage3_operand_im;
  logic signed [24:0] stage3_plus_re;
  logic signed [24:0] stage3_plus_im;
  logic signed [24:0] stage3_minus_re;
  logic signed [24:0] stage3_minus_im;
  logic               stage3_swap_re;
  logic               stage3_swap_im;
  logic               stage3_valid;
  logic signed [24:0] stage3_re;
  logic signed [24:0] stage3_im;

  assign stage3_join = twiddle_valid & stage3_position[1];
  assign stage3_negate = stage3_position[0] & stage3_position[2] & stage3_position[3];
  assign stage3_turn = stage3_position[2] & ~stage3_negate;
  assign stage3_operand_re = stage3_turn ? twiddle_im : twiddle_re;
  assign stage3_operand_im = stage3_turn ? twiddle_re : twiddle_im;
  assign stage3_plus_re = stage3_delay_re[1] + 25'(stage3_operand_re);
  assign stage3_plus_im = stage3_delay_im[1] + 25'(stage3_operand_im);
  assign stage3_minus_re = stage3_delay_re[1] - 25'(stage3_operand_re);
  assign stage3_minus_im = stage3_delay_im[1] - 25'(stage3_operand_im);
  assign stage3_swap_re = stage3_negate;
  assign stage3_swap_im = stage3_negate | stage3_turn;

  always_ff @(posedge clk) begin
    if (stage3_join) begin
      stage3_delay_re[0] <= stage3_swap_re ? stage3_plus_re : stage3_minus_re;
      stage3_delay_im[0] <= stage3_swap_im ? stage3_plus_im : stage3_minus_im;
    end else begin
      stage3_delay_re[0] <= 25'(twiddle_re);
      stage3_delay_im[0] <= 25'(twiddle_im);
    end
    stage3_delay_re[1] <= stage3_delay_re[0];
    stage3_delay_im[1] <= stage3_delay_im[0];
    if (stage3_join) begin
      stage3_re <= stage3_swap_re ? stage3_minus_re : stage3_plus_re;
      stage3_im <= stage3_swap_im ? stage3_minus_im : stage3_plus_im;
    end else begin
      stage3_re <= stage3_delay_re[1];
      stage3_im <= stage3_delay_im[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_position <= '0;
      stage3_history <= '0;
      stage3_valid <= 1'b0;
    end else begin
      if (twiddle_valid) begin
        stage3_position <= stage3_position + 4'd1;
      end
      stage3_history <= {stage3_history[0], twiddle_valid};
      stage3_valid <= stage3_history[1];
    end
  end

  // STAGE 4, PAIRS n2 AND n2 + 1, WITH -j ON THE ODD DIFFERENCES
  // The sums stay in 25 bits because every bin is below 15,826,944.
  logic [3:0]         stage4_position;
  logic signed [24:0] stage4_delay_re;
  logic signed [24:0] stage4_delay_im;
  logic               stage4_history;
  logic               stage4_join;
  logic               stage4_turn;
  logic signed [24:0] stage4_operand_re;
  logic signed [24:0] stage4_operand_im;
  logic signed [24:0] stage4_plus_re;
  logic signed [24:0] stage4_plus_im;
  logic signed [24:0] stage4_minus_re;
  logic signed [24:0] stage4_minus_im;
  logic [3:0]         output_position;

  assign stage4_join = stage3_valid & stage4_position[0];
  assign stage4_turn = stage4_position[1];
  assign stage4_operand_re = stage4_turn ? stage3_im : stage3_re;
  assign stage4_operand_im = stage4_turn ? stage3_re : stage3_im;
  assign stage4_plus_re = stage4_delay_re + stage4_operand_re;
  assign stage4_plus_im = stage4_delay_im + stage4_operand_im;
  assign stage4_minus_re = stage4_delay_re - stage4_operand_re;
  assign stage4_minus_im = stage4_delay_im - stage4_operand_im;

  always_ff @(posedge clk) begin
    if (stage4_join) begin
      stage4_delay_re <= stage4_minus_re;
      stage4_delay_im <= stage4_turn ? stage4_plus_im : stage4_minus_im;
      bin_re <= stage4_plus_re;
      bin_im <= stage4_turn ? stage4_minus_im : stage4_plus_im;
    end else begin
      stage4_delay_re <= stage3_re;
      stage4_delay_im <= stage3_im;
      bin_re <= stage4_delay_re;
      bin_im <= stage4_delay_im;
    end
  end

  // OUTPUT
  // Bins leave in bit-reversed order, k = {q[0], q[1], q[2], q[3]} for output q.
  always_ff @(posedge clk) begin
    if (stage4_history && output_position == 4'd0) begin
      {bin_hyp, bin_block, bin_tag} <= meta_mid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_position <= '0;
      stage4_history <= 1'b0;
      output_position <= '0;
      bin_valid <= 1'b0;
      bin_k <= '0;
    end else begin
      if (stage3_valid) begin
        stage4_position <= stage4_position + 4'd1;
      end
      stage4_history <= stage3_valid;
      if (stage4_history) begin
        output_position <= output_position + 4'd1;
        bin_k <= {output_position[0], output_position[1], output_position[2], output_position[3]};
      end
      bin_valid <= stage4_history;
    end
  end

  // CHECKS
  // Disabled in reset, since a random start state reaches them before a
  // synchronized reset that starts low has any edge to act on.
  assert property (@(posedge clk) disable iff (!rst_n)
    pb_valid |-> $signed(pb_data[31:16]) >= -16'sd6144 && $signed(pb_data[31:16]) <= 16'sd6144
              && $signed(pb_data[15:0]) >= -16'sd6144 && $signed(pb_data[15:0]) <= 16'sd6144)
    else $error("partial sum beyond 6144");

  assert property (@(posedge clk) disable iff (!rst_n)
    pb_valid && pb_seg != 4'd0 |-> $past(pb_valid) && $past(pb_seg) == pb_seg - 4'd1)
    else $error("segments of a hypothesis not on consecutive cycles");

endmodule
