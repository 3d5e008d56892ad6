// Unit testbench of the aiding port and the satellite store through a core reset, wired as in the top.
`timescale 1ns/1ps
module aiding_reset_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam int  RESET_CYCLES = 15;    // edges with the port low, 130 ns against the specification's 123 ns
  localparam int  SETTLE_CYCLES = 8;
  localparam int  FIRST_OFFSET = -3;
  localparam int  LAST_OFFSET = 3;
  localparam int  WITHDRAW_AFTER = 2;   // cycles a message waits for the port before the master drops it
  localparam int  NO_HANDSHAKE = 1000;

  // PINS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_rst_sync_n;

  logic        aid_valid = 1'b0;
  logic        aid_ready;
  logic        aid_ready_q;
  logic [63:0] aid_data = '0;
  logic        aid_write_valid;
  logic [7:0]  aid_write_addr;
  logic [63:0] aid_write_data;
  logic        aid_write_grant;

  logic        sched_read_grant;
  logic        sched_read_done;
  logic [63:0] sched_read_data;

  logic        sat_write_request = 1'b0;
  logic        sat_read_request = 1'b0;
  logic [7:0]  sat_addr = '0;
  logic [63:0] sat_wdata = '0;
  logic        sat_busy;
  logic [63:0] sat_rdata;

  logic        satellite_enable;
  logic        satellite_write;
  logic [7:0]  satellite_addr;
  logic [63:0] satellite_wdata;
  logic [63:0] satellite_rdata;

  // DESIGN
  // The same connections as in reacq_top: the port's ready and the memory's
  // enable are gated by the reset port, everything else takes the
  // synchronized reset. The scheduler is left out, so it never reads.
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  assign aid_ready = aid_ready_q & core_rst_n;

  aiding_port u_aiding (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .aid_valid       (aid_valid),
    .aid_ready       (aid_ready_q),
    .aid_data        (aid_data),
    .aid_write_valid (aid_write_valid),
    .aid_write_addr  (aid_write_addr),
    .aid_write_data  (aid_write_data),
    .aid_write_grant (aid_write_grant)
  );

  satellite_store u_store (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .aid_write_valid   (aid_write_valid),
    .aid_write_addr    (aid_write_addr),
    .aid_write_data    (aid_write_data),
    .aid_write_grant   (aid_write_grant),
    .sched_read_valid  (1'b0),
    .sched_read_addr   (8'h00),
    .sched_read_grant  (sched_read_grant),
    .sched_read_done   (sched_read_done),
    .sched_read_data   (sched_read_data),
    .sat_write_request (sat_write_request),
    .sat_read_request  (sat_read_request),
    .sat_addr          (sat_addr),
    .sat_wdata         (sat_wdata),
    .sat_busy          (sat_busy),
    .sat_rdata         (sat_rdata),
    .ram_enable        (satellite_enable),
    .ram_write         (satellite_write),
    .ram_addr          (satellite_addr),
    .ram_wdata         (satellite_wdata),
    .ram_rdata         (satellite_rdata)
  );

  sram_1p_256x64 u_satellite_ram (
    .clk    (core_clk),
    .enable (satellite_enable & core_rst_n),
    .write  (satellite_write),
    .addr   (satellite_addr),
    .wdata  (satellite_wdata),
    .rdata  (satellite_rdata)
  );

  initial begin
    forever begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  // CHECKS
  int failed_checks = 0;
  int edge_count = 0;
  int offset = 0;
  bit armed = 1'b0;       // set after the power-up reset
  int handover_edge;      // edge of the port handshake, counted from the first edge after the port falls
  int fall_edge;

  task automatic fail(input string check_name, input string detail);
    $display("FAIL %s offset %0d at cycle %0d: %s", check_name, offset, edge_count, detail);
    failed_checks++;
  endtask

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // The store's own request, ahead of the gate at the memory. A store in
  // reset holds no request.
  always @(posedge core_clk) begin
    if (armed && core_rst_sync_n === 1'b0 && satellite_enable !== 1'b0) begin
      fail("store_idle_in_reset", $sformatf("memory request %b (aid_write_valid %b) with the store in reset",
                                            satellite_enable, aid_write_valid));
    end
  end

  always @(posedge core_clk) begin
    if (armed && core_rst_n === 1'b0 && aid_ready !== 1'b0) begin
      fail("ready_low_in_reset", $sformatf("aid_ready %b with core_rst_n low", aid_ready));
    end
  end

  always @(posedge core_clk) begin
    if (armed && aid_valid === 1'b1 && aid_ready === 1'b1 && handover_edge == NO_HANDSHAKE) begin
      handover_edge = edge_count - fall_edge;
    end
  end

  // SOFTWARE ACCESS
  task automatic software_write(input logic [7:0] address, input logic [63:0] data);
    @(negedge core_clk);
    sat_addr = address;
    sat_wdata = data;
    sat_write_request = 1'b1;
    @(negedge core_clk);
    sat_write_request = 1'b0;
    while (sat_busy !== 1'b0) @(negedge core_clk);
  endtask

  task automatic software_read(input logic [7:0] address, output logic [63:0] data);
    @(negedge core_clk);
    sat_addr = address;
    sat_read_request = 1'b1;
    @(negedge core_clk);
    sat_read_request = 1'b0;
    while (sat_busy !== 1'b0) @(negedge core_clk);
    data = sat_rdata;
  endtask

  // ONE RESET
  // The master raises a message at the negedge before edge `offset` (edge 0
  // is the first after the port falls). It drops the message when the port
  // takes it, or WITHDRAW_AFTER edges after edge 0 or after its first edge,
  // whichever is later, and never sends it again. Offset 1 puts the port
  // register's own handshake on the edge at which the synchronized reset
  // falls.
  task automatic reset_with_message(input logic [7:0] address);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] read_word;
    logic [63:0] expected;
    int edge_number;

    old_word = {8'h00, 24'h0B_0000, 32'(address)};
    new_word = {8'h00, 24'hA1_D000, 32'(address)};
    software_write(address, old_word);
    software_read(address, read_word);
    if (read_word !== old_word) begin
      fail("old_word", $sformatf("word %02h reads %h before the reset, wrote %h", address, read_word, old_word));
    end

    handover_edge = NO_HANDSHAKE;
    repeat (2) @(negedge core_clk);
    fall_edge = edge_count + (offset < 0 ? -offset : 0);
    for (edge_number = (offset < 0 ? offset : 0); edge_number < RESET_CYCLES; edge_number++) begin
      if (edge_number == offset) begin
        aid_valid = 1'b1;
        aid_data = {address, new_word[55:0]};
      end
      if (edge_number == 0) begin
        #1;
        core_rst_n = 1'b0;
      end
      @(posedge core_clk);
      #1;
      if (aid_valid && (handover_edge != NO_HANDSHAKE || edge_number >= (offset > 0 ? offset : 0) + WITHDRAW_AFTER)) begin
        aid_valid = 1'b0;
      end
      @(negedge core_clk);
    end
    aid_valid = 1'b0;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    if (aid_ready !== 1'b1) begin
      fail("ready_after_reset", $sformatf("aid_ready %b %0d cycles after the release", aid_ready, SETTLE_CYCLES));
    end

    // A message taken at the port is written when the port is still high at
    // the next edge, which is edge -1 at the latest.
    expected = handover_edge <= -2 ? new_word : old_word;
    software_read(address, read_word);
    if (read_word !== expected) begin
      fail("word_after_reset", $sformatf("word %02h reads %h, expected %h", address, read_word, expected));
    end
    if (handover_edge == NO_HANDSHAKE) begin
      $display("offset %0d: no handshake at the port, word %02h reads %h", offset, address, read_word);
    end else begin
      $display("offset %0d: handshake at edge %0d, word %02h reads %h", offset, handover_edge, address, read_word);
    end
  endtask

  // SEQUENCE
  logic [63:0] word;

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    armed = 1'b1;

    for (offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      reset_with_message(8'h40 + 8'(offset - FIRST_OFFSET));
    end

    // Memory and port after the resets
    aid_valid = 1'b1;
    aid_data = {8'h5F, 56'h00C0_FFEE};
    do @(negedge core_clk); while (!(aid_ready === 1'b1));
    @(negedge core_clk);
    aid_valid = 1'b0;
    software_read(8'h5F, word);
    if (word !== 64'h00C0_FFEE) begin
      fail("message_after_resets", $sformatf("word 5f reads %h", word));
    end

    if (failed_checks == 0) begin
      $display("PASS aiding_reset_tb");
    end else begin
      $display("FAIL aiding_reset_tb: %0d checks failed", failed_checks);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL aiding_reset_tb: time-out");
    $finish;
  end

endmodule
