`timescale 1ns/1ps

module reset_lane_tb;

  localparam real LANE_HALF  = 15.2735;
  localparam real CORE_RESET = 123.0;      // 4 lane clock cycles
  localparam real LANE_RESET = 123.0;      // 4 lane clock cycles
  localparam int  RUN_CYCLES = 2000;

  // PINS

  logic         lane_clk;
  logic         lane_rst_n;
  logic [1:0]   lane_i;
  logic [1:0]   lane_q;
  logic         lane_frame;
  logic         core_clk;
  logic         core_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         cfg_valid;
  logic [2:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic         cmd_valid;
  logic [1:0]   cmd_beat;
  logic [15:0]  cmd_data;
  logic         snap_hold;
  logic [9:0]   snap_end;
  logic [1:0]   dsk_mode;
  logic         dsk_pop;
  logic         dsk_held;
  logic [5:0]   dsk_level;
  logic         dsk_alive;
  logic         pk_valid;
  logic [15:0]  pk_power;
  logic [4:0]   pk_phase;
  logic [3:0]   pk_bin;
  logic         st_cmd_free;
  logic         st_frozen;
  logic         st_overflow;
  logic         st_underflow;

  reacq_lane dut (.*);

  // CLOCKS

  // A grade gives its core period with +period_ns.
  real core_half = 4.3475;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    core_clk = 1'b0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    lane_clk = 1'b0;
    #($urandom_range(30000) / 1000.0);
    forever #(LANE_HALF) lane_clk = ~lane_clk;
  end

  always @(posedge lane_clk) begin
    lane_i <= #4 2'($urandom);
    lane_q <= #4 2'($urandom);
  end

  // STIMULUS
  // Data inputs stay X while their valid is low. The top puts a lane in
  // seek after reset, and so does this testbench.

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

  initial begin
    $timeformat(-9, 1, " ns", 10);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_i = 'x;
    lane_q = 'x;
    lane_frame = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = 'x;
    cfg_data = 'x;
    cmd_valid = 1'b0;
    cmd_beat = 'x;
    cmd_data = 'x;
    snap_hold = 1'b0;
    snap_end = 'x;
    dsk_mode = 2'd1;
    dsk_pop = 1'b0;
    failures = 0;
    checks = 0;
    unknown_clocks = 0;
    clocks_checked = 1'b1;
    checking = 1'b0;

    // RESET
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    fork
      #(CORE_RESET) core_rst_n = 1'b1;
      #(LANE_RESET) lane_rst_n = 1'b1;
    join
    checking = 1'b1;

    // AFTER RESET
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("FIGURE reset_lane_checks %0d", checks);
    $display("FIGURE reset_lane_unknown %0d", failures);
`ifdef NETLIST
    $display("FIGURE reset_lane_gates %0d", clocks.GATE_CLOCKS);
    $display("FIGURE reset_lane_clock_nets %0d", clocks.CLOCK_PINS);
    $display("FIGURE reset_lane_unknown_gates %0d", clocks.unknown_gates);
    $display("FIGURE reset_lane_unknown_clock_nets %0d", clocks.unknown_pins);
    $display("FIGURE reset_lane_spare_outputs %0d", clocks.SPARE_OUTPUTS);
    $display("FIGURE reset_lane_unknown_spare_outputs %0d", clocks.unknown_spares);
    unknown_clocks = clocks.unknown_gates + clocks.unknown_pins + clocks.unknown_spares;
    clocks_checked = clocks.samples > 0;
`endif
    if (failures == 0 && checks > 0 && unknown_clocks == 0 && clocks_checked) begin
      $display("PASS reset_lane: no control output%s unknown in %0d core cycles after the resets of %0.0f and %0.0f ns",
               CLOCK_WORDS, RUN_CYCLES, CORE_RESET, LANE_RESET);
    end else begin
      $display("FAIL reset_lane: %0d unknown control outputs, %0d unknown clocks or spare outputs", failures, unknown_clocks);
      $fatal(1, "reset_lane");
    end
    $finish;
  end

  // CHECKS
  // In a netlist scan_out is the last flip-flop of a chain, which may hold
  // data without a reset, and it is read only in shift mode.

  function automatic void expect_known(input string name, input logic [15:0] value, input int width);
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
      expect_known("dsk_held", dsk_held, 1);
      expect_known("dsk_alive", dsk_alive, 1);
      expect_known("dsk_level", dsk_level, 6);
      expect_known("pk_valid", pk_valid, 1);
      expect_known("st_cmd_free", st_cmd_free, 1);
      expect_known("st_frozen", st_frozen, 1);
      expect_known("st_overflow", st_overflow, 1);
      expect_known("st_underflow", st_underflow, 1);
`ifndef NETLIST
      expect_known("scan_out", scan_out, 4);
`endif
      if (pk_valid === 1'b1) begin
        expect_known("pk_power", pk_power, 16);
        expect_known("pk_phase", pk_phase, 5);
        expect_known("pk_bin", pk_bin, 4);
      end
    end
  end

endmodule
