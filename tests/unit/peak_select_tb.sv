// Cross-lane choice, ties, lane masks and context order of peak selection.
module peak_select_tb;

  // DUT

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       pk_valid = '0;
  logic [3:0][15:0] pk_power = '0;
  logic [3:0][4:0]  pk_phase = '0;
  logic [3:0][3:0]  pk_bin = '0;
  logic [3:0]       lane_active = 4'hF;
  logic [15:0]      threshold = '0;
  logic             ctx_valid = 1'b0;
  logic [3:0]       ctx_sat = '0;
  logic [5:0]       ctx_prn = '0;
  logic [11:0]      ctx_code_phase = '0;
  logic [31:0]      ctx_doppler = '0;
  logic [7:0]       ctx_tag = '0;
  logic [31:3]      ctx_window_start = '0;

  logic             dwell_done;
  logic             rq_push;
  logic [63:0]      rq_data;
  logic             det_valid;
  logic [1:0]       det_lane;
  logic [3:0]       det_sat;
  logic [5:0]       det_prn;
  logic [11:0]      det_code_phase;
  logic [3:0]       det_bin;
  logic [15:0]      det_power;
  logic [31:0]      det_doppler;
  logic [7:0]       det_tag;
  logic [28:0]      det_window_start;

  peak_select u_peak_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .pk_valid         (pk_valid),
    .pk_power         (pk_power),
    .pk_phase         (pk_phase),
    .pk_bin           (pk_bin),
    .lane_active      (lane_active),
    .threshold        (threshold),
    .ctx_valid        (ctx_valid),
    .ctx_sat          (ctx_sat),
    .ctx_prn          (ctx_prn),
    .ctx_code_phase   (ctx_code_phase),
    .ctx_doppler      (ctx_doppler),
    .ctx_tag          (ctx_tag),
    .ctx_window_start (ctx_window_start),
    .dwell_done       (dwell_done),
    .rq_push          (rq_push),
    .rq_data          (rq_data),
    .det_valid        (det_valid),
    .det_lane         (det_lane),
    .det_sat          (det_sat),
    .det_prn          (det_prn),
    .det_code_phase   (det_code_phase),
    .det_bin          (det_bin),
    .det_power        (det_power),
    .det_doppler      (det_doppler),
    .det_tag          (det_tag),
    .det_window_start (det_window_start)
  );

  always #5 clk = ~clk;

  // CHECKS

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL %s at %0t: %s", name, $time, detail);
      end
    end
  endfunction

  // REFERENCE

  typedef struct {
    bit [3:0]  sat;
    bit [5:0]  prn;
    bit [11:0] code_phase;
    bit [31:0] doppler;
    bit [7:0]  tag;
    bit [28:0] window_start;
  } context_t;

  typedef struct {
    bit [63:0] record;
    bit        detected;
    bit [31:0] doppler;
    bit [28:0] window_start;
  } expect_t;

  context_t  contexts [$];
  expect_t   expected [$];
  bit [10:0] dwells = 0;
  int        seen [string];

  function automatic expect_t reference(input bit [3:0] valid, input bit [3:0] active, input bit [3:0][15:0] power,
                                        input bit [3:0][4:0] phase, input bit [3:0][3:0] bin, input bit [15:0] level,
                                        input context_t dwell_context, input bit [10:0] count);
    expect_t   result;
    bit        found = 0;
    int        lane = 0;
    bit [15:0] best = 0;
    bit [11:0] code;
    for (int index = 0; index < 4; index++) begin
      if (valid[index] && active[index] && (!found || power[index] > best)) begin
        found = 1;
        best = power[index];
        lane = index;
      end
    end
    code = 12'((int'(dwell_context.code_phase) + (found ? 2 * int'(phase[lane]) : 0)) % 4092);
    result.detected = found && best >= level;
    result.record = {result.detected, 2'(lane), dwell_context.sat, dwell_context.prn, code,
                     found ? bin[lane] : 4'd0, found ? best : 16'd0, dwell_context.tag, count};
    result.doppler = dwell_context.doppler;
    result.window_start = dwell_context.window_start;
    return result;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      check("push_pulse", rq_push == dwell_done, "dwell_done differs from rq_push");
      if (rq_push) begin
        expect_t want;
        check("push_expected", expected.size() > 0, "push with no report");
        if (expected.size() > 0) begin
          want = expected.pop_front();
          check("result_record", rq_data == want.record, $sformatf("rq_data %016h expected %016h", rq_data, want.record));
          check("det_valid", det_valid == want.detected, "detection pulse");
          check("det_fields", det_lane == want.record[62:61] && det_sat == want.record[60:57] && det_prn == want.record[56:51]
                && det_code_phase == want.record[50:39] && det_bin == want.record[38:35] && det_power == want.record[34:19]
                && det_tag == want.record[18:11] && det_doppler == want.doppler && det_window_start == want.window_start,
                "detection fields");
        end
      end else begin
        check("det_quiet", !det_valid, "detection without a push");
      end
    end
  end

  // STIMULUS

  task automatic push_context();
    context_t dwell_context;
    dwell_context.sat = 4'($urandom_range(0, 15));
    dwell_context.prn = 6'($urandom_range(1, 32));
    dwell_context.code_phase = 12'($urandom_range(4040, 4091));
    if ($urandom_range(0, 1) == 1) begin
      dwell_context.code_phase = 12'($urandom_range(0, 4091));
    end
    dwell_context.doppler = $urandom();
    dwell_context.tag = 8'($urandom_range(0, 255));
    dwell_context.window_start = 29'($urandom());
    contexts.push_back(dwell_context);
    @(posedge clk);
    #1;
    ctx_valid = 1'b1;
    ctx_sat = dwell_context.sat;
    ctx_prn = dwell_context.prn;
    ctx_code_phase = dwell_context.code_phase;
    ctx_doppler = dwell_context.doppler;
    ctx_tag = dwell_context.tag;
    ctx_window_start = {dwell_context.window_start};
    @(posedge clk);
    #1;
    ctx_valid = 1'b0;
  endtask

  // Lane reports with powers from a small set, so ties and threshold equality are common.
  task automatic report(input bit [3:0][15:0] power, input bit [3:0] active, input bit [15:0] level);
    bit [3:0][4:0] phase;
    bit [3:0][3:0] bin;
    for (int lane = 0; lane < 4; lane++) begin
      phase[lane] = 5'($urandom_range(0, 31));
      bin[lane] = 4'($urandom_range(0, 15));
    end
    @(posedge clk);
    #1;
    pk_valid = 4'hF;
    pk_power = power;
    pk_phase = phase;
    pk_bin = bin;
    lane_active = active;
    threshold = level;
    dwells++;
    expected.push_back(reference(4'hF, active, power, phase, bin, level, contexts.pop_front(), dwells));
    @(posedge clk);
    #1;
    pk_valid = '0;
  endtask

  task automatic note_case(input bit [3:0][15:0] power, input bit [3:0] active);
    int strongest = -1;
    int count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (active[lane] && int'(power[lane]) > strongest) begin
        strongest = int'(power[lane]);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (active[lane] && int'(power[lane]) == strongest) begin
        count++;
      end
    end
    if (active == 0) seen["no_active_lane"]++;
    if (count >= 2) seen["tie"]++;
    if (count == 4) seen["four_way_tie"]++;
  endtask

  initial begin
    bit [3:0][15:0] power;
    bit [3:0]       active;
    bit [15:0]      level;
    int unsigned    seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // directed ties: every lane equal, and the two upper lanes equal
    push_context();
    report({16'd500, 16'd500, 16'd500, 16'd500}, 4'hF, 16'd500);
    repeat (6) @(posedge clk);
    check("four_way_tie_lane", expected.size() == 0 && rq_data[62:61] == 2'd0, "four-way tie not lane 0");
    push_context();
    report({16'd700, 16'd700, 16'd20, 16'd30}, 4'hF, 16'd701);
    repeat (6) @(posedge clk);
    check("upper_tie_lane", rq_data[62:61] == 2'd2 && !rq_data[63], "tie of lanes 2 and 3 not lane 2");
    push_context();
    report({16'd900, 16'd10, 16'd10, 16'd10}, 4'h7, 16'd10);
    repeat (6) @(posedge clk);
    check("inactive_ignored", rq_data[62:61] != 2'd3, "inactive lane 3 chosen");
    push_context();
    report({16'd900, 16'd900, 16'd900, 16'd900}, 4'h0, 16'd0);
    repeat (6) @(posedge clk);
    check("no_lane_no_detection", !rq_data[63] && rq_data[34:19] == 16'd0, "detection with no active lane");

    // random reports with three contexts ahead of the peaks
    repeat (3) push_context();
    repeat (3000) begin
      for (int lane = 0; lane < 4; lane++) begin
        power[lane] = 16'($urandom_range(0, 3) * 1000 + (($urandom_range(0, 9) == 0) ? 62535 : 0));
      end
      active = 4'($urandom_range(0, 15));
      level = 16'($urandom_range(0, 3) * 1000);
      note_case(power, active);
      report(power, active, level);
      push_context();
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
    repeat (10) @(posedge clk);

    foreach (seen[name]) begin
      $display("  %s %0d", name, seen[name]);
    end
    check("covered_ties", seen.exists("tie") && seen.exists("four_way_tie") && seen.exists("no_active_lane"), "cases not reached");
    check("all_pushed", expected.size() == 0, $sformatf("%0d records missing", expected.size()));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "peak_select_tb failed");
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $fatal(1, "peak_select_tb timed out");
  end

endmodule
