// Unit testbench of the aiding port and the satellite store arbitration.
`timescale 1ns/1ps
module satellite_store_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        aid_valid = 1'b0;
  logic        aid_ready;
  logic [63:0] aid_data = '0;
  logic        aid_write_valid;
  logic [7:0]  aid_write_addr;
  logic [63:0] aid_write_data;
  logic        aid_write_grant;

  logic        sched_read_valid = 1'b0;
  logic [7:0]  sched_read_addr = '0;
  logic        sched_read_grant;
  logic        sched_read_done;
  logic [63:0] sched_read_data;

  logic        sat_write_request = 1'b0;
  logic        sat_read_request = 1'b0;
  logic [7:0]  sat_addr = '0;
  logic [63:0] sat_wdata = '0;
  logic        sat_busy;
  logic [63:0] sat_rdata;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  int errors = 0;
  int accepted = 0;
  logic [63:0] last_sched_data;
  int sched_done_count = 0;

  aiding_port u_aiding_port (.*);
  satellite_store dut (.*);

  sram_1p_256x64 u_satellite_ram (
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
    if (aid_valid && aid_ready) begin
      accepted <= accepted + 1;
    end
    if (sched_read_done) begin
      last_sched_data <= sched_read_data;
      sched_done_count <= sched_done_count + 1;
    end
  end

  // The port has no collision logic in the macro, so one access a cycle is all it may see.
  always @(posedge clk) begin
    if (rst_n && ram_enable && ram_write && (ram_addr === 8'hxx)) begin
      $display("FAIL unknown write address");
      errors++;
    end
  end

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s at %0t: got %h expected %h", name, $time, seen, expected);
      errors++;
    end
  endtask

  task automatic software_write(input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    sat_addr = address;
    sat_wdata = data;
    sat_write_request = 1'b1;
    @(negedge clk);
    sat_write_request = 1'b0;
    while (sat_busy) @(negedge clk);
  endtask

  task automatic software_read(input logic [7:0] address, output logic [63:0] data);
    @(negedge clk);
    sat_addr = address;
    sat_read_request = 1'b1;
    @(negedge clk);
    sat_read_request = 1'b0;
    while (sat_busy) @(negedge clk);
    data = sat_rdata;
  endtask

  task automatic expect_word(input string name, input logic [7:0] address, input logic [63:0] expected);
    logic [63:0] data;
    software_read(address, data);
    check(name, data, expected);
  endtask

  // Sends one message; the store writes it in the cycle after the port takes it.
  task automatic aid_send(input logic [63:0] message);
    @(negedge clk);
    aid_valid = 1'b1;
    aid_data = message;
    while (!aid_ready) @(negedge clk);
    @(negedge clk);
    aid_valid = 1'b0;
  endtask

  logic [63:0] data;
  int start_cycle;
  int cycles;

  initial begin
    // READY LOW IN RESET
    aid_valid = 1'b1;
    repeat (3) @(negedge clk);
    check("aid_ready in reset", {63'd0, aid_ready}, 64'd0);
    check("nothing taken in reset", 64'(accepted), 64'd0);
    aid_valid = 1'b0;
    rst_n = 1'b1;

    // AIDING WRITES AND THROUGHPUT
    aid_send({4'd3, 4'd0, 56'h12_3456_789A_BCDE});
    expect_word("aiding word", 8'h30, {8'h00, 56'h12_3456_789A_BCDE});
    @(negedge clk);
    aid_valid = 1'b1;
    start_cycle = accepted;
    for (int i = 0; i < 20; i++) begin
      aid_data = {4'd5, 4'(i % 16), 56'(i * 32'h0101_0101)};
      @(negedge clk);
    end
    aid_valid = 1'b0;
    check("one message in two cycles", 64'(accepted - start_cycle), 64'd10);
    expect_word("stream word", 8'h52, {8'h00, 56'(18 * 32'h0101_0101)});
    software_write(8'hFF, 64'hFFEE_DDCC_BBAA_9988);
    expect_word("full software word", 8'hFF, 64'hFFEE_DDCC_BBAA_9988);

    // AIDING WRITE MEETS SCHEDULER READ
    software_write(8'h70, 64'h1111);
    @(negedge clk);
    aid_valid = 1'b1;
    aid_data = {4'd7, 4'd0, 56'h2222};
    @(negedge clk);
    aid_valid = 1'b0;
    sched_read_valid = 1'b1;
    sched_read_addr = 8'h70;
    check("aiding wins the cycle", {62'd0, aid_write_grant, sched_read_grant}, 64'b10);
    @(negedge clk);
    check("scheduler granted next", {63'd0, sched_read_grant}, 64'd1);
    @(negedge clk);
    sched_read_valid = 1'b0;
    repeat (2) @(negedge clk);
    check("scheduler read sees the aiding write", last_sched_data, 64'h2222);

    // AIDING WRITE MEETS SOFTWARE WRITE
    @(negedge clk);
    aid_valid = 1'b1;
    aid_data = {4'd7, 4'd1, 56'hA1D};
    sat_addr = 8'h71;
    sat_wdata = 64'h50F7;
    sat_write_request = 1'b1;
    @(negedge clk);
    aid_valid = 1'b0;
    sat_write_request = 1'b0;
    check("both wait in one cycle", {62'd0, aid_write_valid, sat_busy}, 64'b11);
    check("aiding first", {63'd0, aid_write_grant}, 64'd1);
    while (sat_busy) @(negedge clk);
    expect_word("software write lands last", 8'h71, 64'h50F7);

    // AIDING WRITE MEETS SOFTWARE READ
    @(negedge clk);
    aid_valid = 1'b1;
    aid_data = {4'd7, 4'd1, 56'hBEEF};
    sat_addr = 8'h71;
    sat_read_request = 1'b1;
    @(negedge clk);
    aid_valid = 1'b0;
    sat_read_request = 1'b0;
    while (sat_busy) @(negedge clk);
    check("software read sees the aiding write", sat_rdata, 64'hBEEF);

    // SCHEDULER READ MEETS SOFTWARE WRITE
    software_write(8'h72, 64'h0DD);
    @(negedge clk);
    sat_addr = 8'h72;
    sat_wdata = 64'hE7E7;
    sat_write_request = 1'b1;
    @(negedge clk);
    sat_write_request = 1'b0;
    sched_read_valid = 1'b1;
    sched_read_addr = 8'h72;
    @(negedge clk);
    sched_read_valid = 1'b0;
    repeat (3) @(negedge clk);
    check("scheduler read before the software write", last_sched_data, 64'h0DD);
    expect_word("software write after the read", 8'h72, 64'hE7E7);

    // WRITE AND READ TOGETHER, AND A COMMAND WHILE BUSY
    software_write(8'h45, 64'hAAAA);
    @(negedge clk);
    sat_addr = 8'h44;
    sat_wdata = 64'h4444_0000_4444;
    sat_write_request = 1'b1;
    sat_read_request = 1'b1;
    @(negedge clk);
    sat_write_request = 1'b0;
    sat_read_request = 1'b0;
    sat_addr = 8'h45;
    sat_wdata = 64'h5555;
    sat_write_request = 1'b1;
    @(negedge clk);
    sat_write_request = 1'b0;
    while (sat_busy) @(negedge clk);
    check("write then read", sat_rdata, 64'h4444_0000_4444);
    expect_word("command while busy ignored", 8'h45, 64'hAAAA);

    // SOFTWARE WAITS BEHIND A STREAM
    @(negedge clk);
    aid_valid = 1'b1;
    aid_data = {4'd9, 4'd9, 56'h99};
    sat_addr = 8'h30;
    sat_read_request = 1'b1;
    @(negedge clk);
    sat_read_request = 1'b0;
    cycles = 0;
    while (sat_busy && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    aid_valid = 1'b0;
    check("software served during a stream", {63'd0, cycles < 6}, 64'd1);
    check("read during a stream", sat_rdata, {8'h00, 56'h12_3456_789A_BCDE});

    // CORE RESET WITH A MESSAGE HELD
    @(negedge clk);
    aid_valid = 1'b1;
    aid_data = {4'd1, 4'd1, 56'h77};
    @(negedge clk);
    aid_valid = 1'b0;
    #1;
    rst_n = 1'b0;
    #1;
    check("aid_ready low at reset", {63'd0, aid_ready}, 64'd0);
    check("no request in reset", {62'd0, aid_write_valid, sat_busy}, 64'd0);
    check("SAT_RDATA cleared", sat_rdata, 64'd0);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("aid_ready after reset", {63'd0, aid_ready}, 64'd1);
    aid_send({4'd1, 4'd2, 56'h88});
    expect_word("first message after reset", 8'h12, 64'h88);

    if (errors == 0) begin
      $display("PASS satellite_store_tb");
    end else begin
      $fatal(1, "FAIL satellite_store_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL satellite_store_tb: timeout");
  end

endmodule
