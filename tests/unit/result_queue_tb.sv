// Unit testbench of the result queue with its RAM wrapper and the kit model.
`timescale 1ns/1ps
module result_queue_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rq_push = 1'b0;
  logic [63:0] rq_data = '0;
  logic        result_pop = 1'b0;
  logic [6:0]  result_count;
  logic [63:0] result_head;
  logic        queue_nonempty;
  logic        queue_full;
  logic        queue_overflow;
  logic        head_valid;
  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  logic [63:0] model[$];
  int errors = 0;
  int overflows = 0;
  int quiet = 0;
  logic [63:0] serial = 64'h1000;

  result_queue dut (.*);

  sram_1p_64x64 u_result_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  initial begin
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    overflows <= overflows + int'(queue_overflow);
  end

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s at %0t: got %h expected %h", name, $time, seen, expected);
      errors++;
    end
  endtask

  // A valid head is the oldest record, and the head reads 0 while none is held.
  task automatic check_head(input string name);
    if (head_valid === 1'b1) begin
      check({name, " valid head"}, result_head, model.size() > 0 ? model[0] : 64'hX);
    end else begin
      check({name, " head_valid"}, {63'd0, head_valid}, 64'd0);
      check({name, " head without a valid head"}, result_head, 64'd0);
    end
  endtask

  // One cycle of traffic, applied before the rising edge and mirrored in the model.
  task automatic step(input bit push, input bit pop);
    logic [63:0] record;
    @(negedge clk);
    record = {serial[31:0], ~serial[31:0]};
    serial++;
    rq_push = push;
    rq_data = record;
    result_pop = pop;
    @(negedge clk);
    rq_push = 1'b0;
    result_pop = 1'b0;
    if (pop && model.size() > 0) begin
      void'(model.pop_front());
    end
    if (push && (model.size() < 64)) begin
      model.push_back(record);
    end
    check_head("step");
  endtask

  task automatic settle_and_check(input string name);
    repeat (3) @(negedge clk);
    check({name, " count"}, {57'd0, result_count}, 64'(model.size()));
    check({name, " head"}, result_head, model.size() > 0 ? model[0] : 64'd0);
    check({name, " full"}, {63'd0, queue_full}, {63'd0, model.size() == 64});
    check({name, " nonempty"}, {63'd0, queue_nonempty}, {63'd0, model.size() != 0});
    check({name, " head_valid"}, {63'd0, head_valid}, {63'd0, model.size() != 0});
  endtask

  int overflows_before;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    settle_and_check("after reset");

    // HEAD AFTER A PUSH INTO THE EMPTY QUEUE
    @(negedge clk);
    rq_push = 1'b1;
    rq_data = 64'hAAAA_0000_0000_0001;
    @(negedge clk);
    rq_push = 1'b0;
    model.push_back(64'hAAAA_0000_0000_0001);
    check("count right after push", {57'd0, result_count}, 64'd1);
    check("no valid head one cycle after the push", {63'd0, head_valid}, 64'd0);
    check_head("one cycle after the push");
    @(negedge clk);
    check("no valid head two cycles after the push", {63'd0, head_valid}, 64'd0);
    check_head("two cycles after the push");
    @(negedge clk);
    check("valid head three cycles after the push", {63'd0, head_valid}, 64'd1);
    check("head three cycles after the push", result_head, 64'hAAAA_0000_0000_0001);

    // POP OF AN EMPTY QUEUE AND PUSH WITH POP AT ONE RECORD
    step(1'b1, 1'b1);
    settle_and_check("push and pop at one record");
    step(1'b0, 1'b1);
    settle_and_check("pop to empty");
    step(1'b0, 1'b1);
    settle_and_check("pop of empty");
    step(1'b1, 1'b1);
    settle_and_check("push and pop of empty");

    // FILL, OVERFLOW, AND PUSH WITH POP WHEN FULL
    while (model.size() < 64) begin
      step(1'b1, 1'b0);
    end
    settle_and_check("full");
    overflows_before = overflows;
    step(1'b1, 1'b0);
    settle_and_check("push when full");
    check("overflow pulse", 64'(overflows - overflows_before), 64'd1);
    overflows_before = overflows;
    step(1'b1, 1'b1);
    settle_and_check("push and pop when full");
    check("no overflow with pop", 64'(overflows - overflows_before), 64'd0);
    while (model.size() > 0) begin
      step(1'b0, 1'b1);
      settle_and_check("drain");
    end

    // RANDOM TRAFFIC
    for (int i = 0; i < 4000; i++) begin
      bit push;
      bit pop;
      push = ($urandom_range(0, 99) < 45);
      pop = ($urandom_range(0, 99) < 40);
      step(push, pop);
      check("random count", {57'd0, result_count}, 64'(model.size()));
      quiet = (push || pop) ? 0 : quiet + 1;
      if (quiet >= 2 && model.size() > 0) begin
        check("random head", result_head, model[0]);
      end
    end

    // CORE RESET IN MID-TRAFFIC
    step(1'b1, 1'b0);
    @(negedge clk);
    rq_push = 1'b1;
    #2;
    rst_n = 1'b0;
    #1;
    check("count in reset", {57'd0, result_count}, 64'd0);
    check("head in reset", result_head, 64'd0);
    check("head_valid in reset", {63'd0, head_valid}, 64'd0);
    @(negedge clk);
    rq_push = 1'b0;
    rst_n = 1'b1;
    model.delete();
    step(1'b1, 1'b0);
    settle_and_check("first push after reset");

    if (errors == 0) begin
      $display("PASS result_queue_tb");
    end else begin
      $fatal(1, "FAIL result_queue_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL result_queue_tb: timeout");
  end

endmodule
