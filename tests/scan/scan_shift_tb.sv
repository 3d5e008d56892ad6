`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int    CHAINS = 19;
  localparam string LEVEL  = "reacq_top";
`else
  localparam int    CHAINS = 4;
  localparam string LEVEL  = "reacq_lane";
`endif
  localparam real SCAN_HALF = 20.0;
  localparam int  EXTRA_BITS = 256;        // shifted past the longest chain

  logic              scan_clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // DEVICE
  // Every functional input is X, since shift must not depend on one. The
  // resets are held inactive from the start, so every flip-flop starts at X
  // and a chain's output stays X until the first shifted bit arrives.

`ifdef SCAN_TOP
  logic [3:0] lane_rst_n;

  reacq_top dut (
    .lane0_clk (1'b0), .lane0_rst_n (lane_rst_n[0]), .lane0_i (2'bx), .lane0_q (2'bx), .lane0_frame (1'bx),
    .lane1_clk (1'b0), .lane1_rst_n (lane_rst_n[1]), .lane1_i (2'bx), .lane1_q (2'bx), .lane1_frame (1'bx),
    .lane2_clk (1'b0), .lane2_rst_n (lane_rst_n[2]), .lane2_i (2'bx), .lane2_q (2'bx), .lane2_frame (1'bx),
    .lane3_clk (1'b0), .lane3_rst_n (lane_rst_n[3]), .lane3_i (2'bx), .lane3_q (2'bx), .lane3_frame (1'bx),
    .core_clk (1'b0), .ctl_clk (1'b0), .scan_clk (scan_clk),
    .core_rst_n (1'b1), .ctl_rst_n (1'b1),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .axi_awvalid (1'bx), .axi_awready (), .axi_awaddr (12'bx),
    .axi_wvalid (1'bx), .axi_wready (), .axi_wdata (32'bx), .axi_wstrb (4'bx),
    .axi_bvalid (), .axi_bready (1'bx), .axi_bresp (),
    .axi_arvalid (1'bx), .axi_arready (), .axi_araddr (12'bx),
    .axi_rvalid (), .axi_rready (1'bx), .axi_rdata (), .axi_rresp (),
    .irq (),
    .aid_valid (1'bx), .aid_ready (), .aid_data (64'bx),
    .ho_valid (), .ho_data (), .ho_credit (1'bx), .ho_ready (),
    .trk_epoch (1'bx)
  );

  assign lane_rst_n = '1;
`else
  // In the lane both clock pins carry scan_clk in shift mode.
  reacq_lane dut (
    .lane_clk (scan_clk), .lane_rst_n (1'b1), .lane_i (2'bx), .lane_q (2'bx), .lane_frame (1'bx),
    .core_clk (scan_clk), .core_rst_n (1'b1),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .cfg_valid (1'bx), .cfg_addr (3'bx), .cfg_data (16'bx),
    .cmd_valid (1'bx), .cmd_beat (2'bx), .cmd_data (16'bx),
    .snap_hold (1'bx), .snap_end (10'bx),
    .dsk_mode (2'bx), .dsk_pop (1'bx),
    .dsk_held (), .dsk_level (), .dsk_alive (),
    .pk_valid (), .pk_power (), .pk_phase (), .pk_bin (),
    .st_cmd_free (), .st_frozen (), .st_overflow (), .st_underflow ()
  );
`endif

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // CHAIN TABLE
  // One line a chain from the netlist trace: index, flip-flops, and 1 where
  // the chain inverts.

  int expected_length [CHAINS];
  bit inverting [CHAINS];
  int measured_length [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    string table_file;
    int channel;
    int index;
    int length;
    int parity;
    int longest;
    int bits;
    int failures;
    logic [31:0] lfsr [CHAINS];

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains= table");
    end
    channel = $fopen(table_file, "r");
    if (channel == 0) begin
      $fatal(1, "cannot read %s", table_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
    end
    while ($fscanf(channel, "%d %d %d", index, length, parity) == 3) begin
      expected_length[index] = length;
      inverting[index] = parity[0];
    end
    $fclose(channel);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] < 0) begin
        $fatal(1, "chain %0d missing from %s", chain, table_file);
      end
      longest = (expected_length[chain] > longest) ? expected_length[chain] : longest;
      lfsr[chain] = $urandom() | 32'h1;
      measured_length[chain] = -1;
      mismatches[chain] = 0;
    end
    bits = longest + EXTRA_BITS;

    // SHIFT
    // A new bit goes in at each falling edge, after the output of the rising
    // edge before it has been sampled.
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    for (int cycle = 0; cycle < bits; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit expected;
        if (measured_length[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          measured_length[chain] = cycle;
        end
        if (measured_length[chain] >= 0) begin
          expected = pattern[chain][cycle - measured_length[chain]] ^ inverting[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = measured_length[chain] == expected_length[chain] && mismatches[chain] == 0;
      if (measured_length[chain] < 0) begin
        $display("scan chain %0d: %0d flip-flops traced, no known output in %0d shifts  MISS",
                 chain, expected_length[chain], bits);
      end else begin
        $display("scan chain %0d: %0d flip-flops traced, output after %0d shifts, %0d of %0d bits wrong%s",
                 chain, expected_length[chain], measured_length[chain], mismatches[chain],
                 bits - measured_length[chain], good ? "" : "  MISS");
      end
      $display("FIGURE scan_%s_chain%0d %0d", LEVEL, chain, measured_length[chain]);
      failures += good ? 0 : 1;
    end
    if (failures == 0) begin
      $display("PASS scan_%s: %0d chains, %0d bits shifted through each", LEVEL, CHAINS, bits);
    end else begin
      $display("FAIL scan_%s: %0d of %0d chains wrong", LEVEL, failures, CHAINS);
      $fatal(1, "scan_%s", LEVEL);
    end
    $finish;
  end

endmodule
