// Segment correlators at half-chip spacing with a shadow bank draining one sum a cycle.
module correlator_array #(
  parameter int HYPOTHESES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       wipe_valid,
  input  logic [47:0]                wipe_i,
  input  logic [47:0]                wipe_q,

  input  logic                       code_valid,
  input  logic                       code_first,
  input  logic [HYPOTHESES/2+2:0]    code_chips,
  input  logic [1:0]                 code_sample_phase,
  input  logic [7:0]                 code_tag,

  output logic                       sum_valid,
  output logic [13:0]                sum_i,
  output logic [13:0]                sum_q,
  output logic [4:0]                 sum_hyp,
  output logic [3:0]                 sum_seg,
  output logic                       sum_block,
  output logic [7:0]                 sum_tag
);

  localparam int CHIPS    = HYPOTHESES / 2 + 3;
  localparam int OLDEST   = (HYPOTHESES + 2) / 2;                 // chip offset of code_chips[0] is -OLDEST
  localparam int EVEN_LOW = OLDEST - 1 - (HYPOTHESES - 1) / 2;    // oldest chip an even hypothesis uses

  // RUN SUMS
  // Within one word the replica of every hypothesis changes only at chip
  // edges, which fall at sample P mod 4 for even hypotheses and at
  // (P + 2) mod 4 for odd ones. A hypothesis therefore sees three runs of
  // samples (before, inside and after one four-sample chip), and its word sum
  // is +-(+-head + middle +- tail). The four sign patterns are formed once
  // for each family and shared by all its hypotheses.
  typedef logic signed [5:0] sample_t;
  typedef logic signed [8:0] pattern_t;

  function automatic pattern_t [3:0] patterns(input logic [47:0] word, input logic [1:0] edge_at);
    sample_t   w [8];
    pattern_t  head [4];
    pattern_t  middle [4];
    pattern_t  tail [4];
    pattern_t  run_head;
    pattern_t  run_middle;
    pattern_t  run_tail;
    for (int j = 0; j < 8; j++) begin
      w[j] = word[6*j +: 6];
    end
    head[0] = '0;
    head[1] = 9'(w[0]);
    head[2] = 9'(w[0]) + 9'(w[1]);
    head[3] = head[2] + 9'(w[2]);
    tail[3] = 9'(w[7]);
    tail[2] = 9'(w[6]) + 9'(w[7]);
    tail[1] = tail[2] + 9'(w[5]);
    tail[0] = tail[1] + 9'(w[4]);
    for (int k = 0; k < 4; k++) begin
      middle[k] = 9'(w[k]) + 9'(w[k+1]) + 9'(w[k+2]) + 9'(w[k+3]);
    end
    run_head   = head[edge_at];
    run_middle = middle[edge_at];
    run_tail   = tail[edge_at];
    // index {head sign, tail sign} relative to the middle run
    return {run_middle - run_head - run_tail,
            run_middle - run_head + run_tail,
            run_middle + run_head - run_tail,
            run_middle + run_head + run_tail};
  endfunction

  pattern_t [3:0]           even_i;
  pattern_t [3:0]           even_q;
  pattern_t [3:0]           odd_i;
  pattern_t [3:0]           odd_q;
  logic [CHIPS-1:EVEN_LOW]  even_chips;
  logic [CHIPS-1:1]         odd_chips;     // one chip later when P mod 4 >= 2
  logic                     stage_valid;
  logic                     stage_first;
  logic [7:0]               stage_tag;

  always_ff @(posedge clk) begin
    even_i     <= patterns(wipe_i, code_sample_phase);
    even_q     <= patterns(wipe_q, code_sample_phase);
    odd_i      <= patterns(wipe_i, code_sample_phase ^ 2'd2);
    odd_q      <= patterns(wipe_q, code_sample_phase ^ 2'd2);
    even_chips <= code_chips[CHIPS-1:EVEN_LOW];
    odd_chips  <= code_sample_phase[1] ? code_chips[CHIPS-2:0] : code_chips[CHIPS-1:1];
    stage_tag  <= code_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= code_valid;
      stage_first <= code_first;
    end
  end

  // SEGMENT POSITION
  logic [9:0]  word_count;
  logic [9:0]  word_index;
  logic        segment_open;
  logic        segment_close;

  assign word_index    = stage_first ? 10'd0 : word_count;
  assign segment_open  = word_index[4:0] == 5'd0;
  assign segment_close = stage_valid && word_index[4:0] == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (stage_valid) begin
      word_count <= word_index + 10'd1;
    end
  end

  // CORRELATORS
  logic signed [13:0] acc_i [HYPOTHESES];
  logic signed [13:0] acc_q [HYPOTHESES];
  logic signed [13:0] next_i [HYPOTHESES];
  logic signed [13:0] next_q [HYPOTHESES];

  // replica bits are 1 for -1; the middle chip sets the sign of the whole word
  function automatic logic signed [13:0] correlate(input logic signed [13:0] acc, input pattern_t [3:0] word_sums,
                                                   input logic [2:0] replica);
    pattern_t pattern;
    pattern = word_sums[{replica[0] ^ replica[1], replica[2] ^ replica[1]}];
    return acc + 14'($signed(pattern ^ {9{replica[1]}})) + 14'(replica[1]);
  endfunction

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hyp
    localparam int BASE = OLDEST - h / 2 - 1;   // index of the chip under the first run
    logic [2:0]          replica;
    logic signed [13:0]  start_i;
    logic signed [13:0]  start_q;

    assign start_i = segment_open ? '0 : acc_i[h];
    assign start_q = segment_open ? '0 : acc_q[h];

    if (h % 2 == 0) begin : g_even
      assign replica = even_chips[BASE +: 3];
      assign next_i[h] = correlate(start_i, even_i, replica);
      assign next_q[h] = correlate(start_q, even_q, replica);
    end else begin : g_odd
      assign replica = odd_chips[BASE +: 3];
      assign next_i[h] = correlate(start_i, odd_i, replica);
      assign next_q[h] = correlate(start_q, odd_q, replica);
    end

    always_ff @(posedge clk) begin
      acc_i[h] <= next_i[h];
      acc_q[h] <= next_q[h];
    end
  end

  // SHADOW BANK
  // The bank copies the accumulators in the cycle after a segment closes,
  // while they restart, which keeps the adders out of the bank's load path.
  logic               shadow_load;
  logic signed [13:0] shadow_i [HYPOTHESES];
  logic signed [13:0] shadow_q [HYPOTHESES];

  always_ff @(posedge clk) begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (shadow_load) begin
        shadow_i[h] <= acc_i[h];
        shadow_q[h] <= acc_q[h];
      end else if (h < HYPOTHESES - 1) begin
        shadow_i[h] <= shadow_i[h+1];
        shadow_q[h] <= shadow_q[h+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_close) begin
      sum_seg   <= word_index[8:5];
      sum_block <= word_index[9];
      sum_tag   <= stage_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_load <= 1'b0;
      sum_valid   <= 1'b0;
      sum_hyp     <= '0;
    end else begin
      shadow_load <= segment_close;
      if (shadow_load) begin
        sum_valid <= 1'b1;
        sum_hyp   <= '0;
      end else if (sum_valid) begin
        sum_hyp <= sum_hyp + 5'd1;
        if (sum_hyp == 5'(HYPOTHESES - 1)) begin
          sum_valid <= 1'b0;
        end
      end
    end
  end

  assign sum_i = shadow_i[0];
  assign sum_q = shadow_q[0];

  // ORDER CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      replica_in_step: assert (wipe_valid == code_valid)
        else $error("wiped words and replica are out of step");
    end
  end

endmodule
