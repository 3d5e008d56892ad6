`timescale 1ns/1ps

module reset_top_tb;

  localparam real LANE_HALF  = 15.2735;
  localparam real SCAN_HALF  = 20.0;
  localparam real CORE_RESET = 123.0;      // 4 lane clock cycles
  localparam real LANE_RESET = 123.0;      // 4 lane clock cycles
  localparam int  RUN_CYCLES = 2000;

  // PINS

  logic          core_clk;
  logic          ctl_clk;
  logic          scan_clk;
  logic          core_rst_n;
  logic          ctl_rst_n;
  logic          test_mode;
  logic          scan_en;
  logic [18:0]   scan_in;
  logic [18:0]   scan_out;

  logic [3:0]    lane_clk;
  logic [3:0]    lane_rst_n;
  logic [3:0][1:0] lane_i;
  logic [3:0][1:0] lane_q;
  logic [3:0]    lane_frame;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          irq;
  logic          aid_valid;
  logic          aid_ready;
  logic [63:0]   aid_data;
  logic          ho_valid;
  logic [127:0]  ho_data;
  logic          ho_credit;
  logic          ho_ready;
  logic          trk_epoch;

  reacq_top dut (
    .lane0_clk (lane_clk[0]), .lane0_rst_n (lane_rst_n[0]), .lane0_i (lane_i[0]), .lane0_q (lane_q[0]), .lane0_frame (lane_frame[0]),
    .lane1_clk (lane_clk[1]), .lane1_rst_n (lane_rst_n[1]), .lane1_i (lane_i[1]), .lane1_q (lane_q[1]), .lane1_frame (lane_frame[1]),
    .lane2_clk (lane_clk[2]), .lane2_rst_n (lane_rst_n[2]), .lane2_i (lane_i[2]), .lane2_q (lane_q[2]), .lane2_frame (lane_frame[2]),
    .lane3_clk (lane_clk[3]), .lane3_rst_n (lane_rst_n[3]), .lane3_i (lane_i[3]), .lane3_q (lane_q[3]), .lane3_frame (lane_frame[3]),
    .core_clk (core_clk), .ctl_clk (ctl_clk), .scan_clk (scan_clk),
    .core_rst_n (core_rst_n), .ctl_rst_n (ctl_rst_n),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .irq (irq),
    .aid_valid (aid_valid), .aid_ready (aid_ready), .aid_data (aid_data),
    .ho_valid (ho_valid), .ho_data (ho_data), .ho_credit (ho_credit), .ho_ready (ho_ready),
    .trk_epoch (trk_epoch)
  );

  // CLOCKS
  // ctl_clk toggles on every rising core edge in the same process, so the
  // two are edge-aligned without a delta between them.

  // A grade gives its core period with +period_ns; the ctl reset lasts 3 ctl
  // clock cycles of that grade.
  real core_half = 4.3475;
  real ctl_reset = 52.17;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(core_half);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(core_half);
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      lane_clk[lane] = 1'b0;
      #($urandom_range(30000) / 1000.0);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end

    always @(posedge lane_clk[lane]) begin
      lane_i[lane] <= #4 2'($urandom);
      lane_q[lane] <= #4 2'($urandom);
    end
  end

  // STIMULUS
  // Data inputs stay X while their valid is low, so that only a register
  // that fails to reset can make a control output unknown.

  int failures;
  int checks;
  bit checking;

  int unknown_clocks;
  bit clocks_checked;

`ifdef NETLIST
  // Every gated clock and every clock pin of a netlist, from the netlist's
  // own list of gates and clock nets.
  localparam string CLOCK_WORDS = ", gated clock or clock pin";

  netlist_clocks clocks (.checking(checking));
`else
  // The RTL has no gates, and its clocks are the testbench's own.
  localparam string CLOCK_WORDS = "";
`endif

  task automatic axi_read(input logic [11:0] address);
    @(posedge ctl_clk);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    do @(posedge ctl_clk); while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    axi_araddr <= 'x;
    while (axi_rvalid !== 1'b1) @(posedge ctl_clk);
    $display("read 0x%03h: 0x%08h resp %0d", address, axi_rdata, axi_rresp);
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_frame = '0;
    lane_i = 'x;
    lane_q = 'x;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;
    aid_valid = 1'b0;
    aid_data = 'x;
    ho_credit = 1'b0;
    trk_epoch = 1'b0;
    failures = 0;
    checks = 0;
    unknown_clocks = 0;
    clocks_checked = 1'b1;
    $timeformat(-9, 1, " ns", 10);
    checking = 1'b0;

    // RESET
    if ($value$plusargs("period_ns=%f", ctl_reset))
      ctl_reset = 6.0 * ctl_reset;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    lane_rst_n = '0;
    fork
      #(CORE_RESET) core_rst_n = 1'b1;
      #(ctl_reset) ctl_rst_n = 1'b1;
      #(LANE_RESET) lane_rst_n = '1;
    join
    checking = 1'b1;

    // AFTER RESET
    repeat (20) @(posedge core_clk);
    axi_read(12'h000);
    axi_read(12'h004);
    axi_read(12'h008);
    axi_read(12'h00C);
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("FIGURE reset_top_checks %0d", checks);
    $display("FIGURE reset_top_unknown %0d", failures);
`ifdef NETLIST
    $display("FIGURE reset_top_gates %0d", clocks.GATE_CLOCKS);
    $display("FIGURE reset_top_clock_nets %0d", clocks.CLOCK_PINS);
    $display("FIGURE reset_top_unknown_gates %0d", clocks.unknown_gates);
    $display("FIGURE reset_top_unknown_clock_nets %0d", clocks.unknown_pins);
    $display("FIGURE reset_top_spare_outputs %0d", clocks.SPARE_OUTPUTS);
    $display("FIGURE reset_top_unknown_spare_outputs %0d", clocks.unknown_spares);
    unknown_clocks = clocks.unknown_gates + clocks.unknown_pins + clocks.unknown_spares;
    clocks_checked = clocks.samples > 0;
`endif
    if (failures == 0 && checks > 0 && unknown_clocks == 0 && clocks_checked) begin
      $display("PASS reset_top: no control output%s unknown in %0d core cycles after the resets of %0.0f, %0.2f and %0.0f ns",
               CLOCK_WORDS, RUN_CYCLES, CORE_RESET, ctl_reset, LANE_RESET);
    end else begin
      $display("FAIL reset_top: %0d unknown control outputs, %0d unknown clocks or spare outputs", failures, unknown_clocks);
      $fatal(1, "reset_top");
    end
    $finish;
  end

  // LANE PINS
  // Read at the pins of the lane instances, which the RTL and the netlists share.

  wire [3:0] lane_dsk_held = {dut.u_lane3.dsk_held, dut.u_lane2.dsk_held, dut.u_lane1.dsk_held, dut.u_lane0.dsk_held};
  wire [3:0] lane_dsk_alive = {dut.u_lane3.dsk_alive, dut.u_lane2.dsk_alive, dut.u_lane1.dsk_alive, dut.u_lane0.dsk_alive};
  wire [23:0] lane_dsk_level = {dut.u_lane3.dsk_level, dut.u_lane2.dsk_level, dut.u_lane1.dsk_level, dut.u_lane0.dsk_level};
  wire [3:0] lane_pk_valid = {dut.u_lane3.pk_valid, dut.u_lane2.pk_valid, dut.u_lane1.pk_valid, dut.u_lane0.pk_valid};
  wire [3:0] lane_st_cmd_free = {dut.u_lane3.st_cmd_free, dut.u_lane2.st_cmd_free, dut.u_lane1.st_cmd_free, dut.u_lane0.st_cmd_free};
  wire [3:0] lane_st_frozen = {dut.u_lane3.st_frozen, dut.u_lane2.st_frozen, dut.u_lane1.st_frozen, dut.u_lane0.st_frozen};
  wire [3:0] lane_st_overflow = {dut.u_lane3.st_overflow, dut.u_lane2.st_overflow, dut.u_lane1.st_overflow, dut.u_lane0.st_overflow};
  wire [3:0] lane_st_underflow = {dut.u_lane3.st_underflow, dut.u_lane2.st_underflow, dut.u_lane1.st_underflow, dut.u_lane0.st_underflow};

  // CHECKS
  // Sampled at the falling edges, away from every update of the core and
  // ctl domains. In a netlist scan_out is the last flip-flop of a chain,
  // which may hold data without a reset, and it is read only in shift mode.

  function automatic void expect_known(input string name, input logic [127:0] value, input int width);
    checks++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        failures++;
        if (failures <= 20) begin
          $display("unknown %s = %0h at %t", name, value, $realtime);
        end
        return;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("aid_ready", aid_ready, 1);
      expect_known("ho_valid", ho_valid, 1);
      expect_known("ho_ready", ho_ready, 1);
`ifndef NETLIST
      expect_known("scan_out", scan_out, 19);
`endif
      expect_known("lane dsk_held", lane_dsk_held, 4);
      expect_known("lane dsk_alive", lane_dsk_alive, 4);
      expect_known("lane dsk_level", lane_dsk_level, 24);
      expect_known("lane pk_valid", lane_pk_valid, 4);
      expect_known("lane st_cmd_free", lane_st_cmd_free, 4);
      expect_known("lane st_frozen", lane_st_frozen, 4);
      expect_known("lane st_overflow", lane_st_overflow, 4);
      expect_known("lane st_underflow", lane_st_underflow, 4);
      if (ho_valid === 1'b1) begin
        expect_known("ho_data", ho_data, 128);
      end
    end
  end

  always @(negedge ctl_clk) begin
    if (checking) begin
      expect_known("axi_awready", axi_awready, 1);
      expect_known("axi_wready", axi_wready, 1);
      expect_known("axi_bvalid", axi_bvalid, 1);
      expect_known("axi_arready", axi_arready, 1);
      expect_known("axi_rvalid", axi_rvalid, 1);
      expect_known("irq", irq, 1);
      if (axi_bvalid === 1'b1) begin
        expect_known("axi_bresp", axi_bresp, 2);
      end
      if (axi_rvalid === 1'b1) begin
        expect_known("axi_rdata", axi_rdata, 32);
        expect_known("axi_rresp", axi_rresp, 2);
      end
    end
  end

endmodule
