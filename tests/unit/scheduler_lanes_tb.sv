// Unit testbench of the scheduler and planner with four lane slots, lanes lost and regained in step 6.
`timescale 1ns/1ps
module scheduler_lanes_tb;

  localparam int HYPOTHESES = 12;
  localparam int SNAP_WORDS = 16;
  localparam int DWELL_CYCLES = 1024;
  localparam int STEP_DELAY = 150;
  localparam int REPORT_DELAY = 400;
  localparam int DWELLS = 27;

  // Limits of the checks, in core cycles from the loss of the lanes
  localparam int LEAVE_LIMIT = 16;
  localparam int DRAIN_LIMIT = 3 * DWELL_CYCLES + STEP_DELAY + REPORT_DELAY + 200;
  localparam int REFILL_LIMIT = 20000;
  localparam int STOP_LIMIT = 3 * DWELL_CYCLES + STEP_DELAY + REPORT_DELAY + 200;

  // Scheduler states
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] ISSUE = 4'd10;
  localparam logic [3:0] BEATS = 4'd11;
  localparam logic [3:0] DRAIN = 4'd12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        search_enable = 1'b0;
  logic [15:0] sched_mask = 16'h0003;
  logic [10:0] snap_length = 11'(SNAP_WORDS);
  logic [31:0] if_step = 32'h2000_0000;
  logic [7:0]  quant_threshold = 8'h18;
  logic [3:0]  quant_mag_shift = 4'h4;
  logic        if_step_written = 1'b0;
  logic        quant_written = 1'b0;
  logic        snap_length_written = 1'b0;
  logic [11:0] code_base = 12'd100;
  logic [7:0]  doppler_base = 8'd16;
  logic [15:0] jerk = 16'h0000;
  logic [15:0] code_rate = 16'h0000;

  logic [31:0] timestamp = 32'd0;
  logic [3:0]  lane_active = 4'b0000;
  logic        aligned = 1'b0;
  logic        release_cfg_valid = 1'b0;
  logic [15:0] release_cfg_data = '0;
  logic        release_cfg_ready;

  logic [3:0]  st_cmd_free;
  logic [3:0]  st_frozen;
  logic        cfg_valid;
  logic [2:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        cmd_valid;
  logic [1:0]  cmd_beat;
  logic [15:0] cmd_data;
  logic        snap_hold;
  logic        window_lost;   // release 1.5 port, left open here
  logic [3:0]  window_lanes;  // release 2.1 port, left open here
  logic [9:0]  snap_end;

  logic        sched_read_valid;
  logic [7:0]  sched_read_addr;
  logic        sched_read_grant;
  logic        sched_read_done;
  logic [63:0] sched_read_data;

  logic [31:0] epoch_count = 32'd1000;

  logic        ctx_valid;
  logic [3:0]  ctx_sat;
  logic [5:0]  ctx_prn;
  logic [11:0] ctx_code_phase;
  logic [31:0] ctx_doppler;
  logic [7:0]  ctx_tag;
  logic [31:0] ctx_window_start;
  logic        dwell_done = 1'b0;

  logic        search_busy;
  logic [31:0] dwell_count;
  logic [31:0] cycle_count;
  logic [31:0] snap_end_word;

  search_scheduler #(.HYPOTHESES(HYPOTHESES)) dut (.*);

  // CASE AND VERDICT
  string  case_name = "plain";
  int     outage;
  longint cycle = 0;
  int     failed_checks = 0;
  int     failures[string];

  // The first failure of each check is printed, and the rest only counted.
  function automatic void fail(input string check_name, input string detail);
    if (!failures.exists(check_name)) begin
      failures[check_name] = 0;
      failed_checks++;
      $display("FAIL %s %s at cycle %0d: %s", case_name, check_name, cycle, detail);
    end
    failures[check_name]++;
  endfunction

  initial begin
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TIMESTAMP, ONE SAMPLE EVERY TWO CYCLES
  // A realignment restarts it at restart_value, as the initial alignment does.
  logic        restart_request = 1'b0;
  logic [31:0] restart_value = 32'd0;

  always @(posedge clk) begin
    if (restart_request) begin
      timestamp <= restart_value;
    end else if (cycle[0]) begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // SATELLITE WORDS
  logic [63:0] words[256];
  logic [1:0]  read_pipe = '0;
  logic [7:0]  read_addr_pipe[2];

  assign sched_read_grant = sched_read_valid;
  assign sched_read_done = read_pipe[1];
  assign sched_read_data = words[read_addr_pipe[1]];

  always @(posedge clk) begin
    read_pipe <= {read_pipe[0], sched_read_grant};
    read_addr_pipe[0] <= sched_read_addr;
    read_addr_pipe[1] <= read_addr_pipe[0];
  end

  task automatic set_satellite(input int s, input int phase, input logic [31:0] doppler, input int prn);
    words[16 * s] = {20'd0, doppler, 12'(phase)};
    words[16 * s + 1] = {32'd0, epoch_count};
    words[16 * s + 2] = {58'd0, 6'(prn)};
  endtask

  // LANE MODEL
  // Each lane has pin registers on both sides, one command slot and one
  // running dwell. A beat is taken only while the slot is free, and beat 3
  // fills it. A lane runs every command that it took whatever its alignment,
  // so a lost lane still reports its dwells. The lanes run in lock step, and
  // the peak selection gives one dwell_done for the four reports.
  logic        pin_cmd_valid = 1'b0;
  logic [1:0]  pin_cmd_beat;
  logic        pin_hold = 1'b0;
  logic [9:0]  pin_end;
  logic [3:0]  pending = '0;
  logic [3:0]  running = '0;
  longint      pending_since[4];
  int          run_count[4];
  logic [3:0]  frozen_internal = '0;
  longint      report_times[$];
  int          beats_dropped = 0;

  always @(posedge clk) begin
    pin_cmd_valid <= cmd_valid;
    pin_cmd_beat <= cmd_beat;
    pin_hold <= snap_hold;
    pin_end <= snap_end;

    for (int l = 0; l < 4; l++) begin
      if (pin_cmd_valid && pending[l]) begin
        beats_dropped++;
        fail("beat_into_full_slot", $sformatf("lane %0d dropped beat %0d of a command sent while its slot was full", l, pin_cmd_beat));
      end else if (pin_cmd_valid && (pin_cmd_beat == 2'd3)) begin
        pending[l] <= 1'b1;
        pending_since[l] <= cycle;
      end

      if (running[l]) begin
        run_count[l] <= run_count[l] + 1;
      end
      if (running[l] && (run_count[l] == DWELL_CYCLES - 1) && (l == 0)) begin
        report_times.push_back(cycle + REPORT_DELAY);
      end
      if ((!running[l] || (run_count[l] == DWELL_CYCLES - 1)) && pending[l] && (cycle >= pending_since[l] + STEP_DELAY)) begin
        running[l] <= 1'b1;
        run_count[l] <= 0;
        pending[l] <= 1'b0;
      end else if (running[l] && (run_count[l] == DWELL_CYCLES - 1)) begin
        running[l] <= 1'b0;
      end

      if (!pin_hold) begin
        frozen_internal[l] <= 1'b0;
      end else if (timestamp[15:6] == pin_end + 10'd1) begin
        frozen_internal[l] <= 1'b1;
      end
    end

    st_cmd_free <= ~pending;
    st_frozen <= frozen_internal;

    dwell_done <= (report_times.size() > 0) && (report_times[0] == cycle);
    if ((report_times.size() > 0) && (report_times[0] == cycle)) begin
      void'(report_times.pop_front());
    end
  end

  // COMMANDS, CONTEXTS AND WINDOWS
  // Commands are seen at the scheduler's outputs. A window is counted at
  // each rise of snap_hold, and each context must carry the start of the
  // window that was frozen last.
  int          commands = 0;
  int          reports = 0;
  int          satellite_commands[16];
  int          window_index = 0;
  longint      window_end_word = -1;
  logic        hold_before = 1'b0;
  longint      hold_rise_cycle = -1;
  logic [11:0] first_phase;
  logic [31:0] first_doppler;
  int          visit_commands = 0;
  int          visit_satellite = -1;

  function automatic longint word_difference(input longint a, input longint b);
    longint difference;
    difference = (a - b) & 64'h3FF_FFFF;
    if (difference >= 64'h200_0000) begin
      difference -= 64'h400_0000;
    end
    return difference;
  endfunction

  always @(posedge clk) begin
    if (snap_hold && !hold_before) begin
      window_index++;
      window_end_word = longint'(snap_end_word);
      hold_rise_cycle = cycle;
      visit_commands = 0;
    end
    hold_before <= snap_hold;

    if (ctx_valid) begin
      longint expected_start;
      int i;
      int j;
      commands++;
      satellite_commands[ctx_sat]++;
      if (visit_commands == 0) begin
        first_phase = ctx_code_phase;
        first_doppler = ctx_doppler;
        visit_satellite = ctx_sat;
      end
      i = visit_commands % 9;
      j = visit_commands / 9;
      if (ctx_code_phase != 12'((longint'(first_phase) + 2 * HYPOTHESES * i) % 4092)) begin
        fail("command_order", $sformatf("command %0d of the visit has code phase %0d", visit_commands, ctx_code_phase));
      end
      if (ctx_doppler != first_doppler + 32'((16 * j) << 20)) begin
        fail("command_order", $sformatf("command %0d of the visit has Doppler step 0x%08h", visit_commands, ctx_doppler));
      end
      if (visit_commands >= DWELLS) begin
        fail("command_count", $sformatf("command %0d of a visit of %0d dwells", visit_commands + 1, DWELLS));
      end
      expected_start = (8 * ((window_end_word - SNAP_WORDS + 1) & 64'h3FF_FFFF)) & 64'h1FFF_FFFF;
      if (longint'(ctx_window_start) != expected_start) begin
        fail("window_start", $sformatf("context window start %0d, frozen window starts at %0d", ctx_window_start, expected_start));
      end
      if (!snap_hold || (frozen_internal !== 4'hF)) begin
        fail("command_before_freeze", "command sent without every lane frozen");
      end
      visit_commands++;
    end

    if (dwell_done) begin
      reports++;
    end

    // The peak selection keeps three contexts.
    if (commands - reports > 3) begin
      fail("context_overrun", $sformatf("%0d dwells outstanding at the peak selection", commands - reports));
    end
  end

  // LANES LOST AND REGAINED
  longint loss_cycle = -1;
  longint regain_cycle = -1;
  longint restart_word;
  int     window_at_loss;
  logic   lanes_lost = 1'b0;
  logic   left_issue = 1'b0;
  logic   drained = 1'b0;
  logic   refilled = 1'b0;

  always @(posedge clk) begin
    if (lanes_lost) begin
      // after the scheduler can have seen the loss
      if (cmd_valid && (cmd_beat == 2'd0) && (cycle > loss_cycle + 2) && (window_index == window_at_loss)) begin
        fail("command_after_loss", $sformatf("command sent on the old window %0d cycles after the lanes were lost", cycle - loss_cycle));
      end
      if (!left_issue && (dut.state != ISSUE) && (dut.state != BEATS)) begin
        left_issue = 1'b1;
        $display("%s: scheduler left step 6 %0d cycles after the loss (state %0d)", case_name, cycle - loss_cycle, dut.state);
      end
      if (!left_issue && (cycle == loss_cycle + LEAVE_LIMIT)) begin
        fail("leave_issue", $sformatf("still in state %0d %0d cycles after the lanes were lost", dut.state, LEAVE_LIMIT));
      end
      if (!drained && !snap_hold && (dut.outstanding == 4'd0)) begin
        drained = 1'b1;
        $display("%s: drained %0d cycles after the loss, %0d commands and %0d reports", case_name, cycle - loss_cycle, commands, reports);
      end
      if (!drained && (cycle == loss_cycle + DRAIN_LIMIT)) begin
        fail("drain_ends", $sformatf("state %0d, %0d outstanding, snap_hold %b %0d cycles after the lanes were lost", dut.state, dut.outstanding, snap_hold, DRAIN_LIMIT));
      end
      if (!refilled && (regain_cycle >= 0) && (window_index > window_at_loss)) begin
        refilled = 1'b1;
        $display("%s: window refilled %0d cycles after the lanes returned, SNAP_END %0d", case_name, hold_rise_cycle - regain_cycle, window_end_word);
        if (hold_rise_cycle < regain_cycle) begin
          fail("fresh_window", "window frozen before the lanes returned");
        end
        if (word_difference(window_end_word - SNAP_WORDS + 1, restart_word) <= 0) begin
          fail("fresh_window", $sformatf("window from word %0d, the timestamp restarted in word %0d", window_end_word - SNAP_WORDS + 1, restart_word));
        end
      end
      if (!refilled && (regain_cycle >= 0) && (cycle == regain_cycle + REFILL_LIMIT)) begin
        fail("fresh_window", $sformatf("no window frozen %0d cycles after the lanes returned (state %0d)", REFILL_LIMIT, dut.state));
      end
    end
  end

  // STIMULUS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lose_lanes();
    loss_cycle = cycle + 1;
    window_at_loss = window_index;
    lanes_lost = 1'b1;
    lane_active = 4'b0000;
    aligned = 1'b0;
    $display("%s: lanes lost at cycle %0d, state %0d, %0d commands sent, %0d reported", case_name, loss_cycle, dut.state, commands, reports);
  endtask

  task automatic regain_lanes();
    restart_value = timestamp + 32'd5000;
    restart_word = longint'(restart_value[31:6]);
    restart_request = 1'b1;
    wait_cycles(1);
    restart_request = 1'b0;
    lane_active = 4'b1111;
    aligned = 1'b1;
    regain_cycle = cycle;
    $display("%s: lanes aligned again at cycle %0d, timestamp restarted at %0d", case_name, regain_cycle, restart_value);
  endtask

  task automatic stop_search();
    longint stop_cycle;
    search_enable = 1'b0;
    stop_cycle = cycle;
    while (search_busy && (cycle < stop_cycle + STOP_LIMIT)) begin
      wait_cycles(1);
    end
    if (search_busy || snap_hold) begin
      fail("busy_falls", $sformatf("search_busy %b, snap_hold %b, state %0d, %0d outstanding %0d cycles after search_enable fell", search_busy, snap_hold, dut.state, dut.outstanding, STOP_LIMIT));
    end else begin
      $display("%s: search_busy fell %0d cycles after search_enable", case_name, cycle - stop_cycle);
    end
    wait_cycles(REPORT_DELAY + 100);
    if (reports != commands) begin
      fail("reports", $sformatf("%0d commands sent, %0d reported", commands, reports));
    end
    if (dwell_count != reports) begin
      fail("reports", $sformatf("DWELL_COUNT %0d, %0d reports", dwell_count, reports));
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    // The lanes return before the drain ends after CONTROL.align, and after it with lane_enable.
    outage = (case_name == "disable") ? 6000 : 1000;
    void'($value$plusargs("outage=%d", outage));
    set_satellite(0, 1000, 32'h0123_4567, 5);
    set_satellite(1, 3000, 32'hFFE0_0000, 9);
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(10);
    lane_active = 4'b1111;
    aligned = 1'b1;
    search_enable = 1'b1;

    case (case_name)
      // Satellite 0 to its end, then a stop in the middle of satellite 1
      "plain": begin
        while ((satellite_commands[1] < 4) && (cycle < 200000)) begin
          wait_cycles(1);
        end
        if (satellite_commands[0] != DWELLS) begin
          fail("command_count", $sformatf("satellite 0 took %0d commands, not %0d", satellite_commands[0], DWELLS));
        end
        stop_search();
      end

      // CONTROL.align in ISSUE after the third command
      "align", "disable": begin
        while ((commands < 3) && (cycle < 100000)) begin
          wait_cycles(1);
        end
        if (case_name == "align") begin
          wait_cycles(20);
        end else begin
          // lane_enable cleared while beat 1 of the fourth command is on the bus
          while (!(cmd_valid && (cmd_beat == 2'd1)) && (cycle < 100000)) begin
            wait_cycles(1);
          end
        end
        lose_lanes();
        wait_cycles(outage);
        regain_lanes();
        while (!refilled && (cycle < regain_cycle + REFILL_LIMIT + 10)) begin
          wait_cycles(1);
        end
        if (refilled) begin
          while ((visit_commands < 4) && (cycle < hold_rise_cycle + 2 * DRAIN_LIMIT)) begin
            wait_cycles(1);
          end
          if (visit_satellite != 1) begin
            fail("next_satellite", $sformatf("satellite %0d searched after the loss, not 1", visit_satellite));
          end
          if (visit_commands < 4) begin
            fail("next_satellite", $sformatf("%0d commands on the new window", visit_commands));
          end
        end
        stop_search();
      end

      default: begin
        $fatal(1, "FAIL scheduler_lanes_tb: unknown case %s", case_name);
      end
    endcase

    $display("%s: %0d commands, %0d reports, %0d beats dropped by the lanes, %0d cycles", case_name, commands, reports, beats_dropped, cycle);
    if (failed_checks == 0) begin
      $display("PASS scheduler_lanes_tb %s", case_name);
    end else begin
      $display("FAIL scheduler_lanes_tb %s: %0d checks failed", case_name, failed_checks);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL scheduler_lanes_tb %s: time-out", case_name);
    $finish;
  end

endmodule
