// Directed runs of the whole top: lanes lost in step 6 of a search, result reads against a push, rejoins and the seek watchdog.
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

// The snapshot words are read from the kit's SRAM models, which keep their
// instance names in both views.
`ifdef NETLIST
`define SNAPSHOT_EVEN(lane) dut.u_lane``lane.\u_snapshot_even/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
`define SNAPSHOT_ODD(lane) dut.u_lane``lane.\u_snapshot_odd/u_macro .i_SRAM_1P_behavioral_bm_bist.memory
`else
`define SNAPSHOT_EVEN(lane) dut.u_lane``lane.u_snapshot_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`define SNAPSHOT_ODD(lane) dut.u_lane``lane.u_snapshot_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`endif

module directed_top_tb;

  // REGISTER MAP
  localparam bit [11:0] CONTROL         = 12'h004;
  localparam bit [11:0] STATUS          = 12'h008;
  localparam bit [11:0] ERROR           = 12'h00C;
  localparam bit [11:0] IF_STEP         = 12'h010;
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
  localparam int REPORT_LIMIT = 4000;
  localparam int REJOIN_LIMIT = 40000;
  // from the end of the seek limit to the flag seen in STATUS: the write, the
  // entry into the rejoin, the cycles between retries and the polling
  localparam int NOMARK_MARGIN = 256;
  localparam int WRITE_LATENCY = 8;    // from a write's core copy to its response, at most
  localparam int SEEK_BEFORE_WRITE = 12000;   // lane seek at the reset FRAME_PERIOD, past the lowered limit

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
  bit    check_windows = 1'b0;  // the window, release and handover checks of the rejoin and watchdog runs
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
  // The core period can be given in ps (+core_period) for the 140 MHz grade.
  function automatic real core_period();
    int period_ps;
    if ($value$plusargs("core_period=%d", period_ps)) begin
      return real'(period_ps) / 1000.0;
    end
    return CORE_PERIOD;
  endfunction

  initial begin
    real period;
    period = core_period();
    forever begin
      #(period / 2.0);
      edge_count++;
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period / 2.0);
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
  // Random samples, and a frame mark every frame_samples samples, a few
  // samples apart between the lanes. Each lane clock has its own phase and
  // rate, and the data changes within the port's window after the edge.
  // Every sample is kept, {i, q} at the index of its count.
  longint   lane_count[4];
  longint   first_mark[4];
  int       frame_samples = FRAME_SAMPLES;
  bit [3:0] marks_on = 4'hF;
  bit [3:0] lane_samples[4][$];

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
        lane_frame[n] = marks_on[n] && (lane_count[n] >= first_mark[n]) && (((lane_count[n] - first_mark[n]) % frame_samples) == 0);
        lane_samples[n].push_back({lane_i[n], lane_q[n]});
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
      if (check_windows) begin
        watch_windows();
      end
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

  // RELEASES
  // A release is seen at a lane's pins as dsk_pop in run mode after seek or
  // stop. A lane joins when it comes from seek, and a lane that comes from
  // stop was running before. The release time is the last release-time beat
  // on the configuration bus, widened with the bench's own count of samples,
  // or TIMESTAMP_START when no lane was running. The released mark is the
  // lane's last mark driven, which gives the timestamp of each of its samples.
  localparam logic [1:0] MODE_RUN  = 2'd0;
  localparam logic [1:0] MODE_SEEK = 2'd1;
  localparam logic [1:0] MODE_STOP = 2'd2;

  typedef struct {
    longint at_edge;
    longint mark_time;     // timestamp of the released mark
    longint offset;        // timestamp less sample count
    bit     joined;
  } release_t;

  logic [1:0]  pin_mode[4];
  logic [3:0]  pin_pop;
  logic        pin_cfg_valid;
  logic [2:0]  pin_cfg_addr;
  logic [15:0] pin_cfg_data;
  logic [9:0]  pin_snap_end;
  logic [15:0] pin_power[4];

  assign pin_mode[0] = dut.u_lane0.dsk_mode;
  assign pin_mode[1] = dut.u_lane1.dsk_mode;
  assign pin_mode[2] = dut.u_lane2.dsk_mode;
  assign pin_mode[3] = dut.u_lane3.dsk_mode;
  assign pin_pop = {dut.u_lane3.dsk_pop, dut.u_lane2.dsk_pop, dut.u_lane1.dsk_pop, dut.u_lane0.dsk_pop};
  assign pin_cfg_valid = dut.u_lane0.cfg_valid;
  assign pin_cfg_addr = dut.u_lane0.cfg_addr;
  assign pin_cfg_data = dut.u_lane0.cfg_data;
  assign pin_snap_end = dut.u_lane0.snap_end;
  assign pin_power[0] = dut.u_lane0.pk_power;
  assign pin_power[1] = dut.u_lane1.pk_power;
  assign pin_power[2] = dut.u_lane2.pk_power;
  assign pin_power[3] = dut.u_lane3.pk_power;

  longint      start_time = 0;        // TIMESTAMP_START as written
  bit [31:0]   if_step_value = '0;
  int          quant_threshold = 8'h18;
  int          snap_words = SNAP_WORDS;
  release_t    releases[4][$];
  bit [3:0]    lane_running = '0;
  longint      join_time[4] = '{0, 0, 0, 0};
  logic [1:0]  mode_before[4] = '{2'd3, 2'd3, 2'd3, 2'd3};
  logic [15:0] release_beat = '0;
  longint      last_release_time = 0;
  longint      last_release_edge = 0;
  longint      stop_watch_from = -1;
  int          stop_entries = 0;

  function automatic longint last_mark(input int n);
    if (lane_count[n] <= first_mark[n]) begin
      return -1;
    end
    return first_mark[n] + ((lane_count[n] - 1 - first_mark[n]) / frame_samples) * frame_samples;
  endfunction

  function automatic longint timestamp_near(input longint at_edge);
    return last_release_time + longint'(real'(at_edge - last_release_edge) * core_period() / LANE_PERIOD);
  endfunction

  task automatic watch_releases();
    bit [3:0] released;
    bit [3:0] joining;
    if ((pin_cfg_valid === 1'b1) && (pin_cfg_addr === 3'd4)) begin
      release_beat = pin_cfg_data;
    end
    released = '0;
    for (int n = 0; n < 4; n++) begin
      if ((pin_pop[n] === 1'b1) && (pin_mode[n] === MODE_RUN) && ((mode_before[n] === MODE_SEEK) || (mode_before[n] === MODE_STOP))) begin
        released[n] = 1'b1;
      end
    end
    if (released != 4'd0) begin
      longint mark_time;
      if (lane_running == 4'd0) begin
        mark_time = start_time;
      end else begin
        longint near;
        longint step;
        near = timestamp_near(edge_count);
        step = longint'(16'(release_beat - 16'(near)));
        mark_time = near + ((step >= 32768) ? step - 65536 : step);
      end
      if (16'(mark_time) != release_beat) begin
        fail("bench_release", $sformatf("release beat 0x%04h, the bench took the mark's timestamp to be 0x%08h", release_beat, 32'(mark_time)));
      end
      last_release_time = mark_time;
      last_release_edge = edge_count;
      joining = '0;
      for (int n = 0; n < 4; n++) begin
        if (released[n]) begin
          release_t entry;
          entry.at_edge = edge_count;
          entry.mark_time = mark_time;
          entry.offset = mark_time - last_mark(n);
          entry.joined = (mode_before[n] === MODE_SEEK);
          releases[n].push_back(entry);
          if (entry.joined) begin
            join_time[n] = mark_time;
            joining[n] = 1'b1;
          end
          lane_running[n] = 1'b1;
        end
      end
      $display("%s: lanes %b released at cycle %0d, mark at timestamp 0x%08h (word 0x%07h, sample %0d), lanes %b joining", case_name,
               released, edge_count, 32'(mark_time), 26'(mark_time >> 6), mark_time & 63, joining);
    end
    for (int n = 0; n < 4; n++) begin
      if ((pin_mode[n] !== MODE_RUN) && (pin_mode[n] !== MODE_STOP)) begin
        lane_running[n] = 1'b0;
      end
      if ((stop_watch_from >= 0) && (edge_count >= stop_watch_from) && (pin_mode[n] === MODE_STOP) && (mode_before[n] === MODE_RUN)) begin
        stop_entries++;
        fail("stop_after_flag", $sformatf("lane %0d put in stop again after the seek limit of the lane without marks", n));
      end
      mode_before[n] = pin_mode[n];
    end
  endtask

  // WINDOWS
  // At each freeze the bench takes E from snap_end at the lane pins, widened
  // as the release time is. The lanes that take part in the window's dwells
  // are those that joined at or before its first sample and run on. When
  // snap_hold falls, every word of the window in each such lane's snapshot
  // must hold all 64 samples of the lane, mixed with the IF NCO started at
  // one of the lane's releases before the window.
  typedef struct {
    longint   frozen_edge;
    longint   first_word;
    longint   last_word;
    bit [3:0] writers;
    longint   joins[4];
    bit       checked;
  } window_t;

  window_t window_list[int];
  bit      window_open = 1'b0;

  typedef struct {
    longint      at_edge;
    logic [15:0] power[4];
  } report_t;

  report_t reports[$];             // lane powers at each peak, in the order of the commands

  // IF NCO rotation by the top three phase bits
  localparam int COSINE[8] = '{3, 2, 0, -2, -3, -2, 0, 2};
  localparam int SINE[8]   = '{0, 2, 3, 2, 0, -2, -3, -2};

  function automatic int sample_level(input bit [1:0] code);
    return code[1] ? (code[0] ? -3 : -1) : (code[0] ? 3 : 1);
  endfunction

  function automatic logic [31:0] model_word(input int n, input longint word, input longint offset, input longint nco_start);
    logic [31:0] value;
    value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      int sum_i;
      int sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < 8; k++) begin
        longint    t;
        longint    count;
        bit [31:0] phase;
        bit [2:0]  rotation;
        int        i_value;
        int        q_value;
        t = word * 64 + slot * 8 + k;
        count = t - offset;
        if ((count < 0) || (count >= lane_samples[n].size())) begin
          return 'x;
        end
        i_value = sample_level(lane_samples[n][count][3:2]);
        q_value = sample_level(lane_samples[n][count][1:0]);
        phase = 32'((t - nco_start) * longint'(if_step_value));
        rotation = phase[31:29];
        sum_i += i_value * COSINE[rotation] + q_value * SINE[rotation];
        sum_q += q_value * COSINE[rotation] - i_value * SINE[rotation];
      end
      value[4 * slot +: 4] = {sum_i < 0, ((sum_i < 0) ? -sum_i : sum_i) >= quant_threshold,
                              sum_q < 0, ((sum_q < 0) ? -sum_q : sum_q) >= quant_threshold};
    end
    return value;
  endfunction

  function automatic logic [31:0] snapshot_word(input int n, input longint word);
    int address;
    address = int'(word & 1023) >> 1;
    case ({n[1:0], word[0]})
      3'b000: return `SNAPSHOT_EVEN(0)[address];
      3'b001: return `SNAPSHOT_ODD(0)[address];
      3'b010: return `SNAPSHOT_EVEN(1)[address];
      3'b011: return `SNAPSHOT_ODD(1)[address];
      3'b100: return `SNAPSHOT_EVEN(2)[address];
      3'b101: return `SNAPSHOT_ODD(2)[address];
      3'b110: return `SNAPSHOT_EVEN(3)[address];
      default: return `SNAPSHOT_ODD(3)[address];
    endcase
  endfunction

  task automatic check_words(input int index);
    window_t  window;
    bit [3:0] checked;
    window = window_list[index];
    window_list[index].checked = 1'b1;
    checked = '0;
    for (int n = 0; n < 4; n++) begin
      bit     matched;
      longint bad_word;
      logic [31:0] seen;
      logic [31:0] expected;
      longint offset;
      if (!window.writers[n] || !lane_running[n] || (join_time[n] != window.joins[n])) begin
        continue;
      end
      offset = 0;
      for (int r = 0; r < releases[n].size(); r++) begin
        if (releases[n][r].mark_time <= window.first_word * 64) begin
          offset = releases[n][r].offset;
        end
      end
      checked[n] = 1'b1;
      matched = 1'b0;
      bad_word = -1;
      for (int r = releases[n].size() - 1; (r >= 0) && !matched; r--) begin
        longint wrong;
        if (releases[n][r].mark_time > window.first_word * 64) begin
          continue;
        end
        wrong = -1;
        for (longint word = window.first_word; (word <= window.last_word) && (wrong < 0); word++) begin
          if (snapshot_word(n, word) !== model_word(n, word, offset, releases[n][r].mark_time)) begin
            wrong = word;
          end
        end
        if (wrong < 0) begin
          matched = 1'b1;
        end else if (bad_word < 0) begin
          bad_word = wrong;
          seen = snapshot_word(n, wrong);
          expected = model_word(n, wrong, offset, releases[n][r].mark_time);
        end
      end
      if (!matched) begin
        fail("window_words", $sformatf("lane %0d, word 0x%07h of window %0d (0x%07h to 0x%07h) holds %h where its samples give %h",
             n, 26'(bad_word), index, 26'(window.first_word), 26'(window.last_word), seen, expected));
      end
    end
    $display("%s: window %0d, %0d words of lanes %b checked against their samples", case_name, index,
             window.last_word - window.first_word + 1, checked);
  endtask

  task automatic watch_windows();
    watch_releases();

    if (hold_rise_edge == edge_count) begin
      window_t window;
      longint  near;
      longint  step;
      near = (timestamp_near(edge_count) >>> 6) + 2;
      step = longint'(10'(pin_snap_end - 10'(near)));
      window.last_word = near + ((step >= 512) ? step - 1024 : step);
      window.first_word = window.last_word - snap_words + 1;
      window.writers = '0;
      for (int n = 0; n < 4; n++) begin
        window.joins[n] = join_time[n];
        window.writers[n] = lane_running[n] && (join_time[n] <= window.first_word * 64);
      end
      window.checked = 1'b0;
      window.frozen_edge = edge_count;
      window_list[window_index] = window;
      window_open = 1'b1;
      $display("%s: window %0d frozen at cycle %0d, words 0x%07h to 0x%07h, lanes running %b, taking part %b", case_name, window_index,
               edge_count, 26'(window.first_word), 26'(window.last_word), lane_running, window.writers);
    end
    if (window_open && (pin_hold === 1'b0)) begin
      window_open = 1'b0;
      check_words(window_index);
    end

    if (pin_peak === 1'b1) begin
      report_t report;
      report.at_edge = edge_count;
      foreach (report.power[n]) begin
        report.power[n] = pin_power[n];
      end
      reports.push_back(report);
    end

    if ($isunknown(ho_valid)) begin
      fail("handover_unknown", $sformatf("ho_valid %b", ho_valid));
    end else if (ho_valid) begin
      int window;
      if ($isunknown(ho_data)) begin
        fail("handover_unknown", $sformatf("ho_data %h", ho_data));
      end else begin
        window = window_of_tag(ho_data[7:0]);
        if (!window_list.exists(window)) begin
          fail("handover_lane", $sformatf("record of tag %0d from no window seen", ho_data[7:0]));
        end else if (!window_list[window].writers[ho_data[117:116]]) begin
          fail("handover_lane", $sformatf("record of tag %0d handed over from lane %0d, which did not write window %0d (lanes taking part %b)",
               ho_data[7:0], ho_data[117:116], window, window_list[window].writers));
        end
      end
    end
  endtask

  // REPORTS AND RECORDS
  // The lanes report in the order of the commands, and the queue keeps the
  // order, so record k belongs to command k and to the k-th report. Its lane
  // and power must be those of the strongest lane that takes part in its
  // window, the lower lane on a tie.
  task automatic check_records();
    bit [31:0] count;
    bit [31:0] low;
    bit [31:0] high;
    int index;
    axi_read(RESULT_COUNT, count);
    index = 0;
    while (count != 0) begin
      axi_read(RESULT_LO, low);
      axi_read(RESULT_HI, high);
      check_record(index, {high, low});
      index++;
      count--;
    end
    $display("%s: %0d records, %0d reports, %0d commands", case_name, index, reports.size(), commands.size());
    if ((index != reports.size()) || (index != commands.size())) begin
      fail("records", $sformatf("%0d records for %0d reports and %0d commands", index, reports.size(), commands.size()));
    end
  endtask

  task automatic check_record(input int index, input bit [63:0] record);
    int window;
    int lane;
    int tag;
    int best;
    bit [15:0] power;
    bit [3:0] writers;
    tag = record[18:11];
    lane = record[62:61];
    power = record[34:19];
    if ((index >= commands.size()) || (index >= reports.size()) || (commands[index].tag != tag)) begin
      fail("records", $sformatf("record %0d of tag %0d has no command or report in its place", index, tag));
      return;
    end
    window = commands[index].window;
    if (!window_list.exists(window)) begin
      fail("records", $sformatf("record %0d of tag %0d from no window seen", index, tag));
      return;
    end
    writers = window_list[window].writers;
    if (!writers[lane]) begin
      fail("window_lane", $sformatf("record of tag %0d won by lane %0d (power %0d), which did not write window %0d (lanes taking part %b)",
           tag, lane, power, window, writers));
    end
    best = -1;
    for (int n = 0; n < 4; n++) begin
      if (writers[n]) begin
        if ($isunknown(reports[index].power[n])) begin
          fail("report_unknown", $sformatf("lane %0d reported power %h for tag %0d", n, reports[index].power[n], tag));
        end else if ((best < 0) || (reports[index].power[n] > reports[index].power[best])) begin
          best = n;
        end
      end
    end
    if ((best >= 0) && ((lane != best) || (power != reports[index].power[best]))) begin
      fail("record_power", $sformatf("record of tag %0d gives lane %0d power %0d, the strongest lane taking part is %0d with %0d",
           tag, lane, power, best, reports[index].power[best]));
    end
  endtask

  // BRING-UP
  task automatic reset_block();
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
  endtask

  task automatic reset_and_align();
    bit [31:0] status;
    reset_block();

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

  task automatic wait_lanes(input bit [3:0] lanes, input int limit, output bit [31:0] status);
    longint start;
    start = edge_count;
    do begin
      core_cycles(40);
      axi_read(STATUS, status);
    end while (!((status[3:0] == lanes) && status[12]) && (edge_count < start + limit));
    if (!((status[3:0] == lanes) && status[12])) begin
      fail("aligned", $sformatf("STATUS 0x%08h %0d cycles after the lanes were enabled", status, limit));
    end
  endtask

  task automatic wait_aligned(output bit [31:0] status);
    wait_lanes(4'hF, ALIGN_LIMIT, status);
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

  // RUNS: REJOINS AND THE SEEK WATCHDOG
  // Each run enables its own lanes and frame, and starts with search idle.
  // Every record and handover is held to the lanes that take part in its
  // window, and every window's words to the samples of those lanes.
  int seek_sixteenths = 113;         // seek limit in sixteenths of FRAME_PERIOD, 138 at 140 MHz

  localparam bit [31:0] WINDOW_20 = {8'd0, 8'd24, 4'd0, 12'd48};   // 5 code steps by 4 Doppler steps

  function automatic int frame_cycles();
    return int'(real'(frame_samples) * LANE_PERIOD / core_period());
  endfunction

  task automatic start_lanes(input bit [3:0] lanes, input int words, input bit [31:0] step, input bit [31:0] start);
    bit [31:0] status;
    check_windows = 1'b1;
    reset_block();
    snap_words = words;
    if_step_value = step;
    start_time = start;
    write_register(SNAP_LENGTH, words);
    write_register(FRAME_PERIOD, frame_samples);
    write_register(THRESHOLD, 32'd0);
    write_register(IF_STEP, step);
    write_register(TIMESTAMP_START, start);
    write_register(WINDOW, WINDOW_20);
    write_register(GROWTH, 32'd0);
    write_register(CONTROL, control_word(lanes, 1'b0, 1'b0));
    wait_lanes(lanes, ALIGN_LIMIT, status);
    $display("%s: lanes %b aligned at cycle %0d, frames of %0d samples", case_name, status[3:0], edge_count, frame_samples);
    aid_satellite(0, 1000, 32'h0123_4567, 5);
  endtask

  // until a few samples after the next mark that lane n drives
  task automatic wait_mark(input int n);
    longint mark;
    mark = (last_mark(n) < 0) ? first_mark[n] : last_mark(n) + frame_samples;
    while (lane_count[n] <= mark + 2) begin
      core_cycles(1);
    end
  endtask

  task automatic reset_lane(input int n);
    lane_rst_n[n] = 1'b0;
    repeat (4) begin
      @(posedge lane_clk[n]);
    end
    #1;
    lane_rst_n[n] = 1'b1;
    $display("%s: lane %0d reset at cycle %0d, %0d samples after its mark", case_name, n, edge_count, lane_count[n] - last_mark(n));
  endtask

  function automatic int join_count(input int n);
    int seen;
    seen = 0;
    for (int r = 0; r < releases[n].size(); r++) begin
      seen += releases[n][r].joined ? 1 : 0;
    end
    return seen;
  endfunction

  // until lane n has joined more often than the count given
  task automatic wait_join(input int n, input int joins);
    longint start;
    start = edge_count;
    while ((join_count(n) <= joins) && (edge_count < start + REJOIN_LIMIT)) begin
      core_cycles(1);
    end
    if (join_count(n) <= joins) begin
      fail("rejoin", $sformatf("lane %0d not released %0d cycles after it was enabled or reset", n, REJOIN_LIMIT));
    end
  endtask

  // Satellite 0 on one window: its dwells are sent and reported, search is
  // stopped, and every record is checked.
  task automatic search_window(input bit [3:0] lanes, input bit [31:0] window_value, input int dwells, output int window,
                               output longint last_report);
    bit [31:0] value;
    longint start;
    int last_command;
    write_register(SCHED_MASK, 32'h0001);
    write_register(WINDOW, window_value);
    write_register(CONTROL, control_word(lanes, 1'b1, 1'b0));
    window = window_index + 1;
    wait_commands(1, window);
    axi_read(SNAP_END, value);
    if (!window_list.exists(window) || (value[25:0] != 26'(window_list[window].last_word))) begin
      fail("bench_window", $sformatf("SNAP_END 0x%07h, the bench took window %0d to end at 0x%07h", value, window,
           window_list.exists(window) ? 26'(window_list[window].last_word) : 26'd0));
    end
    wait_commands(dwells, window);
    last_command = -1;
    foreach (commands[k]) begin
      if (commands[k].window == window) begin
        last_command = k;
      end
    end
    start = edge_count;
    while ((reports.size() <= last_command) && (edge_count < start + REPORT_LIMIT)) begin
      core_cycles(10);
    end
    last_report = (reports.size() > last_command) ? reports[last_command].at_edge : edge_count;
    stop_search();
    core_cycles(200);
    check_records();
  endtask

  // A window frozen while lane 1 seeks after its reset, and lane 1 back in
  // the middle of its dwells.
  task automatic run_rejoin_dwells();
    int window;
    longint last_report;
    bit rejoined;
    frame_samples = 4096;
    start_lanes(4'h3, 16, 32'd0, 32'd0);
    wait_mark(1);
    reset_lane(1);
    search_window(4'h3, WINDOW_20, 20, window, last_report);
    rejoined = 1'b0;
    for (int r = 0; r < releases[1].size(); r++) begin
      if (releases[1][r].joined && window_list.exists(window)) begin
        rejoined |= (releases[1][r].at_edge > window_list[window].frozen_edge) && (releases[1][r].at_edge < last_report);
      end
    end
    if (!rejoined) begin
      fail("scenario", $sformatf("lane 1 did not rejoin during the dwells of window %0d", window));
    end
  endtask

  // Search started at once after lane 1 rejoined, with a window of 64 words.
  task automatic run_rejoin_fill();
    int window;
    longint last_report;
    frame_samples = 4096;
    start_lanes(4'h3, 64, 32'd0, 32'd0);
    wait_mark(1);
    reset_lane(1);
    wait_join(1, join_count(1));
    search_window(4'h3, WINDOW_20, 20, window, last_report);
  endtask

  // Lane 3 rejoins lanes 0 to 2 at a mark in mid-word and leaves again, and
  // a window is frozen soon after. A frame does not turn the IF NCO by whole
  // turns at this IF_STEP, so a restart of its phase at the mark shows.
  task automatic run_rejoin_running();
    int window;
    longint last_report;
    frame_samples = 4096;
    start_lanes(4'h7, 16, 32'h0D0A_5000, 32'hCEB7_8F21);
    write_register(CONTROL, control_word(4'hF, 1'b0, 1'b0));
    wait_join(3, join_count(3));
    write_register(CONTROL, control_word(4'h7, 1'b0, 1'b0));
    search_window(4'h7, 32'd0, 1, window, last_report);
  endtask

  // Polls STATUS until lane 3 is flagged, for at most the seek limit and a margin.
  task automatic wait_nomark(input longint from_edge, input int limit, output longint flag_edge);
    bit [31:0] status;
    longint data_edge;
    do begin
      core_cycles(20);
      axi_read_at(STATUS, status, data_edge);
    end while (!status[11] && (edge_count < from_edge + limit + NOMARK_MARGIN));
    flag_edge = status[11] ? data_edge : edge_count;
    if (!status[11]) begin
      fail("nomark_late", $sformatf("STATUS 0x%08h %0d cycles after the write, the seek limit is %0d cycles", status,
           edge_count - from_edge, limit));
    end else begin
      $display("%s: lane_nomark %b seen %0d cycles after the write, the seek limit is %0d cycles", case_name, status[11:8],
               data_edge - from_edge, limit);
    end
  endtask

  // Lane 3 sends no marks and is enabled beside lanes 0 to 2.
  task automatic run_nomark_rejoin();
    bit [31:0] status;
    longint write_edge;
    longint flag_edge;
    int limit;
    frame_samples = 1024;
    marks_on = 4'b0111;
    start_lanes(4'h7, 16, 32'd0, 32'd0);
    limit = (frame_samples * seek_sixteenths) / 16;
    axi_write(CONTROL, control_word(4'hF, 1'b0, 1'b0), write_edge);
    wait_nomark(write_edge, limit, flag_edge);
    if (flag_edge + WRITE_LATENCY < write_edge + limit) begin
      fail("nomark_early", $sformatf("lane_nomark seen %0d cycles after the write, the seek limit is %0d cycles", flag_edge - write_edge, limit));
    end

    // the running lanes stop no more
    stop_watch_from = flag_edge + 1;
    core_cycles(3 * frame_cycles());
    axi_read(STATUS, status);
    $display("%s: STATUS 0x%08h, %0d entries into stop in %0d cycles after the flag", case_name, status, stop_entries, 3 * frame_cycles());
    if ((status[3:0] != 4'h7) || !status[12] || (status[11:8] != 4'h8)) begin
      fail("nomark_status", $sformatf("STATUS 0x%08h three frames after the flag", status));
    end
  endtask

  // Lane 3 sends no marks from the core reset on, and FRAME_PERIOD is lowered
  // from its reset value while lane 3 seeks.
  task automatic run_nomark_period();
    bit [31:0] status;
    longint reset_edge;
    longint write_edge;
    longint flag_edge;
    int limit;
    frame_samples = 1024;
    marks_on = 4'b0111;
    check_windows = 1'b1;
    reset_block();
    reset_edge = edge_count;
    wait_edge(reset_edge + SEEK_BEFORE_WRITE);
    axi_read(STATUS, status);
    $display("%s: STATUS 0x%08h %0d cycles after the core reset", case_name, status, edge_count - reset_edge);
    limit = (frame_samples * seek_sixteenths) / 16;
    axi_write(FRAME_PERIOD, frame_samples, write_edge);
    wait_nomark(write_edge, limit, flag_edge);
    wait_lanes(4'h7, 4 * frame_cycles(), status);
    $display("%s: STATUS 0x%08h at cycle %0d", case_name, status, edge_count);
  endtask

  // RUN: SCHED_MASK WRITTEN DURING A CHOICE
  // One dwell a visit, and SCHED_MASK 0x8001 makes the visits take turns
  // between satellites 0 and 15. Each visit pushes one record, which raises
  // irq and is read at once, and its satellite field names the visit. The
  // next choice starts within a few cycles of that rise, so each trial
  // writes 0x1409 at an offset from the irq rise of satellite 0's record
  // that moves by one ctl cycle a trial, from before the rise to past the
  // longest scan, and writes 0x8001 back well after the choice.
  //
  // The command of a visit can wait in the lane's slot for up to some 500
  // cycles, but the dwell starts when st_cmd_free rises at the lane pins and
  // its record follows by a fixed number of cycles. The writes are therefore
  // planned from that rise.
  localparam bit [15:0] CHOICE_OLD = 16'h8001;
  localparam bit [15:0] CHOICE_NEW = 16'h1409;
  localparam int CHOICE_SATELLITES[5] = '{0, 3, 10, 12, 15};
  localparam int CHOICE_FIRST = -12;    // write edge less the irq rise, core cycles
  localparam int CHOICE_LAST = 24;
  localparam int RESTORE_DELAY = 200;
  localparam int VISIT_LIMIT = 20000;

  longint irq_rises[$];
  longint free_rises[$];
  logic   irq_before = 1'b0;
  logic   free_before = 1'b1;
  int     irq_taken = 0;
  int     commands_taken = 0;

  always @(negedge core_clk) begin
    if ((irq === 1'b1) && !irq_before) begin
      irq_rises.push_back(edge_count);
    end
    irq_before = (irq === 1'b1);
    if ((pin_cmd_free[0] === 1'b1) && !free_before) begin
      free_rises.push_back(edge_count);
    end
    free_before = (pin_cmd_free[0] === 1'b1);
  end

  function automatic int next_satellite(input bit [15:0] mask, input int previous);
    for (int step = 1; step <= 16; step++) begin
      if (mask[(previous + step) % 16]) begin
        return (previous + step) % 16;
      end
    end
    return -1;
  endfunction

  // the record of the next visit, read at its irq rise
  task automatic take_visit(output int satellite, output longint rise_edge);
    bit [31:0] count;
    bit [31:0] low;
    bit [31:0] high;
    longint start;
    start = edge_count;
    satellite = -1;
    rise_edge = -1;
    while ((irq_rises.size() <= irq_taken) && (edge_count < start + VISIT_LIMIT)) begin
      core_cycles(1);
    end
    if (irq_rises.size() <= irq_taken) begin
      fail("records", $sformatf("no irq rise %0d cycles after cycle %0d (irq %b)", VISIT_LIMIT, start, irq));
      return;
    end
    rise_edge = irq_rises[irq_taken];
    irq_taken++;
    axi_read(RESULT_COUNT, count);
    if (count != 1) begin
      fail("records", $sformatf("RESULT_COUNT %0d at the irq rise of cycle %0d", count, rise_edge));
    end
    axi_read(RESULT_LO, low);
    axi_read(RESULT_HI, high);
    satellite = high[28:25];
    if (high[24:19] != 6'(satellite + 1)) begin
      fail("records", $sformatf("record of satellite %0d with PRN %0d", satellite, high[24:19]));
    end
  endtask

  // the start of the next dwell, at the first rise of st_cmd_free after its command
  task automatic take_dwell(output longint start_edge);
    longint start;
    longint command_edge;
    start = edge_count;
    start_edge = -1;
    while ((commands.size() <= commands_taken) && (edge_count < start + VISIT_LIMIT)) begin
      core_cycles(1);
    end
    if (commands.size() <= commands_taken) begin
      fail("commands", $sformatf("no command %0d cycles after cycle %0d", VISIT_LIMIT, start));
      return;
    end
    command_edge = commands[commands.size() - 1].at_edge;
    commands_taken = commands.size();
    while ((edge_count < command_edge + VISIT_LIMIT) && (start_edge < 0)) begin
      foreach (free_rises[k]) begin
        if ((start_edge < 0) && (free_rises[k] > command_edge)) begin
          start_edge = free_rises[k];
        end
      end
      core_cycles(1);
    end
    if (start_edge < 0) begin
      fail("commands", $sformatf("st_cmd_free never rose after the command of cycle %0d", command_edge));
    end
  endtask

  task automatic run_mask_choice();
    bit [31:0] status;
    bit [31:0] value;
    longint call_edge;
    longint write_edge;
    longint write_lead;
    longint dwell_edge;
    longint rise_edge;
    longint rise_delay;
    longint zero_rise;
    int previous;
    int satellite;
    int trials;
    int mixed;
    int outcomes[int];

    reset_block();
    write_register(SNAP_LENGTH, SNAP_WORDS);
    write_register(FRAME_PERIOD, FRAME_SAMPLES);
    write_register(THRESHOLD, 32'd0);
    write_register(WINDOW, 32'd0);
    write_register(GROWTH, 32'd0);
    write_register(CONTROL, control_word(4'hF, 1'b0, 1'b0));
    wait_aligned(status);
    $display("%s: aligned at cycle %0d, lanes active %b", case_name, edge_count, status[3:0]);
    foreach (CHOICE_SATELLITES[k]) begin
      aid_satellite(CHOICE_SATELLITES[k], 400 * k + 123, 32'h0010_0000 * k, CHOICE_SATELLITES[k] + 1);
    end

    // from a call at an even edge to the write's edge
    call_edge = edge_count + 1;
    call_edge += call_edge % 2;
    wait_edge(call_edge);
    axi_write(SCHED_MASK, CHOICE_OLD, write_edge);
    write_lead = write_edge - call_edge;
    write_register(CONTROL, control_word(4'hF, 1'b1, 1'b0));

    // satellite 0 first after core reset, then 15, and the delay from a
    // dwell start to the irq rise of its record
    take_dwell(dwell_edge);
    take_visit(satellite, rise_edge);
    if (satellite != 0) begin
      fail("order", $sformatf("satellite %0d searched first after core reset", satellite));
    end
    rise_delay = rise_edge - dwell_edge;
    previous = satellite;
    take_dwell(dwell_edge);
    take_visit(satellite, rise_edge);
    if (satellite != next_satellite(CHOICE_OLD, previous)) begin
      fail("order", $sformatf("satellite %0d after %0d with SCHED_MASK 0x%04h", satellite, previous, CHOICE_OLD));
    end
    previous = satellite;
    $display("%s: write edge %0d cycles after the call, irq rise %0d and %0d cycles after the dwell start", case_name, write_lead,
             rise_delay, rise_edge - dwell_edge);

    trials = 0;
    mixed = 0;
    for (int offset = CHOICE_FIRST; offset <= CHOICE_LAST; offset += 2) begin
      longint target;
      int old_choice;
      int new_choice;
      string line;

      // a visit of 0, chosen with the old value
      while (next_satellite(CHOICE_OLD, previous) != 0) begin
        take_dwell(dwell_edge);
        take_visit(satellite, rise_edge);
        if (satellite < 0) return;
        if (satellite != next_satellite(CHOICE_OLD, previous)) begin
          fail("order", $sformatf("satellite %0d after %0d with SCHED_MASK 0x%04h", satellite, previous, CHOICE_OLD));
        end
        previous = satellite;
      end
      take_dwell(dwell_edge);
      if (dwell_edge < 0) return;

      // the new value around the irq rise of its record
      target = dwell_edge + rise_delay + offset;
      target += 1 - (target % 2);
      if (target - write_lead <= edge_count) begin
        fail("bench_timing", $sformatf("write planned for cycle %0d at cycle %0d", target, edge_count));
        return;
      end
      wait_edge(target - write_lead);
      axi_write(SCHED_MASK, CHOICE_NEW, write_edge);
      take_visit(satellite, zero_rise);
      if (satellite < 0) return;
      if (satellite != 0) begin
        fail("order", $sformatf("satellite %0d where the visit of 0 was planned", satellite));
      end
      wait_edge(write_edge + RESTORE_DELAY);
      write_register(SCHED_MASK, CHOICE_OLD);

      // the next visit
      take_dwell(dwell_edge);
      take_visit(satellite, rise_edge);
      if (satellite < 0) return;
      old_choice = next_satellite(CHOICE_OLD, 0);
      new_choice = next_satellite(CHOICE_NEW, 0);
      trials++;
      line = $sformatf("%s: SCHED_MASK 0x%04h written %0d cycles from the irq rise of satellite 0's record: satellite %0d next",
                       case_name, CHOICE_NEW, write_edge - zero_rise, satellite);
      if ((satellite != old_choice) && (satellite != new_choice)) begin
        mixed++;
        line = {line, " MIXED"};
        fail("single_value", $sformatf("SCHED_MASK 0x%04h written over 0x%04h %0d cycles from the irq rise of satellite 0's record, satellite %0d next, where the old value gives %0d and the new %0d",
             CHOICE_NEW, CHOICE_OLD, write_edge - zero_rise, satellite, old_choice, new_choice));
      end else begin
        outcomes[satellite] = 1;
      end
      $display("%s", line);
      previous = satellite;
    end

    // the sweep must reach both sides of the choice
    if (!outcomes.exists(next_satellite(CHOICE_OLD, 0)) || !outcomes.exists(next_satellite(CHOICE_NEW, 0))) begin
      fail("sweep", $sformatf("the writes gave satellite %0d %s and satellite %0d %s", next_satellite(CHOICE_OLD, 0),
           outcomes.exists(next_satellite(CHOICE_OLD, 0)) ? "next" : "never", next_satellite(CHOICE_NEW, 0),
           outcomes.exists(next_satellite(CHOICE_NEW, 0)) ? "next" : "never"));
    end
    stop_search();
    axi_read(ERROR, value);
    $display("%s: %0d trials, %0d with a satellite that no single value gives, ERROR 0x%03h", case_name, trials, mixed, value);
  endtask

  // RUN: A CHOICE STOPPED BY search_enable
  // SCHED_MASK 0x8001 again makes the visits take turns between satellites
  // 0 and 15 with one dwell each, and words 0 to 2 of all 16 satellites are
  // written. Each trial clears search_enable at an offset from the irq rise
  // of satellite 0's record, once for each offset that the ctl edges allow,
  // waits for search_busy to fall, takes the record, writes 0xFFFE and sets
  // search_enable again. A clear that lands in the choice after satellite 0
  // stops it, and the next choice starts again from satellite 1, which the
  // new value sets. A clear that lands after the choice stops the search of
  // satellite 15 in step 1, and 15 is chosen again. Any other satellite
  // comes from a scan that took both values. The old value is written back
  // once the resumed choice is over.
  localparam bit [15:0] STOP_OLD = 16'h8001;
  localparam bit [15:0] STOP_NEW = 16'hFFFE;
  localparam int STOP_FIRST = 0;      // clear's edge less the irq rise, core cycles
  localparam int STOP_LAST = 24;
  localparam int IDLE_LIMIT = 400;

  task automatic run_choice_stop();
    bit [31:0] status;
    bit [31:0] value;
    longint call_edge;
    longint write_edge;
    longint write_lead;
    longint enable_edge;
    longint dwell_edge;
    longint rise_edge;
    longint rise_delay;
    longint zero_rise;
    longint start;
    int previous;
    int satellite;
    int offset;
    int restart_choice;
    int old_choice;
    int trials;
    int restarted;
    int kept;
    int wrong;
    int last_restart;
    int first_kept;
    int offsets[int];

    reset_block();
    write_register(SNAP_LENGTH, SNAP_WORDS);
    write_register(FRAME_PERIOD, FRAME_SAMPLES);
    write_register(THRESHOLD, 32'd0);
    write_register(WINDOW, 32'd0);
    write_register(GROWTH, 32'd0);
    write_register(CONTROL, control_word(4'hF, 1'b0, 1'b0));
    wait_aligned(status);
    $display("%s: aligned at cycle %0d, lanes active %b", case_name, edge_count, status[3:0]);
    for (int s = 0; s < 16; s++) begin
      aid_satellite(s, 200 * s + 123, 32'h0010_0000 * s, s + 1);
    end

    // from a call at an even edge to the write's edge
    call_edge = edge_count + 1;
    call_edge += call_edge % 2;
    wait_edge(call_edge);
    axi_write(SCHED_MASK, STOP_OLD, write_edge);
    write_lead = write_edge - call_edge;
    write_register(CONTROL, control_word(4'hF, 1'b1, 1'b0));

    // satellite 0 first after core reset, then 15, and the delay from a
    // dwell start to the irq rise of its record
    take_dwell(dwell_edge);
    take_visit(satellite, rise_edge);
    if (satellite != 0) begin
      fail("order", $sformatf("satellite %0d searched first after core reset", satellite));
    end
    rise_delay = rise_edge - dwell_edge;
    previous = satellite;
    take_dwell(dwell_edge);
    take_visit(satellite, rise_edge);
    if (satellite != next_satellite(STOP_OLD, previous)) begin
      fail("order", $sformatf("satellite %0d after %0d with SCHED_MASK 0x%04h", satellite, previous, STOP_OLD));
    end
    previous = satellite;
    $display("%s: write edge %0d cycles after the call, irq rise %0d and %0d cycles after the dwell start", case_name, write_lead,
             rise_delay, rise_edge - dwell_edge);

    old_choice = next_satellite(STOP_OLD, 0);
    restart_choice = next_satellite(STOP_NEW, 0);
    trials = 0;
    restarted = 0;
    kept = 0;
    wrong = 0;
    last_restart = STOP_FIRST - 1;
    first_kept = STOP_LAST + 2;
    offset = STOP_FIRST;
    while (offset <= STOP_LAST) begin
      longint target;
      string line;

      // a visit of 0, chosen with the old value
      while (next_satellite(STOP_OLD, previous) != 0) begin
        take_dwell(dwell_edge);
        take_visit(satellite, rise_edge);
        if (satellite < 0) return;
        if (satellite != next_satellite(STOP_OLD, previous)) begin
          fail("order", $sformatf("satellite %0d after %0d with SCHED_MASK 0x%04h", satellite, previous, STOP_OLD));
        end
        previous = satellite;
      end
      take_dwell(dwell_edge);
      if (dwell_edge < 0) return;

      // the clear at the offset from the irq rise of its record
      target = dwell_edge + rise_delay + offset;
      target += 1 - (target % 2);
      offset = int'(target - dwell_edge - rise_delay) + 1;
      if (target - write_lead <= edge_count) begin
        fail("bench_timing", $sformatf("write planned for cycle %0d at cycle %0d", target, edge_count));
        return;
      end
      wait_edge(target - write_lead);
      axi_write(CONTROL, control_word(4'hF, 1'b0, 1'b0), write_edge);
      start = edge_count;
      do begin
        axi_read(STATUS, status);
      end while (status[15] && (edge_count < start + IDLE_LIMIT));
      if (status[15]) begin
        fail("busy_falls", $sformatf("STATUS.search_busy set %0d cycles after search_enable was cleared", edge_count - write_edge));
      end

      // satellite 0's record, then the new value and the search resumed
      take_visit(satellite, zero_rise);
      if (satellite < 0) return;
      if (satellite != 0) begin
        fail("order", $sformatf("satellite %0d where the visit of 0 was planned", satellite));
      end
      write_register(SCHED_MASK, STOP_NEW);
      axi_write(CONTROL, control_word(4'hF, 1'b1, 1'b0), enable_edge);
      wait_edge(enable_edge + RESTORE_DELAY);
      write_register(SCHED_MASK, STOP_OLD);

      // the next visit
      take_dwell(dwell_edge);
      take_visit(satellite, rise_edge);
      if (satellite < 0) return;
      trials++;
      offsets[int'(write_edge - zero_rise)] = 1;
      line = $sformatf("%s: search_enable cleared %0d cycles from the irq rise of satellite 0's record: satellite %0d next",
                       case_name, write_edge - zero_rise, satellite);
      if (satellite == restart_choice) begin
        restarted++;
        last_restart = (int'(write_edge - zero_rise) > last_restart) ? int'(write_edge - zero_rise) : last_restart;
        line = {line, " (choice restarted)"};
      end else if (satellite == old_choice) begin
        kept++;
        first_kept = (int'(write_edge - zero_rise) < first_kept) ? int'(write_edge - zero_rise) : first_kept;
        line = {line, " (chosen again)"};
      end else begin
        wrong++;
        line = {line, " MIXED"};
        $error("clear at T+%0d: satellite %0d next, allowed %0d or %0d", write_edge - zero_rise, satellite, restart_choice, old_choice);
        fail("stopped_choice", $sformatf("search_enable cleared %0d cycles from the irq rise of satellite 0's record, SCHED_MASK 0x%04h then 0x%04h: satellite %0d next, allowed %0d (choice restarted) or %0d (chosen again)",
             write_edge - zero_rise, STOP_OLD, STOP_NEW, satellite, restart_choice, old_choice));
      end
      $display("%s", line);
      previous = satellite;
    end

    // the clears must reach both sides of the choice's end, and a later
    // clear never restarts it. The choice can start a cycle later from one
    // visit to the next, so both outcomes may meet at one offset.
    if ((restarted == 0) || (kept == 0)) begin
      fail("sweep", $sformatf("%0d trials restarted the choice and %0d chose satellite %0d again", restarted, kept, old_choice));
    end
    if (last_restart > first_kept) begin
      $error("clear at T+%0d restarted the choice, clear at T+%0d chose satellite %0d again", last_restart, first_kept, old_choice);
      fail("outcome_order", $sformatf("a clear %0d cycles from the irq rise restarted the choice, and one at %0d chose satellite %0d again",
           last_restart, first_kept, old_choice));
    end
    stop_search();
    axi_read(ERROR, value);
    $display("%s: %0d trials at %0d offsets, %0d restarted%s, %0d chosen again%s, %0d mixed, ERROR 0x%03h", case_name, trials,
             offsets.num(), restarted, (restarted > 0) ? $sformatf(" (up to T+%0d)", last_restart) : "", kept,
             (kept > 0) ? $sformatf(" (from T+%0d)", first_kept) : "", wrong, value);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("epoch_gap=%d", epoch_gap));
    void'($value$plusargs("seek_sixteenths=%d", seek_sixteenths));
    case (case_name)
      "align": run_lanes_lost(1'b0);
      "disable": run_lanes_lost(1'b1);
      "poll": run_poll();
      "rejoin_dwells": run_rejoin_dwells();
      "rejoin_fill": run_rejoin_fill();
      "rejoin_running": run_rejoin_running();
      "nomark_rejoin": run_nomark_rejoin();
      "nomark_period": run_nomark_period();
      "mask_choice": run_mask_choice();
      "choice_stop": run_choice_stop();
      default: $fatal(1, "FAIL directed_top_tb: unknown case %s", case_name);
    endcase
    foreach (window_list[w]) begin
      if (!window_list[w].checked) begin
        check_words(w);
      end
    end
    $display("%s: %0d core cycles", case_name, edge_count);
    if (failed_checks == 0) begin
      $display("PASS directed_top_tb %s", case_name);
    end else begin
      $display("FAIL directed_top_tb %s: %0d checks failed", case_name, failed_checks);
    end
    $finish;
  end

  // The mask sweep and the stopped choices run about 50 visits of 5,000 to
  // 7,000 cycles.
  initial begin
    string name;
    real cycles;
    cycles = 200000.0;
    if ($value$plusargs("case=%s", name) && ((name == "mask_choice") || (name == "choice_stop"))) begin
      cycles = 600000.0;
    end
    #(core_period() * cycles);
    $display("FAIL directed_top_tb %s: time-out at cycle %0d", case_name, edge_count);
    $finish;
  end

endmodule
