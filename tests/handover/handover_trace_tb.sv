`timescale 1ns/1ps

module handover_trace_tb;

  localparam real CORE_HALF      = 4.3475;
  localparam real LANE_HALF      = 15.2735;
  localparam int  FRAME          = 400;      // samples between frame marks
  localparam int  HYPOTHESES     = 12;
  localparam int  LAST_CELL      = 16 * HYPOTHESES - 1;
  localparam int  LIMIT          = 14;       // the specification's
  localparam int  EPOCH_CYCLES   = 1500;
  localparam int  TIMEOUT        = 40000;
  localparam int  CREDITS        = 2;        // returned after ho_ready rises
  localparam int  STROBE_FIRST   = 5;        // epoch strobes, cycles after the last power read
  localparam int  STROBE_QUEUED  = 13;
  localparam int  CREDIT_LATE    = 16;       // the single credit of a +late_credit run
  localparam int  RESET_CYCLES   = 10;       // traced after the core reset port rises

  // PINS

  logic          core_clk;
  logic          ctl_clk;
  logic          core_rst_n;
  logic          ctl_rst_n;
  logic [3:0]    lane_clk;
  logic [3:0]    lane_rst_n;
  logic [3:0][1:0] lane_i;
  logic [3:0][1:0] lane_q;
  logic [3:0]    lane_frame;
  logic [18:0]   scan_out;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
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
    .core_clk (core_clk), .ctl_clk (ctl_clk), .scan_clk (1'b0),
    .core_rst_n (core_rst_n), .ctl_rst_n (ctl_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (19'd0), .scan_out (scan_out),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (4'hF),
    .axi_bvalid (axi_bvalid), .axi_bready (1'b1), .axi_bresp (axi_bresp),
    .axi_arvalid (1'b0), .axi_arready (axi_arready), .axi_araddr (12'd0),
    .axi_rvalid (axi_rvalid), .axi_rready (1'b1), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .irq (irq),
    .aid_valid (aid_valid), .aid_ready (aid_ready), .aid_data (aid_data),
    .ho_valid (ho_valid), .ho_data (ho_data), .ho_credit (ho_credit), .ho_ready (ho_ready),
    .trk_epoch (trk_epoch)
  );

  // CLOCKS

  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // FRONT-ENDS
  // Noise samples and a frame mark every FRAME samples, each lane up to 16
  // samples late against lane 0 and at its own clock phase.

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int sample;
    int skew;

    initial begin
      lane_clk[lane] = 1'b0;
      skew = (lane == 0) ? 0 : $urandom_range(16);
      sample = FRAME - 40 - skew;
      #($urandom_range(30000) / 1000.0);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end

    always @(posedge lane_clk[lane]) begin
      sample <= (sample + 1) % FRAME;
      lane_i[lane] <= #4 2'($urandom);
      lane_q[lane] <= #4 2'($urandom);
      lane_frame[lane] <= #4 (sample == 0);
    end
  end

  // CYCLES AND EVENTS
  // Cycle 0 of the dwell trace is the power RAM read of the dwell's last
  // cell in lane 0, as in the latency run. Signals are sampled in the middle
  // of each cycle.

  bit     late_credit;
  longint cycle;
  longint release_cycle;
  longint last_read;
  longint record;
  longint credit_sent;
  int     record_target;
  int     record_epochs;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (dut.u_lane0.u_power.ram_read === 1'b1 && dut.u_lane0.u_power.ram_read_addr == LAST_CELL && last_read < 0) begin
      last_read = cycle;
    end
    if (ho_valid === 1'b1 && record < 0) begin
      record = cycle;
      record_target = int'(ho_data[115:100]);
      record_epochs = int'(dut.u_handover.epoch_count);
    end
  end

  // TRACE

  task automatic trace(input longint origin);
    string fields;
    fields = "";
    if (ho_valid === 1'b1) begin
      $sformat(fields, "sat %0d prn %0d lane %0d target %0d code %0d carrier 0x%08h step 0x%08h power %0d tag %0d",
               ho_data[127:124], ho_data[123:118], ho_data[117:116], ho_data[115:100], ho_data[99:88],
               ho_data[87:56], ho_data[55:24], ho_data[23:8], ho_data[7:0]);
    end
    $display("trace %3d  rst %b  epoch %b  ready %b  credit %b  valid %b  credits %0d  EPOCH_COUNT %0d  %s",
             cycle - origin, core_rst_n, trk_epoch, ho_ready, ho_credit, ho_valid,
             dut.u_handover.credits, dut.u_handover.epoch_count, fields);
  endtask

  always @(negedge core_clk) begin
    if (last_read >= 0 && (record < 0 || cycle <= record + 1)) begin
      trace(last_read);
    end
  end

  // EPOCHS
  // A strobe every EPOCH_CYCLES makes the epoch time valid, and strobes at
  // fixed cycles after the last power read show a record advanced in the
  // pipeline and in the holding queue. Strobes stay at least three cycles
  // apart.

  function automatic bit strobe_at(input longint at);
    longint first;
    longint queued;
    bit     near;
    first = last_read + STROBE_FIRST;
    queued = last_read + STROBE_QUEUED;
    near = last_read >= 0 && at > first - 4 && at < queued + 4;
    if (last_read >= 0 && (at == first || (late_credit && at == queued))) begin
      return 1'b1;
    end
    return !near && at % EPOCH_CYCLES == 0;
  endfunction

  // Inputs change 1 ns after the clock edge, clear of the edge in every
  // simulator.
  always @(posedge core_clk) begin
    #1;
    trk_epoch = strobe_at(cycle);
  end

  // CREDITS
  // After ho_ready rises the tracking side returns CREDITS credits, or in a
  // +late_credit run none until a single one after the detection.

  initial begin
    ho_credit = 1'b0;
    wait (ho_ready === 1'b1);
    if (!late_credit) begin
      repeat (CREDITS) begin
        repeat (2) @(posedge core_clk);
        #1 ho_credit = 1'b1;
        @(posedge core_clk);
        #1 ho_credit = 1'b0;
      end
    end else begin
      wait (last_read >= 0);
      while (cycle < last_read + CREDIT_LATE) begin
        @(posedge core_clk);
        #1;
      end
      ho_credit = 1'b1;
      credit_sent = cycle;
      @(posedge core_clk);
      #1 ho_credit = 1'b0;
    end
  end

  // REGISTER AND AIDING ACCESS

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge ctl_clk);
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wvalid <= 1'b1;
    fork
      begin
        do @(posedge ctl_clk); while (axi_awready !== 1'b1);
        axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge ctl_clk); while (axi_wready !== 1'b1);
        axi_wvalid <= 1'b0;
      end
    join
    while (axi_bvalid !== 1'b1) @(posedge ctl_clk);
  endtask

  task automatic aid_write(input logic [3:0] satellite, input logic [3:0] word, input logic [55:0] data);
    @(posedge core_clk);
    aid_data <= {satellite, word, data};
    aid_valid <= 1'b1;
    do @(posedge core_clk); while (aid_ready !== 1'b1);
    aid_valid <= 1'b0;
  endtask

  // SEQUENCE
  // One satellite with no dropout and zero window widths gives one dwell,
  // and a threshold of 0 makes it a detection.

  initial begin
    int latency;
    int expected;

    late_credit = $test$plusargs("late_credit");
    cycle = 0;
    release_cycle = -1;
    last_read = -1;
    record = -1;
    credit_sent = -1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    aid_valid = 1'b0;
    trk_epoch = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    lane_rst_n = '0;
    #200;

    // The reset ports rise just after the middle of cycle 0 of the reset
    // trace.
    @(negedge core_clk);
    release_cycle = cycle;
    trace(release_cycle);
    #1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    lane_rst_n = '1;
    fork
      repeat (RESET_CYCLES) begin
        @(negedge core_clk);
        trace(release_cycle);
      end
    join_none
    repeat (10) @(posedge core_clk);

    axi_write(12'h020, FRAME);               // FRAME_PERIOD
    axi_write(12'h018, 16);                  // SNAP_LENGTH
    axi_write(12'h01C, 0);                   // THRESHOLD
    axi_write(12'h024, 0);                   // WINDOW
    axi_write(12'h028, 0);                   // GROWTH
    axi_write(12'h02C, 1);                   // SCHED_MASK
    aid_write(4'd0, 4'd0, {12'd0, 32'h0001_2345, 12'd100});   // P0 100, D0 0x12345
    aid_write(4'd0, 4'd1, 56'd0);            // dropout epoch 0
    aid_write(4'd0, 4'd2, 56'd1);            // PRN 1
    axi_write(12'h004, 32'h0000_00F1);       // lanes enabled, search

    fork
      wait (record >= 0);
      begin
        while (cycle < TIMEOUT) @(posedge core_clk);
      end
    join_any
    repeat (3) @(posedge core_clk);

    if (record < 0 || last_read < 0) begin
      $display("FAIL handover_trace: no record at the port in %0d core cycles", TIMEOUT);
      $fatal(1, "handover_trace");
    end
    latency = int'(record - last_read);
    expected = (record_epochs + 1) % 65536;
    $display("events: last power read %0d, record %0d, %0d cycles, credit %0d, target %0d, EPOCH_COUNT %0d",
             last_read, record, latency, credit_sent, record_target, record_epochs);

    // The record holds at the epoch after the count of its own cycle, and
    // it leaves three cycles after its credit or within the limit.
    if (record_target != expected) begin
      $display("FAIL handover_trace: target epoch %0d, expected %0d", record_target, expected);
      $fatal(1, "handover_trace");
    end
    if (late_credit ? record != credit_sent + 3 : latency > LIMIT) begin
      $display("FAIL handover_trace: record at cycle %0d after the last power read", latency);
      $fatal(1, "handover_trace");
    end
    $display("PASS handover_trace: record at cycle %0d, target epoch %0d", latency, record_target);
    $finish;
  end

endmodule
