// Unit testbench of the register file: writes, reads, strobes, errors and resets.
`timescale 1ns/1ps
module axi_regs_tb;

  logic        ctl_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;

  logic        search_enable;
  logic [3:0]  lane_enable;
  logic [31:0] if_step;
  logic [7:0]  quant_threshold;
  logic [3:0]  quant_mag_shift;
  logic [10:0] snap_length;
  logic [15:0] threshold;
  logic [17:0] frame_period;
  logic [11:0] code_base;
  logic [7:0]  doppler_base;
  logic [15:0] jerk;
  logic [15:0] code_rate;
  logic [15:0] sched_mask;
  logic [31:0] timestamp_start;
  logic        if_step_written;
  logic        quant_written;
  logic        snap_length_written;
  logic        align_restart;
  logic        sat_write_request;
  logic        sat_read_request;
  logic        result_pop;
  logic [10:0] error_clear;
  logic [10:0] clears_seen = '0;
  int          clear_pulses = 0;
  logic [7:0]  sat_addr;
  logic [63:0] sat_wdata;

  logic [3:0]  lane_active = 4'h5;
  logic [3:0]  lane_dead = 4'h2;
  logic [3:0]  lane_nomark = 4'h8;
  logic        aligned = 1'b1;
  logic [3:0]  st_overflow = '0;
  logic [3:0]  st_underflow = '0;
  logic        queue_nonempty = 1'b0;
  logic        queue_full = 1'b0;
  logic        queue_overflow = 1'b0;
  logic        head_valid = 1'b1;
  logic [6:0]  result_count = 7'd3;
  logic [63:0] head_record = 64'h0123_4567_89AB_CDEF;
  logic [63:0] result_head;
  logic        search_busy = 1'b1;
  logic [31:0] dwell_count = 32'd1234;
  logic [31:0] cycle_count = 32'd99;
  logic [31:0] snap_end_word = 32'h0000_0ABC;
  logic        sat_busy = 1'b0;
  logic [63:0] sat_rdata = 64'hFEDC_BA98_7654_3210;
  logic [4:0]  ho_credits = 5'd7;
  logic        credit_overflow;
  logic        credit_event = 1'b0;
  logic        record_dropped = 1'b0;
  logic [31:0] epoch_count = 32'd77;
  logic [31:0] ho_count = 32'd5;
  logic [31:0] timestamp = 32'hDEAD_BEEF;

  int errors = 0;
  int pulses_write = 0;
  int pulses_read = 0;
  int pulses_pop = 0;
  int pulses_align = 0;

  axi_regs dut (.*);

  // The queue's head reads 0 while no valid head is held.
  assign result_head = head_valid ? head_record : 64'd0;

  // HANDOVER CREDIT FLAG
  // As the handover keeps it: set by an excess credit, cleared by
  // error_clear[9], and a set in the cycle of the clear wins.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_overflow <= 1'b0;
    end else if (credit_event) begin
      credit_overflow <= 1'b1;
    end else if (error_clear[9]) begin
      credit_overflow <= 1'b0;
    end
  end

  // CLOCKS
  // ctl_clk is core_clk divided by 2 with rising edges at the same instant.
  initial begin
    forever begin
      #5;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #5;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    pulses_write <= pulses_write + int'(sat_write_request);
    pulses_read <= pulses_read + int'(sat_read_request);
    pulses_pop <= pulses_pop + int'(result_pop);
    pulses_align <= pulses_align + int'(align_restart);
    if (error_clear != 11'd0) begin
      clears_seen <= error_clear;
      clear_pulses <= clear_pulses + 1;
    end
  end

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h expected %h", name, seen, expected);
      errors++;
    end
  endtask

  // AXI MASTER
  // order 0 sends address and data together, 1 the address first, 2 the data first.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_now;
    bit w_now;
    int wait_cycles = 0;
    @(negedge ctl_clk);
    while (!(aw_done && w_done)) begin
      axi_awvalid = !aw_done && (order != 2 || w_done);
      axi_awaddr = address;
      axi_wvalid = !w_done && (order != 1 || aw_done);
      axi_wdata = data;
      axi_wstrb = strobe;
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      @(negedge ctl_clk);
      aw_done |= aw_now;
      w_done |= w_now;
      if (++wait_cycles > 50) begin
        $display("FAIL write %h: no handshake", address);
        errors++;
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    wait_cycles = 0;
    while (!axi_bvalid && wait_cycles < 50) begin
      @(negedge ctl_clk);
      wait_cycles++;
    end
    response = axi_bresp;
    @(negedge ctl_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_cycles = 0;
    @(negedge ctl_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready && wait_cycles < 50) begin
      @(negedge ctl_clk);
      wait_cycles++;
    end
    @(negedge ctl_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid && wait_cycles < 50) begin
      @(negedge ctl_clk);
      wait_cycles++;
    end
    if (wait_cycles >= 50) begin
      $display("FAIL read %h: no response", address);
      errors++;
    end
    data = axi_rdata;
    response = axi_rresp;
    @(negedge ctl_clk);
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check($sformatf("read %h", address), {32'd0, data}, {32'd0, expected});
    check($sformatf("rresp %h", address), {62'd0, response}, {62'd0, expected_response});
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, strobe, order, response);
    check($sformatf("bresp %h", address), {62'd0, response}, {62'd0, expected_response});
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // One core cycle of an error source
  task automatic pulse(ref logic source);
    @(negedge core_clk);
    source = 1'b1;
    @(negedge core_clk);
    source = 1'b0;
  endtask

  task automatic pulse_lane(ref logic [3:0] source, input int lane);
    @(negedge core_clk);
    source[lane] = 1'b1;
    @(negedge core_clk);
    source[lane] = 1'b0;
  endtask

  // An ERROR clear with an event of the same bit in the core cycle in which
  // the clear acts. kind 0 is a lane overflow, 1 the queue overflow, 2 a
  // credit overflow.
  task automatic clear_with_event(input int bit_index, input int kind);
    fork
      expect_write(12'h00C, 32'd1 << bit_index, 4'hF, 0, 2'b00);
      begin
        wait (error_clear[bit_index]);
        case (kind)
          0: st_overflow[bit_index] = 1'b1;
          1: queue_overflow = 1'b1;
          default: credit_event = 1'b1;
        endcase
        @(posedge core_clk);
        #1;
        st_overflow = '0;
        queue_overflow = 1'b0;
        credit_event = 1'b0;
      end
    join
  endtask

  logic [31:0] data;
  logic [1:0] response;
  int written_cycles;
  int written_strobes = 0;
  int written_base;

  always @(posedge core_clk) begin
    written_strobes <= written_strobes + int'(snap_length_written);
  end

  // A result read while the head becomes valid, offset core cycles after
  // the read starts. The read returns the upper half and pops once, or
  // returns 0 and pops nothing.
  task automatic read_against_head(input logic [11:0] address, input int offset, output logic [31:0] data, output int pops);
    logic [1:0] response;
    int pops_before;
    head_valid = 1'b0;
    core_cycles(4);
    pops_before = pulses_pop;
    fork
      axi_read(address, data, response);
      begin
        repeat (offset) @(negedge core_clk);
        @(negedge core_clk);
        head_valid = 1'b1;
      end
    join
    core_cycles(4);
    pops = pulses_pop - pops_before;
    check($sformatf("rresp %h, head valid %0d cycles after the read", address, offset), {62'd0, response}, 64'd0);
  endtask

  initial begin
    // READIES LOW IN RESET
    core_cycles(4);
    check("awready in reset", {63'd0, axi_awready}, 64'd0);
    check("wready in reset", {63'd0, axi_wready}, 64'd0);
    check("arready in reset", {63'd0, axi_arready}, 64'd0);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // ACCESS IN THE FIRST CYCLE AFTER RESET
    expect_read(12'h000, 32'h4B524131, 2'b00);
    expect_read(12'h004, 32'h0000_00F0, 2'b00);
    expect_read(12'h014, 32'h0000_0418, 2'b00);
    expect_read(12'h018, 32'd1024, 2'b00);
    expect_read(12'h01C, 32'h0000_FFFF, 2'b00);
    expect_read(12'h020, 32'd32736, 2'b00);
    expect_read(12'h078, 32'd0, 2'b00);
    check("copy lane_enable", {60'd0, lane_enable}, 64'hF);
    check("copy snap_length", {53'd0, snap_length}, 64'd1024);
    check("copy timestamp_start", {32'd0, timestamp_start}, 64'd0);

    // WRITES IN EACH ORDER
    expect_write(12'h010, 32'h1234_5678, 4'hF, 0, 2'b00);
    expect_read(12'h010, 32'h1234_5678, 2'b00);
    check("copy if_step", {32'd0, if_step}, 64'h1234_5678);
    expect_write(12'h024, 32'h00AB_0765, 4'hF, 1, 2'b00);
    expect_read(12'h024, 32'h00AB_0765, 2'b00);
    expect_write(12'h028, 32'hBEEF_CAFE, 4'hF, 2, 2'b00);
    expect_read(12'h028, 32'hBEEF_CAFE, 2'b00);
    check("copy code_base", {52'd0, code_base}, 64'h765);
    check("copy doppler_base", {56'd0, doppler_base}, 64'hAB);
    check("copy jerk", {48'd0, jerk}, 64'hCAFE);
    check("copy code_rate", {48'd0, code_rate}, 64'hBEEF);

    // BYTE STROBES
    expect_write(12'h010, 32'hAAAA_AAAA, 4'b0010, 0, 2'b00);
    expect_read(12'h010, 32'h1234_AA78, 2'b00);
    expect_write(12'h010, 32'h5555_5555, 4'b1001, 2, 2'b00);
    expect_read(12'h010, 32'h5534_AA55, 2'b00);
    expect_write(12'h004, 32'hFFFF_FF03, 4'b0001, 0, 2'b00);
    expect_read(12'h004, 32'h0000_0003, 2'b00);
    check("copy search_enable", {63'd0, search_enable}, 64'd1);
    check("copy lane_enable after strobe", {60'd0, lane_enable}, 64'd0);

    // UNMAPPED ADDRESSES
    expect_write(12'h058, 32'hFFFF_FFFF, 4'hF, 0, 2'b10);
    expect_read(12'h058, 32'd0, 2'b10);
    expect_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1, 2'b10);
    expect_read(12'h06C, 32'd0, 2'b10);
    expect_write(12'h000, 32'h0, 4'hF, 0, 2'b00);
    expect_read(12'h000, 32'h4B524131, 2'b00);

    // TIMESTAMP START AND THE WORD AFTER IT
    expect_write(12'h078, 32'hFFFF_E000, 4'hF, 1, 2'b00);
    expect_read(12'h078, 32'hFFFF_E000, 2'b00);
    check("copy timestamp_start", {32'd0, timestamp_start}, 64'hFFFF_E000);
    expect_write(12'h07B, 32'h1234_56A5, 4'b0101, 2, 2'b00);
    expect_read(12'h078, 32'hFF34_E0A5, 2'b00);
    check("copy timestamp_start after strobe", {32'd0, timestamp_start}, 64'hFF34_E0A5);
    expect_write(12'h07C, 32'h0000_0000, 4'hF, 0, 2'b10);
    expect_read(12'h07C, 32'd0, 2'b10);
    expect_read(12'h078, 32'hFF34_E0A5, 2'b00);
    expect_read(12'h03C, 32'hDEAD_BEEF, 2'b00);

    // CORE VALUES
    expect_read(12'h008, {11'd0, 5'd7, 1'b1, 1'b0, 1'b0, 1'b1, 4'h8, 4'h2, 4'h5}, 2'b00);
    expect_read(12'h030, 32'd1234, 2'b00);
    expect_read(12'h034, 32'd99, 2'b00);
    expect_read(12'h038, 32'd77, 2'b00);
    expect_read(12'h03C, 32'hDEAD_BEEF, 2'b00);
    expect_read(12'h050, 32'h7654_3210, 2'b00);
    expect_read(12'h054, 32'hFEDC_BA98, 2'b00);
    expect_read(12'h060, 32'd3, 2'b00);
    expect_read(12'h064, 32'h89AB_CDEF, 2'b00);
    expect_read(12'h070, 32'd5, 2'b00);
    expect_read(12'h074, 32'h0000_0ABC, 2'b00);
    sat_busy = 1'b1;
    expect_read(12'h04C, 32'h0000_0100, 2'b00);
    sat_busy = 1'b0;

    // COMMANDS ACT ONCE
    expect_write(12'h040, 32'h0000_00A5, 4'hF, 0, 2'b00);
    expect_write(12'h044, 32'h1111_2222, 4'hF, 0, 2'b00);
    expect_write(12'h048, 32'h3333_4444, 4'hF, 0, 2'b00);
    check("sat_addr", {56'd0, sat_addr}, 64'hA5);
    check("sat_wdata", sat_wdata, 64'h3333_4444_1111_2222);
    expect_write(12'h04C, 32'h0000_0001, 4'hF, 0, 2'b00);
    expect_write(12'h04C, 32'h0000_0002, 4'hF, 0, 2'b00);
    expect_write(12'h04C, 32'h0000_0003, 4'b0010, 0, 2'b00);
    expect_read(12'h068, 32'h0123_4567, 2'b00);
    expect_read(12'h064, 32'h89AB_CDEF, 2'b00);
    expect_write(12'h004, 32'h0000_0101, 4'hF, 0, 2'b00);
    expect_read(12'h004, 32'h0000_0001, 2'b00);
    core_cycles(4);
    check("sat write pulses", pulses_write, 1);
    check("sat read pulses", pulses_read, 1);
    check("pop pulses", pulses_pop, 1);
    check("align pulses", pulses_align, 1);

    // IRQ
    queue_nonempty = 1'b1;
    core_cycles(4);
    check("irq masked", {63'd0, irq}, 64'd0);
    expect_write(12'h004, 32'h0000_0003, 4'hF, 0, 2'b00);
    core_cycles(4);
    check("irq", {63'd0, irq}, 64'd1);
    queue_nonempty = 1'b0;

    // ERROR FLAGS
    @(negedge core_clk);
    queue_overflow = 1'b1;
    @(negedge core_clk);
    queue_overflow = 1'b0;
    st_underflow = 4'b0100;
    @(negedge core_clk);
    st_underflow = 4'b0000;
    expect_read(12'h00C, 32'h0000_0140, 2'b00);
    expect_write(12'h00C, 32'h0000_0100, 4'b0001, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0140, 2'b00);
    expect_write(12'h00C, 32'h0000_0140, 4'b0011, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);
    check("error_clear bits", {53'd0, clears_seen}, 64'h140);
    check("error_clear pulses", clear_pulses, 1);

    // two overflows of one lane with a clear between
    pulse_lane(st_overflow, 1);
    expect_read(12'h00C, 32'h0000_0002, 2'b00);
    expect_write(12'h00C, 32'h0000_0002, 4'hF, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);
    pulse_lane(st_overflow, 1);
    expect_read(12'h00C, 32'h0000_0002, 2'b00);
    expect_write(12'h00C, 32'h0000_0002, 4'hF, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);

    // underflow after a clear
    pulse_lane(st_underflow, 2);
    expect_read(12'h00C, 32'h0000_0040, 2'b00);
    expect_write(12'h00C, 32'h0000_0040, 4'hF, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);
    pulse_lane(st_underflow, 2);
    expect_read(12'h00C, 32'h0000_0040, 2'b00);
    expect_write(12'h00C, 32'h0000_0040, 4'hF, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);

    // event in the cycle of its clear
    pulse_lane(st_overflow, 3);
    clear_with_event(3, 0);
    expect_read(12'h00C, 32'h0000_0008, 2'b00);
    pulse(queue_overflow);
    clear_with_event(8, 1);
    expect_read(12'h00C, 32'h0000_0108, 2'b00);
    expect_write(12'h00C, 32'h0000_0108, 4'hF, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);

    // credit overflow, cleared here and in the handover
    pulse(credit_event);
    expect_read(12'h00C, 32'h0000_0200, 2'b00);
    expect_write(12'h00C, 32'h0000_0200, 4'hF, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);
    check("credit flag cleared", {63'd0, credit_overflow}, 64'd0);
    pulse(credit_event);
    expect_read(12'h00C, 32'h0000_0200, 2'b00);
    clear_with_event(9, 2);
    expect_read(12'h00C, 32'h0000_0200, 2'b00);
    expect_write(12'h00C, 32'h0000_0200, 4'hF, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);

    record_dropped = 1'b1;
    @(negedge core_clk);
    record_dropped = 1'b0;
    expect_read(12'h00C, 32'h0000_0400, 2'b00);
    expect_write(12'h00C, 32'h0000_0400, 4'hF, 0, 2'b00);
    expect_read(12'h00C, 32'h0000_0000, 2'b00);

    // IRQ FROM AN ERROR
    core_cycles(4);
    check("irq with no record and no error", {63'd0, irq}, 64'd0);
    pulse_lane(st_underflow, 0);
    core_cycles(4);
    check("irq from an error", {63'd0, irq}, 64'd1);
    expect_write(12'h00C, 32'h0000_0010, 4'hF, 0, 2'b00);
    core_cycles(4);
    check("irq after the clear", {63'd0, irq}, 64'd0);
    expect_write(12'h004, 32'h0000_0001, 4'hF, 0, 2'b00);
    pulse_lane(st_underflow, 0);
    core_cycles(4);
    check("irq masked with an error", {63'd0, irq}, 64'd0);
    expect_write(12'h00C, 32'h0000_0010, 4'hF, 0, 2'b00);
    expect_write(12'h004, 32'h0000_0003, 4'hF, 0, 2'b00);

    // WRITE REACHES THE CORE WITHIN FOUR CORE CYCLES
    fork
      expect_write(12'h018, 32'd512, 4'hF, 0, 2'b00);
      begin
        written_cycles = 0;
        written_base = written_strobes;
        @(posedge axi_bvalid);
        #1;
        while (snap_length != 11'd512 && written_cycles < 10) begin
          @(posedge core_clk);
          #1;
          written_cycles++;
        end
      end
    join
    check("snap_length latency", written_cycles, 2);
    check("snap_length_written cycles", written_strobes - written_base, 1);

    // CTL RESET IN MID-TRAFFIC
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h010;
    #3;
    ctl_rst_n = 1'b0;
    #1;
    check("awready in ctl reset", {63'd0, axi_awready}, 64'd0);
    axi_awvalid = 1'b0;
    repeat (3) @(posedge ctl_clk);
    check("copy kept: if_step", {32'd0, if_step}, 64'h5534_AA55);
    check("copy kept: search_enable", {63'd0, search_enable}, 64'd1);
    check("copy kept: snap_length", {53'd0, snap_length}, 64'd512);
    check("copy kept: sched_mask", {48'd0, sched_mask}, 64'd0);
    check("copy kept: timestamp_start", {32'd0, timestamp_start}, 64'hFF34_E0A5);
    check("arready in ctl reset", {63'd0, axi_arready}, 64'd0);
    #2;
    ctl_rst_n = 1'b1;
    core_cycles(4);
    check("copy after ctl reset: if_step", {32'd0, if_step}, 64'd0);
    check("copy after ctl reset: snap_length", {53'd0, snap_length}, 64'd1024);
    check("copy after ctl reset: lane_enable", {60'd0, lane_enable}, 64'hF);
    check("copy after ctl reset: timestamp_start", {32'd0, timestamp_start}, 64'd0);
    expect_read(12'h010, 32'd0, 2'b00);
    expect_read(12'h078, 32'd0, 2'b00);
    check("no command from ctl reset", pulses_write + pulses_read + pulses_pop + pulses_align, 4);

    // CORE RESET ALONE
    expect_write(12'h010, 32'hCAFE_F00D, 4'hF, 0, 2'b00);
    expect_write(12'h02C, 32'h0000_8001, 4'hF, 0, 2'b00);
    expect_write(12'h078, 32'h8000_0041, 4'hF, 0, 2'b00);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #1;
    check("copy in core reset", {32'd0, if_step}, 64'd0);
    check("copy in core reset: timestamp_start", {32'd0, timestamp_start}, 64'd0);
    expect_read(12'h010, 32'hCAFE_F00D, 2'b00);
    core_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(3);
    check("copy not yet reloaded: if_step", {32'd0, if_step}, 64'd0);
    core_cycles(2);
    check("copy reloaded: if_step", {32'd0, if_step}, 64'hCAFE_F00D);
    check("copy reloaded: sched_mask", {48'd0, sched_mask}, 64'h8001);
    check("copy reloaded: timestamp_start", {32'd0, timestamp_start}, 64'h8000_0041);
    expect_read(12'h02C, 32'h0000_8001, 2'b00);

    // RESULT READS AGAINST THE HEAD
    begin
      int pops_before;
      int hits;
      int misses;
      int pops;
      pops_before = pulses_pop;
      hits = 0;
      misses = 0;
      head_valid = 1'b0;
      expect_read(12'h068, 32'd0, 2'b00);
      expect_read(12'h064, 32'd0, 2'b00);
      core_cycles(4);
      check("no pop without a valid head", pulses_pop - pops_before, 0);
      head_valid = 1'b1;
      pops_before = pulses_pop;
      expect_read(12'h064, 32'h89AB_CDEF, 2'b00);
      core_cycles(4);
      check("no pop by RESULT_LO", pulses_pop - pops_before, 0);

      for (int offset = 0; offset <= 10; offset++) begin
        read_against_head(12'h068, offset, data, pops);
        if (data == 32'h0123_4567) begin
          hits++;
          check($sformatf("pop with the upper half, head valid %0d cycles after the read", offset), pops, 1);
        end else begin
          misses++;
          check($sformatf("RESULT_HI before the head, valid %0d cycles after the read", offset), {32'd0, data}, 64'd0);
          check($sformatf("no pop with 0 read, head valid %0d cycles after the read", offset), pops, 0);
        end
        read_against_head(12'h064, offset, data, pops);
        if (data != 32'h89AB_CDEF) begin
          check($sformatf("RESULT_LO before the head, valid %0d cycles after the read", offset), {32'd0, data}, 64'd0);
        end
        check($sformatf("no pop by RESULT_LO, head valid %0d cycles after the read", offset), pops, 0);
      end

      // The offsets must span the read data edge.
      check("RESULT_HI reads that met the head", {63'd0, hits > 0}, 64'd1);
      check("RESULT_HI reads before the head", {63'd0, misses > 0}, 64'd1);
      $display("RESULT_HI against a new head: %0d reads met it, %0d came before it", hits, misses);
    end

    if (errors == 0) begin
      $display("PASS axi_regs_tb");
    end else begin
      $fatal(1, "FAIL axi_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL axi_regs_tb: timeout");
    $finish;
  end

endmodule
