// Detections propagated to the next tracking epoch and sent against credits.
module handover (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         trk_epoch,
  input  logic         ho_credit,
  output logic         ho_valid,
  output logic [127:0] ho_data,
  output logic         ho_ready,

  input  logic [31:3]  timestamp,
  input  logic         timestamp_restart,

  input  logic         det_valid,
  input  logic [1:0]   det_lane,
  input  logic [3:0]   det_sat,
  input  logic [5:0]   det_prn,
  input  logic [11:0]  det_code_phase,
  input  logic [3:0]   det_bin,
  input  logic [15:0]  det_power,
  input  logic [31:0]  det_doppler,
  input  logic [7:0]   det_tag,
  input  logic [28:0]  det_window_start,

  input  logic         credit_overflow_clear,
  output logic [31:0]  epoch_count,
  output logic [31:0]  ho_count,
  output logic [3:0]   credits,
  output logic         credit_overflow,
  output logic         record_dropped
);

  typedef struct packed {
    logic [3:0]  sat;
    logic [5:0]  prn;
    logic [1:0]  lane;
    logic [15:0] target;
    logic [11:0] code_phase;
    logic [31:0] carrier;
    logic [31:0] step;
    logic [15:0] power;
    logic [7:0]  tag;
  } record_t;

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {a ^ b ^ c, carry};
  endfunction

  // One epoch adds step * 4092 = (step << 12) - (step << 2), kept in carry-save form with its +1 in the free carry bit.
  function automatic logic [31:0] add_epoch(input logic [31:0] sum, input logic [31:0] carry, input logic [31:0] step, input logic epoch);
    logic [31:0] shifted_up;
    logic [31:0] shifted_down;
    logic [63:0] first;
    logic [63:0] second;
    shifted_up = epoch ? step << 12 : 32'd0;
    shifted_down = epoch ? ~(step << 2) : 32'd0;
    first = compress(sum, carry, shifted_up);
    second = compress(first[63:32], first[31:0], shifted_down);
    return second[63:32] + (second[31:0] | {31'd0, epoch});
  endfunction

  function automatic record_t advance_record(input record_t record, input logic epoch);
    record_t moved;
    moved = record;
    moved.target = record.target + {15'd0, epoch};
    moved.carrier = add_epoch(record.carrier, 32'd0, record.step, epoch);
    return moved;
  endfunction

  // EPOCHS

  logic        epoch_strobe;      // trk_epoch port register
  logic        epoch_time_valid;
  logic [28:0] next_epoch_time;   // last epoch time plus 4092

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_strobe <= 1'b0;
      epoch_count <= '0;
      epoch_time_valid <= 1'b0;
    end else begin
      epoch_strobe <= trk_epoch;
      if (epoch_strobe) begin
        epoch_count <= epoch_count + 32'd1;
        epoch_time_valid <= 1'b1;
      end else if (timestamp_restart) begin
        epoch_time_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_strobe) begin
      next_epoch_time <= timestamp + 29'd4092;
    end
  end

  // EPOCH CHOICE (CYCLE 7)

  logic [28:0] delta_full;
  logic        accepted;
  logic [15:0] delta;
  logic [31:0] step;
  logic [15:0] target;
  logic        pending;
  logic        stage7;
  logic        stage8;
  logic        stage9;

  assign delta_full = next_epoch_time - det_window_start;
  assign accepted = det_valid & epoch_time_valid & (delta_full[28:16] == 13'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage7 <= 1'b0;
      stage8 <= 1'b0;
      stage9 <= 1'b0;
    end else begin
      stage7 <= accepted;
      stage8 <= stage7;
      stage9 <= stage8;
    end
  end

  always_ff @(posedge clk) begin
    if (det_valid) begin
      delta <= delta_full[15:0];
      step <= det_doppler + {{8{det_bin[3]}}, det_bin, 20'd0};
    end
  end

  // The target counts every strobe from the choice on, and a strobe in the choice cycle is not yet in epoch_count.
  always_ff @(posedge clk) begin
    if (det_valid) begin
      target <= epoch_count[15:0] + {14'd0, epoch_strobe, ~epoch_strobe};
      pending <= epoch_strobe;
    end else if (epoch_strobe) begin
      target <= target + 16'd1;
      pending <= 1'b1;
    end
  end

  // PARTIAL PRODUCTS (CYCLE 8)

  logic [31:0] partial [16];
  logic [31:0] level1 [11];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];
  logic [63:0] product_rows;
  logic [12:0] delta_folded;
  logic [12:0] delta_wrapped;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [11:0] code_offset;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      partial[bit_index] = delta[bit_index] ? (step << bit_index) : 32'd0;
    end
  end

  // carry-save tree, 16 rows to 2
  always_comb begin
    for (int group = 0; group < 5; group++) begin
      {level1[2 * group], level1[2 * group + 1]} = compress(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
    end
    level1[10] = partial[15];
    for (int group = 0; group < 3; group++) begin
      {level2[2 * group], level2[2 * group + 1]} = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int group = 0; group < 2; group++) begin
      {level3[2 * group], level3[2 * group + 1]} = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      {level4[2 * group], level4[2 * group + 1]} = compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    product_rows = compress(level5[0], level5[1], level5[2]);
  end

  // delta mod 4092, using 4096 = 4 (mod 4092)
  assign delta_folded = {1'b0, delta[11:0]} + {7'd0, delta[15:12], 2'd0};
  assign delta_wrapped = delta_folded - 13'd4092;

  always_ff @(posedge clk) begin
    product_sum <= product_rows[63:32];
    product_carry <= product_rows[31:0];
    code_offset <= delta_wrapped[12] ? delta_folded[11:0] : delta_wrapped[11:0];
  end

  // CARRIER AND CODE PHASE (CYCLE 9)

  logic [31:0] carrier;
  logic [11:0] code_phase;
  logic [12:0] code_difference;

  // Strobes of cycles 7 to 9 are added here as one increment, which the strobe spacing allows.
  assign code_difference = {1'b0, det_code_phase} - {1'b0, code_offset};

  always_ff @(posedge clk) begin
    carrier <= add_epoch(product_sum, product_carry, step, pending | epoch_strobe);
    code_phase <= code_difference[12] ? code_difference[11:0] + 12'd4092 : code_difference[11:0];
  end

  // HOLDING QUEUE AND PORT (CYCLE 10)

  record_t fresh;
  record_t fresh_next;
  record_t queue [2];
  record_t queue_next [2];
  logic    queue_valid [2];
  logic    send;
  logic    leave;
  logic    enter;
  logic    full_drop;
  logic    credit_taken;

  assign fresh = '{
    sat:        det_sat,
    prn:        det_prn,
    lane:       det_lane,
    target:     target,
    code_phase: code_phase,
    carrier:    carrier,
    step:       step,
    power:      det_power,
    tag:        det_tag
  };

  assign fresh_next = advance_record(fresh, epoch_strobe);
  assign queue_next[0] = advance_record(queue[0], epoch_strobe);
  assign queue_next[1] = advance_record(queue[1], epoch_strobe);

  assign send = (credits != 4'd0) & (queue_valid[0] | stage9);
  assign leave = send & queue_valid[0];
  assign enter = stage9 & ~(send & ~queue_valid[0]);
  assign full_drop = enter & ~leave & queue_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else if (leave) begin
      queue_valid[0] <= queue_valid[1] | enter;
      queue_valid[1] <= queue_valid[1] & enter;
    end else begin
      queue_valid[0] <= queue_valid[0] | enter;
      queue_valid[1] <= queue_valid[1] | (queue_valid[0] & enter);
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      queue[0] <= queue_valid[1] ? queue_next[1] : fresh_next;
      queue[1] <= fresh_next;
    end else begin
      queue[0] <= queue_valid[0] ? queue_next[0] : fresh_next;
      queue[1] <= queue_valid[1] ? queue_next[1] : fresh_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_valid <= 1'b0;
      ho_count <= '0;
      record_dropped <= 1'b0;
    end else begin
      ho_valid <= send;
      record_dropped <= (det_valid & ~accepted) | full_drop;
      if (send) begin
        ho_count <= ho_count + 32'd1;
      end

      // checks
      strobes_spaced: assert (!(epoch_strobe && ($past(epoch_strobe, 1) || $past(epoch_strobe, 2))));
      one_detection_in_flight: assert (!(det_valid && (stage7 || stage8 || stage9)));

      // A detection with a credit and an empty queue reaches the port in cycle 11, inside the limit of 14.
      // ho_ready stands in for the reset, since it is low in any cycle that a reset touched.
      handover_latency: assert (ho_valid || !($past(accepted && (credits != 4'd0) && !queue_valid[0], 4) && $past(ho_ready, 1) && $past(ho_ready, 2) && $past(ho_ready, 3) && ho_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ho_data <= queue_valid[0] ? queue_next[0] : fresh_next;
    end
  end

  // CREDITS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_ready <= 1'b0;
      credit_taken <= 1'b0;
      credits <= '0;
      credit_overflow <= 1'b0;
    end else begin
      ho_ready <= 1'b1;
      credit_taken <= ho_credit & ho_ready;
      if (credit_taken && !send && credits != 4'd15) begin
        credits <= credits + 4'd1;
      end else if (!credit_taken && send) begin
        credits <= credits - 4'd1;
      end
      if (credit_taken && !send && credits == 4'd15) begin
        credit_overflow <= 1'b1;
      end else if (credit_overflow_clear) begin
        credit_overflow <= 1'b0;
      end
    end
  end

endmodule
