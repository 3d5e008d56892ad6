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

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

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
