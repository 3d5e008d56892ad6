// Unit testbench of the window planner against its equations.
`timescale 1ns/1ps
module window_planner_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        plan_start = 1'b0;
  logic [31:0] epoch_count = '0;
  logic [31:0] dropout_epoch = '0;
  logic [11:0] code_base = '0;
  logic [7:0]  doppler_base = '0;
  logic [15:0] jerk = '0;
  logic [15:0] code_rate = '0;
  logic        plan_done;
  logic [10:0] code_half_width;
  logic [7:0]  doppler_half_width;

  int errors = 0;

  window_planner dut (.*);

  // CASE AND VERDICT
  string case_name = "";
  int    failed_checks = 0;
  int    failures[string];

  function automatic void fail(input string check_name, input string detail);
    if (!failures.exists(check_name)) begin
      failures[check_name] = 0;
      failed_checks++;
      $display("FAIL %s %s at %0t ns: %s", case_name, check_name, $time, detail);
    end
    failures[check_name]++;
  endfunction

  initial begin
    forever begin
      #5 clk = ~clk;
    end
  end

  task automatic check(input string name, input longint seen, input longint expected);
    if (seen != expected) begin
      $display("FAIL %s: got %0d expected %0d (epoch %0d, dropout %0d, jerk %0d, code_rate %0d, bases %0d %0d)",
               name, seen, expected, epoch_count, dropout_epoch, jerk, code_rate, code_base, doppler_base);
      errors++;
    end
  endtask

  task automatic plan_and_check();
    longint elapsed;
    longint d;
    longint wd;
    longint wc;
    int latency = 0;
    elapsed = longint'(signed'(epoch_count - dropout_epoch));
    d = elapsed < 0 ? 0 : (elapsed > 4095 ? 4095 : elapsed);
    wd = doppler_base + ((longint'(jerk) * d * d) >> 16);
    wd = wd > 255 ? 255 : wd;
    wc = code_base + ((longint'(code_rate) * d) >> 8);
    wc = wc > 2046 ? 2046 : wc;
    @(negedge clk);
    plan_start = 1'b1;
    @(negedge clk);
    plan_start = 1'b0;
    while (!plan_done && latency < 100) begin
      @(negedge clk);
      latency++;
    end
    check("latency", latency + 1, 51);
    check("doppler half-width", doppler_half_width, wd);
    check("code half-width", code_half_width, wc);
  endtask

  // SAMPLING
  // WINDOW and GROWTH are written during a plan, GROWTH 14 cycles after
  // WINDOW, at every offset from before plan_start to after plan_done, with
  // a dropout of 4 ms. The widths must be those of the values held at one
  // instant: both old, WINDOW new with GROWTH old, or both new. The first
  // set of values is the one of the fault report. In it a late doppler_base
  // alone gives the widths of both new values, so a second set changes every
  // field, which makes each field's sampling instant show.
  localparam int PLAN_CYCLES = 51;
  localparam int GROWTH_DELAY = 14;
  localparam bit [31:0] WINDOW_OLD [2] = '{32'h0002_0009, 32'h0002_0009};
  localparam bit [31:0] GROWTH_OLD [2] = '{32'h008C_0002, 32'h008C_0002};
  localparam bit [31:0] WINDOW_NEW [2] = '{32'h0006_000A, 32'h0014_0028};
  localparam bit [31:0] GROWTH_NEW [2] = '{32'h0043_0000, 32'h0400_3000};

  task automatic write_window(input bit [31:0] value);
    code_base = value[11:0];
    doppler_base = value[23:16];
  endtask

  task automatic write_growth(input bit [31:0] value);
    jerk = value[15:0];
    code_rate = value[31:16];
  endtask

  // Wc and Wd of the specification for one pair of register values
  function automatic longint code_width(input bit [31:0] window, input bit [31:0] growth, input longint d);
    longint width;
    width = window[11:0] + ((longint'(growth[31:16]) * d) >> 8);
    return (width > 2046) ? 2046 : width;
  endfunction

  function automatic longint doppler_width(input bit [31:0] window, input bit [31:0] growth, input longint d);
    longint width;
    width = window[23:16] + ((longint'(growth[15:0]) * d * d) >> 16);
    return (width > 255) ? 255 : width;
  endfunction

  task automatic plan_with_writes(input int set, input int window_cycle, output longint code_seen, output longint doppler_seen,
                                  output bit done);
    write_window(WINDOW_OLD[set]);
    write_growth(GROWTH_OLD[set]);
    done = 1'b0;
    repeat (4) @(negedge clk);

    // cycle 0 raises plan_start
    for (int cycle = -2 * GROWTH_DELAY; cycle < 2 * PLAN_CYCLES; cycle++) begin
      if (cycle == window_cycle) begin
        write_window(WINDOW_NEW[set]);
      end
      if (cycle == window_cycle + GROWTH_DELAY) begin
        write_growth(GROWTH_NEW[set]);
      end
      plan_start = (cycle == 0);
      @(negedge clk);
      if (plan_done && !done) begin
        done = 1'b1;
        code_seen = code_half_width;
        doppler_seen = doppler_half_width;
      end
    end
  endtask

  task automatic run_sampling();
    longint d;
    longint code_plans[3];
    longint doppler_plans[3];
    int plans;
    int mixed;
    d = 4;
    epoch_count = 32'd1004;
    dropout_epoch = 32'd1000;
    plans = 0;
    mixed = 0;
    for (int set = 0; set < 2; set++) begin
      code_plans[0] = code_width(WINDOW_OLD[set], GROWTH_OLD[set], d);
      doppler_plans[0] = doppler_width(WINDOW_OLD[set], GROWTH_OLD[set], d);
      code_plans[1] = code_width(WINDOW_NEW[set], GROWTH_OLD[set], d);
      doppler_plans[1] = doppler_width(WINDOW_NEW[set], GROWTH_OLD[set], d);
      code_plans[2] = code_width(WINDOW_NEW[set], GROWTH_NEW[set], d);
      doppler_plans[2] = doppler_width(WINDOW_NEW[set], GROWTH_NEW[set], d);
      for (int window_cycle = -GROWTH_DELAY - 2; window_cycle <= PLAN_CYCLES + 5; window_cycle++) begin
        longint code_seen;
        longint doppler_seen;
        bit done;
        bit single;
        plan_with_writes(set, window_cycle, code_seen, doppler_seen, done);
        plans++;
        if (!done) begin
          fail("plan_done", $sformatf("no plan_done with WINDOW written at cycle %0d", window_cycle));
          continue;
        end
        single = 1'b0;
        for (int k = 0; k < 3; k++) begin
          single |= (code_seen == code_plans[k]) && (doppler_seen == doppler_plans[k]);
        end
        if (!single) begin
          mixed++;
          fail("single_sampling", $sformatf("set %0d: WINDOW written at cycle %0d of the plan and GROWTH at %0d give Wc %0d and Wd %0d, where the values of one instant give %0d and %0d, %0d and %0d, or %0d and %0d",
               set, window_cycle, window_cycle + GROWTH_DELAY, code_seen, doppler_seen, code_plans[0], doppler_plans[0],
               code_plans[1], doppler_plans[1], code_plans[2], doppler_plans[2]));
        end
      end
    end
    $display("sampling: %0d of %0d plans with widths from no single instant", mixed, plans);
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    if ($value$plusargs("case=%s", case_name)) begin
      case (case_name)
        "sampling": run_sampling();
        default: $fatal(1, "FAIL window_planner_tb: unknown case %s", case_name);
      endcase
      if (failed_checks == 0) begin
        $display("PASS window_planner_tb %s", case_name);
      end else begin
        $display("FAIL window_planner_tb %s: %0d checks failed", case_name, failed_checks);
      end
      $finish;
    end

    // CORNERS
    epoch_count = 32'd5000;
    dropout_epoch = 32'd5000;
    plan_and_check();
    dropout_epoch = 32'd5001;
    jerk = 16'hFFFF;
    code_rate = 16'hFFFF;
    plan_and_check();
    dropout_epoch = 32'd0;
    plan_and_check();
    epoch_count = 32'h8000_0000;
    dropout_epoch = 32'h7FFF_FFF0;
    jerk = 16'd1;
    code_rate = 16'd1;
    code_base = 12'd4095;
    doppler_base = 8'd200;
    plan_and_check();
    epoch_count = 32'd10;
    dropout_epoch = 32'hFFFF_FFF0;
    plan_and_check();
    epoch_count = 32'd4105;
    dropout_epoch = 32'd10;
    jerk = 16'd4;
    code_base = 12'd0;
    doppler_base = 8'd0;
    code_rate = 16'd127;
    plan_and_check();

    // RANDOM
    for (int i = 0; i < 2000; i++) begin
      epoch_count = $urandom();
      dropout_epoch = ($urandom_range(0, 3) == 0) ? $urandom() : epoch_count - $urandom_range(0, 5000);
      jerk = ($urandom_range(0, 1) == 0) ? 16'($urandom_range(0, 64)) : 16'($urandom());
      code_rate = 16'($urandom());
      code_base = 12'($urandom());
      doppler_base = 8'($urandom());
      plan_and_check();
    end

    if (errors == 0) begin
      $display("PASS window_planner_tb");
    end else begin
      $fatal(1, "FAIL window_planner_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
