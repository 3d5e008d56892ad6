// Directed runs of the whole top: lanes lost in step 6 of a search, and result reads against a push.
`timescale 1ns/1ps

// REGISTER PROBES
// A netlist keeps the names of its registers only, so the bench reads the
// scheduler's state and outstanding count and the result push from register
// outputs. Everything else is seen at the ports and at the lane pins.
`ifdef NETLIST
`define SCHEDULER_STATE {dut.\u_scheduler/state[3]$_DFFE_PP0P_ .Q, dut.\u_scheduler/state[2]$_DFFE_PP0P_ .Q, \
    dut.\u_scheduler/state[1]$_DFFE_PP0P_ .Q, dut.\u_scheduler/state[0]$_DFFE_PP0P_ .Q}
`define SCHEDULER_OUTSTANDING {dut.\u_scheduler/outstanding[3]$_DFFE_PP0P_ .Q, dut.\u_scheduler/outstanding[2]$_DFFE_PP0P_ .Q, \
    dut.\u_scheduler/outstanding[1]$_DFFE_PP0P_ .Q, dut.\u_scheduler/outstanding[0]$_DFFE_PP0P_ .Q}
`define RESULT_PUSH dut.\u_peak_select/rq_push$_DFF_PP0_ .Q
`else
`define SCHEDULER_STATE dut.u_scheduler.state
`define SCHEDULER_OUTSTANDING dut.u_scheduler.outstanding
`define RESULT_PUSH dut.u_peak_select.rq_push
`endif

module directed_top_tb;

  // REGISTER MAP
  localparam bit [11:0] CONTROL         = 12'h004;
  localparam bit [11:0] STATUS          = 12'h008;
  localparam bit [11:0] ERROR           = 12'h00C;
  localparam bit [11:0] SNAP_LENGTH     = 12'h018;
  localparam bit [11:0] THRESHOLD       = 12'h01C;
  localparam bit [11:0] FRAME_PERIOD    = 12'h020;
  localparam bit [11:0] WINDOW          = 12'h024;
  localparam bit [11:0] GROWTH          = 12'h028;
  localparam bit [11:0] SCHED_MASK      = 12'h02C;
  localparam bit [11:0] DWELL_COUNT     = 12'h030;
  localparam bit [11:0] TIMESTAMP       = 12'h03C;
  localparam bit [11:0] RESULT_COUNT    = 12'h060;
  localparam bit [11:0] RESULT_LO       = 12'h064;
  localparam bit [11:0] RESULT_HI       = 12'h068;
  localparam bit [11:0] HO_COUNT        = 12'h070;
  localparam bit [11:0] SNAP_END        = 12'h074;
  localparam bit [11:0] TIMESTAMP_START = 12'h078;

  // Scheduler states
  localparam logic [3:0] ISSUE = 4'd10;
  localparam logic [3:0] BEATS = 4'd11;

  localparam real CORE_PERIOD = 8.695;
  localparam real LANE_PERIOD = 30.547;
  localparam int  SNAP_WORDS = 16;
  localparam int  FRAME_SAMPLES = 2000;

  // Limits of the checks, in core cycles
  localparam int ALIGN_LIMIT = 40000;
  localparam int COMMAND_LIMIT = 30000;
  localparam int LOSS_MARGIN = 12;      // from the write's edge to the last command the scheduler may start
  localparam int LEAVE_LIMIT = 24;
  localparam int DRAIN_LIMIT = 4500;
  localparam int REFILL_LIMIT = 20000;
  localparam int STOP_LIMIT = 4500;
  localparam int HANDOVER_LIMIT = 64;   // from a detection to its record with credits at hand

  // PINS
  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ctl_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  logic [3:0]  lane_clk = '0;
  logic [3:0]  lane_rst_n = '1;
  logic [1:0]  lane_i[4];
  logic [1:0]  lane_q[4];
  logic [3:0]  lane_frame = '0;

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

  logic        aid_valid = 1'b0;
  logic        aid_ready;
  logic [63:0] aid_data = '0;
  logic        ho_valid;
  logic [127:0] ho_data;
  logic        ho_credit = 1'b0;
  logic        ho_ready;
  logic        trk_epoch = 1'b0;

  reacq_top dut (
    .lane0_clk(lane_clk[0]), .lane0_rst_n(lane_rst_n[0]), .lane0_i(lane_i[0]), .lane0_q(lane_q[0]), .lane0_frame(lane_frame[0]),
    .lane1_clk(lane_clk[1]), .lane1_rst_n(lane_rst_n[1]), .lane1_i(lane_i[1]), .lane1_q(lane_q[1]), .lane1_frame(lane_frame[1]),
    .lane2_clk(lane_clk[2]), .lane2_rst_n(lane_rst_n[2]), .lane2_i(lane_i[2]), .lane2_q(lane_q[2]), .lane2_frame(lane_frame[2]),
    .lane3_clk(lane_clk[3]), .lane3_rst_n(lane_rst_n[3]), .lane3_i(lane_i[3]), .lane3_q(lane_q[3]), .lane3_frame(lane_frame[3]),
    .core_clk(core_clk), .ctl_clk(ctl_clk), .scan_clk(scan_clk),
    .core_rst_n(core_rst_n), .ctl_rst_n(ctl_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .irq(irq),
    .aid_valid(aid_valid), .aid_ready(aid_ready), .aid_data(aid_data),
    .ho_valid(ho_valid), .ho_data(ho_data), .ho_credit(ho_credit), .ho_ready(ho_ready),
    .trk_epoch(trk_epoch)
  );

  // CASE AND VERDICT
  string case_name = "align";
  int    epoch_gap = 2000;
  bit    tracker_on = 1'b0;  // the monitors and the tracking side start after reset
  int    failed_checks = 0;
  int    failures[string];
  longint edge_count = 0;

  function automatic void fail(input string check_name, input string detail);
    if (!failures.exists(check_name)) begin
      failures[check_name] = 0;
      failed_checks++;
      $display("FAIL %s %s at cycle %0d: %s", case_name, check_name, edge_count, detail);
    end
    failures[check_name]++;
  endfunction

  // CORE AND CTL CLOCKS
  // ctl_clk toggles at every rising core_clk edge, so it rises at the odd core edges.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      edge_count++;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic wait_edge(input longint at_edge);
    while (edge_count < at_edge) begin
      @(posedge core_clk);
    end
    #1;
  endtask

  task automatic core_cycles(input int count);
    wait_edge(edge_count + count);
  endtask

  // LANE SOURCES
  // Random samples, and a frame mark every FRAME_SAMPLES samples, a few
  // samples apart between the lanes. Each lane clock has its own phase and
  // rate, and the data changes within the port's window after the edge.
  longint lane_count[4];
  longint first_mark[4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      real period;
      real drive;
      lane_i[n] = '0;
      lane_q[n] = '0;
      lane_count[n] = 0;
      period = LANE_PERIOD * (1.0 + (real'($urandom_range(100)) - 50.0) * 1.0e-6);
      drive = 3.5 + real'($urandom_range(9000)) / 1000.0;
      first_mark[n] = 300 + $urandom_range(8);
      #(real'($urandom_range(30000)) / 1000.0);
      forever begin
        lane_clk[n] = 1'b1;
        #(drive);
        lane_i[n] = 2'($urandom);
        lane_q[n] = 2'($urandom);
        lane_frame[n] = (lane_count[n] >= first_mark[n]) && (((lane_count[n] - first_mark[n]) % FRAME_SAMPLES) == 0);
        lane_count[n]++;
        #(period / 2.0 - drive);
        lane_clk[n] = 1'b0;
        #(period / 2.0);
      end
    end
  end

  // AXI MASTER
  // One process drives the bus. The data edge of a read is the ctl edge at
  // which axi_rvalid rises, and the edge of a write the one at which
  // axi_bvalid rises.
  longint rvalid_edge = -1;
  longint bvalid_edge = -1;
  logic   rvalid_before = 1'b0;
  logic   bvalid_before = 1'b0;

  always @(negedge core_clk) begin
    if ((axi_rvalid === 1'b1) && !rvalid_before) begin
      rvalid_edge = edge_count;
    end
    if ((axi_bvalid === 1'b1) && !bvalid_before) begin
      bvalid_edge = edge_count;
    end
    rvalid_before = (axi_rvalid === 1'b1);
    bvalid_before = (axi_bvalid === 1'b1);
  end

  task automatic ctl_sample();
    do begin
      @(negedge core_clk);
    end while (ctl_clk);
  endtask

  task automatic ctl_drive();
    @(posedge ctl_clk);
    #1;
  endtask

  // Both start in the ctl cycle in which they are called.
  task automatic axi_read_at(input bit [11:0] address, output bit [31:0] data, output longint data_edge);
    bit accepted;
    int waited;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      ctl_sample();
      accepted = (axi_arready === 1'b1);
      ctl_drive();
      waited++;
    end while (!accepted && waited < 100);
    axi_arvalid = 1'b0;
    while (waited < 200) begin
      ctl_sample();
      if (axi_rvalid === 1'b1) begin
        break;
      end
      ctl_drive();
      waited++;
    end
    if ((axi_rvalid !== 1'b1) || (axi_rresp !== 2'b00) || $isunknown(axi_rdata)) begin
      fail("axi", $sformatf("read of 0x%03h: rvalid %b, rresp %b, data %h", address, axi_rvalid, axi_rresp, axi_rdata));
    end
    data = axi_rdata;
    data_edge = rvalid_edge;
    ctl_drive();
    axi_rready = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data);
    longint data_edge;
    axi_read_at(address, data, data_edge);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output longint write_edge);
    bit address_done;
    bit data_done;
    int waited;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < 100) begin
      ctl_sample();
      address_done |= (axi_awready === 1'b1);
      data_done |= (axi_wready === 1'b1);
      ctl_drive();
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      waited++;
    end
    while (waited < 200) begin
      ctl_sample();
      if (axi_bvalid === 1'b1) begin
        break;
      end
      ctl_drive();
      waited++;
    end
    if ((axi_bvalid !== 1'b1) || (axi_bresp !== 2'b00)) begin
      fail("axi", $sformatf("write of 0x%03h: bvalid %b, bresp %b", address, axi_bvalid, axi_bresp));
    end
    write_edge = bvalid_edge;
    ctl_drive();
    axi_bready = 1'b0;
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    longint write_edge;
    axi_write(address, data, write_edge);
  endtask

  // CONTROL with irq_enable set
  function automatic bit [31:0] control_word(input bit [3:0] lanes, input bit search, input bit align);
    return {23'd0, align, lanes, 3'b001, search};
  endfunction

  // AIDING
  task automatic aid_send(input bit [3:0] satellite, input bit [3:0] word, input bit [55:0] value);
    int waited;
    @(posedge core_clk);
    #1;
    aid_valid = 1'b1;
    aid_data = {satellite, word, value};
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while ((aid_ready !== 1'b1) && waited < 200);
    if (aid_ready !== 1'b1) begin
      fail("aiding", "message not taken");
    end
    @(posedge core_clk);
    #1;
    aid_valid = 1'b0;
  endtask

  task automatic aid_satellite(input int satellite, input int code_phase, input bit [31:0] doppler, input int prn);
    aid_send(4'(satellite), 4'd0, {12'h0, doppler, 12'(code_phase)});
    aid_send(4'(satellite), 4'd1, 56'd0);
    aid_send(4'(satellite), 4'd2, 56'(prn));
  endtask

  // EPOCHS AND CREDITS
  // The tracking side frees every entry soon after its record, and returns
  // one credit for each free entry, four after reset.
  int     credits_due = 0;

  // A run can ask for an epoch at once, on top of the regular ones.
  bit epoch_request = 1'b0;

  initial begin
    int since;
    wait (tracker_on);
    since = 0;
    forever begin
      core_cycles(1);
      trk_epoch = 1'b0;
      since++;
      if ((since >= epoch_gap) || epoch_request) begin
        trk_epoch = 1'b1;
        epoch_request = 1'b0;
        since = 0;
      end
    end
  end

  initial begin
    wait (tracker_on);
    wait (ho_ready === 1'b1);
    credits_due = 4;
    forever begin
      core_cycles(1);
      ho_credit = 1'b0;
      if (credits_due > 0) begin
        core_cycles(2);
        ho_credit = 1'b1;
        credits_due--;
      end
    end
  end

  // HANDOVER RECORDS
  typedef struct {
    longint at_edge;
    int     satellite;
    int     tag;
  } handover_seen_t;

  handover_seen_t handovers[$];

  always @(negedge core_clk) begin
    if (tracker_on && (ho_valid === 1'b1)) begin
      handover_seen_t seen;
      seen.at_edge = edge_count;
      seen.satellite = ho_data[127:124];
      seen.tag = ho_data[7:0];
      handovers.push_back(seen);
      credits_due++;
    end
  end

  // LANE PINS
  // The broadcast buses are seen at lane 0's pins, the slot flags at each
  // lane's. A window is counted at each rise of snap_hold, and every command
  // is kept with its tag, PRN and window.
  logic [3:0]  pin_cmd_free;
  logic        pin_cmd_valid;
  logic [1:0]  pin_cmd_beat;
  logic [15:0] pin_cmd_data;
  logic        pin_hold;
  logic        pin_peak;

  assign pin_cmd_free = {dut.u_lane3.st_cmd_free, dut.u_lane2.st_cmd_free, dut.u_lane1.st_cmd_free, dut.u_lane0.st_cmd_free};
  assign pin_cmd_valid = dut.u_lane0.cmd_valid;
  assign pin_cmd_beat = dut.u_lane0.cmd_beat;
  assign pin_cmd_data = dut.u_lane0.cmd_data;
  assign pin_hold = dut.u_lane0.snap_hold;
  assign pin_peak = dut.u_lane0.pk_valid;

  typedef struct {
    longint at_edge;
    int     tag;
    int     prn;
    int     window;
  } command_seen_t;

  command_seen_t commands[$];
  int     window_index = 0;
  longint hold_rise_edge = -1;
  logic   hold_before = 1'b0;
  int     peaks = 0;
  longint push_edges[$];
  int     full_slot_beats = 0;

  // lanes lost
  longint loss_edge = -1;
  int     window_at_loss = -1;
  bit     left_issue = 1'b0;
  bit     drained = 1'b0;

  always @(negedge core_clk) begin
    if (!tracker_on) begin
      hold_before = 1'b0;
    end else begin
      watch_lanes();
    end
  end

  task automatic watch_lanes();
    if ((pin_hold === 1'b1) && !hold_before) begin
      window_index++;
      hold_rise_edge = edge_count;
    end
    hold_before = (pin_hold === 1'b1);

    if (pin_cmd_valid === 1'b1) begin
      if (pin_cmd_free !== 4'hF) begin
        full_slot_beats++;
        fail("beat_into_full_slot", $sformatf("beat %0d sent with st_cmd_free %b at the lane pins", pin_cmd_beat, pin_cmd_free));
      end
      if (pin_cmd_beat == 2'd0) begin
        command_seen_t command;
        command.at_edge = edge_count;
        command.tag = pin_cmd_data[13:6];
        command.prn = pin_cmd_data[5:0];
        command.window = window_index;
        commands.push_back(command);
        if ((loss_edge >= 0) && (edge_count > loss_edge + LOSS_MARGIN) && (window_index == window_at_loss)) begin
          fail("command_after_loss", $sformatf("command with tag %0d sent on the old window %0d cycles after the write", command.tag, edge_count - loss_edge));
        end
      end
    end
    if (pin_peak === 1'b1) begin
      peaks++;
    end
    if (`RESULT_PUSH === 1'b1) begin
      push_edges.push_back(edge_count);
    end

    if (loss_edge >= 0) begin
      if (!left_issue && (`SCHEDULER_STATE !== ISSUE) && (`SCHEDULER_STATE !== BEATS)) begin
        left_issue = 1'b1;
        $display("%s: the scheduler left step 6 %0d cycles after the write (state %0d)", case_name, edge_count - loss_edge, `SCHEDULER_STATE);
      end
      if (!left_issue && (edge_count == loss_edge + LEAVE_LIMIT)) begin
        fail("leave_issue", $sformatf("state %0d %0d cycles after the write", `SCHEDULER_STATE, LEAVE_LIMIT));
      end
      if (!drained && (pin_hold === 1'b0) && (`SCHEDULER_OUTSTANDING === 4'd0)) begin
        drained = 1'b1;
        $display("%s: snap_hold fell with no dwell outstanding %0d cycles after the write", case_name, edge_count - loss_edge);
      end
      if (!drained && (edge_count == loss_edge + DRAIN_LIMIT)) begin
        fail("drain_ends", $sformatf("snap_hold %b, %0d outstanding, state %0d %0d cycles after the write", pin_hold, `SCHEDULER_OUTSTANDING, `SCHEDULER_STATE, DRAIN_LIMIT));
      end
    end
  endtask

  function automatic int window_of_tag(input int tag);
    int window;
    window = -1;
    foreach (commands[k]) begin
      if (commands[k].tag == tag) begin
        window = commands[k].window;
      end
    end
    return window;
  endfunction

  // signed difference of two 26-bit word numbers
  function automatic longint word_difference(input longint a, input longint b);
    longint difference;
    difference = (a - b) & 64'h3FF_FFFF;
    if (difference >= 64'h200_0000) begin
      difference -= 64'h400_0000;
    end
    return difference;
  endfunction

  // BRING-UP
  task automatic reset_and_align();
    bit [31:0] status;
    #1;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    lane_rst_n = '0;
    #(200.0 + real'($urandom_range(100)));
    ctl_rst_n = 1'b1;
    lane_rst_n = '1;
    #(real'($urandom_range(40)));
    core_rst_n = 1'b1;
    core_cycles(8);
    tracker_on = 1'b1;

    write_register(SNAP_LENGTH, SNAP_WORDS);
    write_register(FRAME_PERIOD, FRAME_SAMPLES);
    write_register(THRESHOLD, 32'd0);
    write_register(WINDOW, {8'd0, 8'd16, 4'd0, 12'd100});
    write_register(GROWTH, 32'd0);
    write_register(CONTROL, control_word(4'hF, 1'b0, 1'b0));
    wait_aligned(status);
    $display("%s: aligned at cycle %0d, lanes active %b", case_name, edge_count, status[3:0]);
    aid_satellite(0, 1000, 32'h0123_4567, 5);
    aid_satellite(1, 3000, 32'hFFE0_0000, 9);
  endtask

  task automatic wait_aligned(output bit [31:0] status);
    longint start;
    start = edge_count;
    do begin
      core_cycles(40);
      axi_read(STATUS, status);
    end while (!((status[3:0] == 4'hF) && status[12]) && (edge_count < start + ALIGN_LIMIT));
    if (!((status[3:0] == 4'hF) && status[12])) begin
      fail("aligned", $sformatf("STATUS 0x%08h %0d cycles after the lanes were enabled", status, ALIGN_LIMIT));
    end
  endtask

  task automatic wait_commands(input int count, input int window);
    longint start;
    int seen;
    start = edge_count;
    do begin
      core_cycles(1);
      seen = 0;
      foreach (commands[k]) begin
        seen += (commands[k].window == window) ? 1 : 0;
      end
    end while ((seen < count) && (edge_count < start + COMMAND_LIMIT));
    if (seen < count) begin
      fail("commands", $sformatf("%0d of %0d commands on window %0d", seen, count, window));
    end
  endtask

  // Clears search_enable, and search_busy must fall.
  task automatic stop_search();
    bit [31:0] status;
    longint start;
    write_register(CONTROL, control_word(4'hF, 1'b0, 1'b0));
    start = edge_count;
    do begin
      core_cycles(40);
      axi_read(STATUS, status);
    end while (status[15] && (edge_count < start + STOP_LIMIT));
    if (status[15]) begin
      fail("busy_falls", $sformatf("STATUS.search_busy set %0d cycles after search_enable was cleared (snap_hold %b, %0d outstanding, state %0d)",
           STOP_LIMIT, pin_hold, `SCHEDULER_OUTSTANDING, `SCHEDULER_STATE));
    end else begin
      $display("%s: search_busy fell %0d cycles after the write", case_name, edge_count - start);
    end
  endtask

  // RUNS: LANES LOST IN STEP 6
  // The timestamp is set to go on from its value, so that the old window
  // would still pass the handover's window check after the realignment.
  task automatic run_lanes_lost(input bit by_enable);
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] realigned_time;
    longint realign_edge;
    longint start;
    int old_window;
    int first_new;
    int handovers_before;

    reset_and_align();
    write_register(SCHED_MASK, 32'h0003);
    write_register(CONTROL, control_word(4'hF, 1'b1, 1'b0));
    wait_commands(3, 1);
    core_cycles(20);
    axi_read(TIMESTAMP, value);
    write_register(TIMESTAMP_START, value + 32'd4096);

    // the write that takes the lanes away, with search_enable held
    window_at_loss = window_index;
    handovers_before = handovers.size();
    if (by_enable) begin
      axi_write(CONTROL, control_word(4'h0, 1'b1, 1'b0), loss_edge);
    end else begin
      axi_write(CONTROL, control_word(4'hF, 1'b1, 1'b1), loss_edge);
    end
    $display("%s: lanes taken away by the write at cycle %0d, %0d commands on window %0d, %0d peaks, state %0d", case_name,
             loss_edge, commands.size(), window_at_loss, peaks, `SCHEDULER_STATE);
    if (by_enable) begin
      start = edge_count;
      do begin
        core_cycles(40);
        axi_read(STATUS, status);
      end while (((status[3:0] != 0) || status[12]) && (edge_count < start + 400));
      if ((status[3:0] != 0) || status[12]) begin
        fail("lanes_off", $sformatf("STATUS 0x%08h with lane_enable cleared", status));
      end
      core_cycles(3000);
      write_register(CONTROL, control_word(4'hF, 1'b1, 1'b0));
    end

    // realignment
    wait_aligned(status);
    realign_edge = edge_count;

    // An epoch just after the realignment lets the handover take any
    // detection reported from here on, the old window's included.
    epoch_request = 1'b1;
    axi_read(TIMESTAMP, realigned_time);
    $display("%s: aligned again at cycle %0d, TIMESTAMP %0d", case_name, realign_edge, realigned_time);

    // the next satellite on a window frozen after the realignment
    old_window = window_index;
    start = edge_count;
    while ((window_index == old_window) && (edge_count < start + REFILL_LIMIT)) begin
      core_cycles(10);
    end
    if (window_index == old_window) begin
      fail("fresh_window", $sformatf("no window frozen %0d cycles after the realignment (snap_hold %b, state %0d)", REFILL_LIMIT, pin_hold, `SCHEDULER_STATE));
    end else begin
      axi_read(SNAP_END, value);
      $display("%s: window frozen %0d cycles after the realignment, SNAP_END %0d", case_name, hold_rise_edge - realign_edge, value);
      if (word_difference(longint'(value) - SNAP_WORDS + 1, longint'(realigned_time[31:6])) < -2) begin
        fail("fresh_window", $sformatf("window from word %0d, TIMESTAMP %0d after the realignment", value - SNAP_WORDS + 1, realigned_time));
      end
      wait_commands(3, window_index);
      first_new = -1;
      foreach (commands[k]) begin
        if ((first_new < 0) && (commands[k].window == window_index)) begin
          first_new = k;
        end
      end
      if ((first_new >= 0) && (commands[first_new].prn != 9)) begin
        fail("next_satellite", $sformatf("PRN %0d searched after the realignment, not satellite 1's PRN 9", commands[first_new].prn));
      end
    end
    core_cycles(3000);
    stop_search();

    // detections handed over
    foreach (handovers[r]) begin
      if ((r >= handovers_before) && (handovers[r].at_edge > loss_edge + HANDOVER_LIMIT) && (window_of_tag(handovers[r].tag) == window_at_loss)) begin
        fail("old_window_handover", $sformatf("record of tag %0d (satellite %0d) from the old window handed over %0d cycles after the write",
             handovers[r].tag, handovers[r].satellite, handovers[r].at_edge - loss_edge));
      end
    end
    begin
      int new_records;
      new_records = 0;
      foreach (handovers[r]) begin
        new_records += (handovers[r].satellite == 1) ? 1 : 0;
      end
      $display("%s: %0d handover records, %0d of satellite 1", case_name, handovers.size(), new_records);
      if (new_records == 0) begin
        fail("next_satellite", "no detection of satellite 1 handed over");
      end
    end
    axi_read(ERROR, value);
    $display("%s: ERROR 0x%03h, %0d commands, %0d peaks at lane 0, %0d beats into full slots", case_name, value, commands.size(), peaks,
             full_slot_beats);
  endtask

  // RUN: RESULT_HI READS AGAINST PUSHES
  // Software polls RESULT_HI without reading the count first. Each trial
  // times one RESULT_HI read so that its data edge falls a chosen number of
  // cycles from the next push, which comes one dwell after the last, into
  // the empty queue. RESULT_COUNT is read after the trial, and what is left
  // is taken by the ordered reads.
  int taken = 0;
  int lost = 0;

  task automatic take_records();
    bit [31:0] count;
    bit [31:0] low;
    bit [31:0] high;
    axi_read(RESULT_COUNT, count);
    while (count != 0) begin
      axi_read(RESULT_LO, low);
      axi_read(RESULT_HI, high);
      if (high == 0) begin
        fail("ordered_whole", $sformatf("RESULT_HI 0 after RESULT_COUNT %0d", count));
      end
      taken++;
      count--;
    end
  endtask

  task automatic run_poll();
    bit [31:0] value;
    bit [31:0] count;
    longint period;
    longint last_push;
    longint read_delay;
    longint start;
    longint data_edge;
    longint push_edge;
    int trials;
    int offset;
    int outcomes[int];

    reset_and_align();
    write_register(SCHED_MASK, 32'h0001);
    write_register(CONTROL, control_word(4'hF, 1'b1, 1'b0));

    // read delay and the dwell period
    start = edge_count + 1 + (edge_count % 2);
    wait_edge(start);
    axi_read_at(RESULT_HI, value, data_edge);
    read_delay = data_edge - start;
    start = edge_count;
    while ((push_edges.size() < 2) && (edge_count < start + COMMAND_LIMIT)) begin
      core_cycles(1);
    end
    take_records();
    if (push_edges.size() < 2) begin
      fail("pushes", "fewer than two records pushed");
      return;
    end
    period = push_edges[1] - push_edges[0];
    last_push = push_edges[1];
    $display("poll: RESULT_HI data edge S + %0d, pushes every %0d cycles", read_delay, period);

    trials = 0;
    offset = -6;
    while ((offset <= 6) && (trials < 30)) begin
      longint target;
      longint next_push;
      int pushes_before;
      string line;
      next_push = last_push + period;

      // data edge at next_push - offset, on a ctl edge, once for each offset that the edges allow
      target = next_push - offset - read_delay;
      if (target % 2 == 0) begin
        target++;
        if (outcomes.exists(offset - 1)) begin
          offset++;
          continue;
        end
      end
      if (target <= edge_count + 2) begin
        fail("bench_timing", $sformatf("trial for push %0d planned too late", next_push));
        break;
      end
      trials++;
      pushes_before = push_edges.size();
      wait_edge(target);
      axi_read_at(RESULT_HI, value, data_edge);
      start = edge_count;
      while ((push_edges.size() == pushes_before) && (edge_count < start + period)) begin
        core_cycles(1);
      end
      if (push_edges.size() == pushes_before) begin
        fail("pushes", "no push in the dwell after the trial");
        break;
      end
      push_edge = push_edges[pushes_before];
      last_push = push_edge;
      if ((push_edge - data_edge) > 8 || (push_edge - data_edge) < -8) begin
        // a gap between visits moved the push, so the trial is run again at the next one
        $display("poll: push at %0d, %0d cycles from the read, trial repeated", push_edge, push_edge - data_edge);
        take_records();
        continue;
      end
      core_cycles(20);
      axi_read(RESULT_COUNT, count);
      line = $sformatf("poll push %0d from the RESULT_HI data edge: HI %s, RESULT_COUNT %0d", push_edge - data_edge,
                       (value == 0) ? "0" : "record", count);
      if ((value == 0) && (count != 1)) begin
        lost++;
        line = {line, " LOST"};
        fail("hi_zero_removes", $sformatf("RESULT_HI read 0 at a push %0d cycles before its data edge, RESULT_COUNT %0d after it",
             data_edge - push_edge, count));
      end
      if ((value != 0) && (count != 0)) begin
        fail("hi_keeps", $sformatf("RESULT_HI returned a record and RESULT_COUNT is %0d after it", count));
      end
      if (value != 0) begin
        taken++;
      end
      $display("%s", line);
      outcomes[int'(push_edge - data_edge)] = 1;
      take_records();
      offset++;
    end

    stop_search();
    core_cycles(2000);
    take_records();
    axi_read(DWELL_COUNT, value);
    $display("poll: %0d pushes, DWELL_COUNT %0d, %0d records taken, %0d lost, %0d offsets tried", push_edges.size(), value, taken, lost,
             outcomes.num());
    if (taken != push_edges.size()) begin
      fail("record_lost", $sformatf("%0d records pushed and %0d taken by software", push_edges.size(), taken));
    end
    if (value != push_edges.size()) begin
      fail("pushes", $sformatf("DWELL_COUNT %0d, %0d pushes seen", value, push_edges.size()));
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("epoch_gap=%d", epoch_gap));
    case (case_name)
      "align": run_lanes_lost(1'b0);
      "disable": run_lanes_lost(1'b1);
      "poll": run_poll();
      default: $fatal(1, "FAIL directed_top_tb: unknown case %s", case_name);
    endcase
    $display("%s: %0d core cycles", case_name, edge_count);
    if (failed_checks == 0) begin
      $display("PASS directed_top_tb %s", case_name);
    end else begin
      $display("FAIL directed_top_tb %s: %0d checks failed", case_name, failed_checks);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 200000.0);
    $display("FAIL directed_top_tb %s: time-out at cycle %0d", case_name, edge_count);
    $finish;
  end

endmodule
