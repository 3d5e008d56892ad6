// Unit testbench of the scheduler and planner against a behavioural lane model.
`timescale 1ns/1ps
module search_scheduler_tb;

  localparam int HYPOTHESES = 16;
  localparam int DWELL_CYCLES = 1024;
  localparam int REPORT_DELAY = 400;
  localparam int STEP_DELAY = 150;
  localparam int SNAP_WORDS = 16;
  localparam int OUTAGE = 300;
  localparam int DRAIN_LIMIT = 3 * DWELL_CYCLES + STEP_DELAY + REPORT_DELAY + 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        search_enable = 1'b0;
  logic [15:0] sched_mask = 16'h8021;
  logic [10:0] snap_length = 11'(SNAP_WORDS);
  logic [31:0] if_step = 32'hA5A5_1234;
  logic [7:0]  quant_threshold = 8'h18;
  logic [3:0]  quant_mag_shift = 4'h4;
  logic        if_step_written = 1'b0;
  logic        quant_written = 1'b0;
  logic        snap_length_written = 1'b0;
  logic [11:0] code_base = 12'd40;
  logic [7:0]  doppler_base = 8'd20;
  logic [15:0] jerk = 16'h4000;
  logic [15:0] code_rate = 16'h0100;

  logic [31:0] timestamp = 32'd0;
  logic [3:0]  lane_active = 4'b1011;
  logic        aligned = 1'b1;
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
  logic        window_lost;
  logic [3:0]  window_lanes;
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

  int errors = 0;
  longint cycle = 0;

  task automatic check(input string name, input longint seen, input longint expected);
    if (seen != expected) begin
      $display("FAIL %s at cycle %0d: got %0d (%h) expected %0d (%h)", name, cycle, seen, seen, expected, expected);
      errors++;
    end
  endtask

  initial begin
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TIMESTAMP, ONE SAMPLE EVERY TWO CYCLES
  always @(posedge clk) begin
    if (cycle[0]) begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // SATELLITE WORDS
  logic [63:0] words[256];
  logic [1:0]  read_pipe;
  logic [7:0]  read_addr_pipe[2];

  assign sched_read_grant = sched_read_valid;
  assign sched_read_done = read_pipe[1];
  assign sched_read_data = words[read_addr_pipe[1]];

  always @(posedge clk) begin
    read_pipe <= {read_pipe[0], sched_read_grant};
    read_addr_pipe[0] <= sched_read_addr;
    read_addr_pipe[1] <= read_addr_pipe[0];
  end

  task automatic set_satellite(input int s, input int phase, input longint doppler, input longint dropout, input int prn);
    words[16 * s] = {20'd0, 32'(doppler), 12'(phase)};
    words[16 * s + 1] = {32'd0, 32'(dropout)};
    words[16 * s + 2] = {58'd0, 6'(prn)};
  endtask

  // LANE MODEL
  // Pin registers on both sides, one pending slot, dwells of 1,024 cycles, peaks reported later.
  logic        lane_cmd_valid;
  logic [1:0]  lane_cmd_beat;
  logic [15:0] lane_cmd_data;
  logic        lane_hold;
  logic [9:0]  lane_end;
  logic        pending = 1'b0;
  longint      pending_since;
  logic        running = 1'b0;
  int          run_count;
  logic        frozen_internal = 1'b0;
  longint      report_times[$];
  longint      dwell_starts[$];
  longint      frozen_cycle;

  always @(posedge clk) begin
    lane_cmd_valid <= cmd_valid;
    lane_cmd_beat <= cmd_beat;
    lane_cmd_data <= cmd_data;
    lane_hold <= snap_hold;
    lane_end <= snap_end;

    if (lane_cmd_valid && lane_cmd_beat == 2'd3) begin
      if (pending) begin
        $display("FAIL command into a full slot at cycle %0d", cycle);
        errors++;
      end
      pending <= 1'b1;
      pending_since <= cycle;
    end

    if (running) begin
      run_count <= run_count + 1;
    end
    if (running && run_count == DWELL_CYCLES - 1) begin
      report_times.push_back(cycle + REPORT_DELAY);
    end
    if ((!running || run_count == DWELL_CYCLES - 1) && pending && (cycle >= pending_since + STEP_DELAY)) begin
      running <= 1'b1;
      run_count <= 0;
      pending <= 1'b0;
      dwell_starts.push_back(cycle);
    end else if (running && run_count == DWELL_CYCLES - 1) begin
      running <= 1'b0;
    end

    if (!lane_hold) begin
      frozen_internal <= 1'b0;
    end else if (timestamp[15:6] == lane_end + 10'd1) begin
      if (!frozen_internal) begin
        frozen_cycle <= cycle;
      end
      frozen_internal <= 1'b1;
    end

    st_cmd_free <= {~pending, 1'b0, ~pending, ~pending};
    st_frozen <= {frozen_internal, 1'b0, frozen_internal, frozen_internal};

    dwell_done <= (report_times.size() > 0) && (report_times[0] == cycle);
    if ((report_times.size() > 0) && (report_times[0] == cycle)) begin
      void'(report_times.pop_front());
    end
  end

  // COMMAND CAPTURE
  typedef struct {
    int     sat;
    int     prn;
    int     phase;
    longint doppler;
    int     tag;
  } command_t;

  command_t    seen_commands[$];
  logic [15:0] beats[4];
  int          dwell_done_total = 0;
  int          satellites_done = 0;
  longint      hold_rise_word;
  logic [31:0] timestamp_before;
  longint      release_word = -1;
  logic        hold_before = 1'b0;
  int          outstanding_model = 0;

  always @(posedge clk) begin
    if (cmd_valid) begin
      beats[cmd_beat] = cmd_data;
      if (cmd_beat == 2'd3) begin
        command_t c;
        c.sat = -1;
        c.prn = beats[0][5:0];
        c.tag = beats[0][13:6];
        c.phase = beats[1][11:0];
        c.doppler = {beats[3], beats[2]};
        if (!ctx_valid) begin
          $display("FAIL no context with beat 3 at cycle %0d", cycle);
          errors++;
        end else begin
          c.sat = ctx_sat;
          check("ctx prn", ctx_prn, c.prn);
          check("ctx phase", ctx_code_phase, c.phase);
          check("ctx doppler", ctx_doppler, c.doppler);
          check("ctx tag", ctx_tag, c.tag);
          check("ctx window start", ctx_window_start, 8 * ((longint'(snap_end_word) - SNAP_WORDS + 1) & 64'h3FF_FFFF));
        end
        if (!snap_hold) begin
          $display("FAIL command without the snapshot frozen at cycle %0d", cycle);
          errors++;
        end
        if (frozen_internal !== 1'b1) begin
          $display("FAIL command before the lanes froze at cycle %0d", cycle);
          errors++;
        end
        seen_commands.push_back(c);
        outstanding_model++;
      end
    end
    if (dwell_done) begin
      dwell_done_total++;
      outstanding_model--;
    end
    timestamp_before <= timestamp;
    if (snap_hold && !hold_before) begin
      hold_rise_word = timestamp_before[31:6];
      if (release_word >= 0) begin
        check("window after the refill", (longint'(snap_end_word) - SNAP_WORDS + 1) > release_word, 1);
      end else begin
        check("first window after alignment", (longint'(snap_end_word) - SNAP_WORDS + 1) >= 1, 1);
      end
      check("snap_end", snap_end, (hold_rise_word + 2) % 1024);
      check("SNAP_END", snap_end_word, hold_rise_word + 2);
    end
    if (!snap_hold && hold_before) begin
      release_word = timestamp_before[31:6];
      check("hold released with dwells outstanding", outstanding_model, 0);
      satellites_done++;
    end
    hold_before <= snap_hold;
  end

  // LOST WINDOW
  // Set in the cycle after aligned is seen low with the window frozen, and
  // cleared in the cycle after snap_hold falls.
  logic lost_expected = 1'b0;
  logic lost_wrong = 1'b0;
  int   lost_reports = 0;
  int   kept_reports = 0;

  // Each cycle with the flag wrong counts, and the first of a run is printed.
  always @(posedge clk) begin
    lost_wrong <= rst_n && (window_lost !== lost_expected);
    if (rst_n) begin
      if ((window_lost !== lost_expected) && !lost_wrong) begin
        $display("FAIL window_lost at cycle %0d: got %b expected %b (snap_hold %b, aligned %b)", cycle, window_lost, lost_expected, snap_hold, aligned);
      end
      if (window_lost !== lost_expected) begin
        errors++;
      end
      if (dwell_done) begin
        if (window_lost) begin
          lost_reports++;
        end else begin
          kept_reports++;
        end
      end
    end
    lost_expected <= snap_hold && (lost_expected || !aligned);
  end

  // EXPECTED COMMANDS
  function automatic longint wrap(input longint value, input longint modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  task automatic expect_satellite(input int s, input longint window_end);
    longint phase0 = words[16 * s][11:0];
    longint doppler0 = longint'(signed'(words[16 * s][43:12]));
    longint dropout_epoch = words[16 * s + 1][31:0];
    longint d = longint'(epoch_count) - dropout_epoch;
    longint wd;
    longint wc;
    longint nc;
    longint nd;
    longint window_start;
    longint centre;
    command_t c;
    if (d < 0) d = 0;
    if (d > 4095) d = 4095;
    wd = doppler_base + ((longint'(jerk) * d * d) >> 16);
    if (wd > 255) wd = 255;
    wc = code_base + ((longint'(code_rate) * d) >> 8);
    if (wc > 2046) wc = 2046;
    nc = (2 * wc + 1 + 2 * HYPOTHESES - 1) / (2 * HYPOTHESES);
    nd = (2 * wd + 1 + 15) / 16;
    window_start = wrap(8 * (window_end - SNAP_WORDS + 1), 64'h2000_0000);
    centre = wrap(phase0 - window_start, 4092);
    $display("satellite %0d: d %0d, Wc %0d, Wd %0d, %0d x %0d dwells, window start %0d", s, d, wc, wd, nc, nd, window_start);
    for (longint j = 0; j < nd; j++) begin
      for (longint i = 0; i < nc; i++) begin
        if (seen_commands.size() == 0) begin
          $display("FAIL satellite %0d: missing command %0d,%0d", s, j, i);
          errors++;
          return;
        end
        c = seen_commands.pop_front();
        check("satellite", c.sat, s);
        check("prn", c.prn, words[16 * s + 2][5:0]);
        check("code phase", c.phase, wrap(centre - wc + 2 * HYPOTHESES * i, 4092));
        check("doppler", c.doppler, wrap(doppler0 + ((16 * j + 8 - wd) <<< 20), 64'h1_0000_0000));
      end
    end
  endtask

  // CONFIGURATION CAPTURE
  int cfg_log_addr[$];
  int cfg_log_data[$];

  always @(posedge clk) begin
    if (cfg_valid) begin
      cfg_log_addr.push_back(cfg_addr);
      cfg_log_data.push_back(cfg_data);
    end
  end

  task automatic expect_cfg(input int address, input int data);
    if (cfg_log_addr.size() == 0) begin
      $display("FAIL missing cfg write %0d", address);
      errors++;
    end else begin
      check("cfg addr", cfg_log_addr.pop_front(), address);
      check("cfg data", cfg_log_data.pop_front(), data);
    end
  endtask

  longint window_ends[$];

  always @(posedge clk) begin
    if (snap_hold && !hold_before) begin
      window_ends.push_back(longint'(snap_end_word));
    end
  end

  initial begin
    set_satellite(0, 100, 64'h0123_4567, 1000, 7);
    set_satellite(5, 0, 64'h7FFF_FF00, 990, 12);
    set_satellite(15, 4090, -(5 <<< 20), 2000, 32);
    repeat (3) @(negedge clk);
    check("release_cfg_ready in reset", release_cfg_ready, 0);
    rst_n = 1'b1;

    // CONFIGURATION AFTER RESET
    repeat (8) @(negedge clk);
    expect_cfg(0, 16'h1234);
    expect_cfg(1, 16'hA5A5);
    expect_cfg(2, 16'h0418);
    expect_cfg(3, SNAP_WORDS);
    check("no further cfg", cfg_log_addr.size(), 0);

    // RELEASE TIME AHEAD OF A CONFIGURATION CHANGE
    if_step = 32'h0F0F_F0F0;
    if_step_written = 1'b1;
    release_cfg_valid = 1'b1;
    release_cfg_data = 16'h4321;
    @(negedge clk);
    release_cfg_valid = 1'b0;
    @(negedge clk);
    if_step_written = 1'b0;
    repeat (6) @(negedge clk);
    expect_cfg(4, 16'h4321);
    expect_cfg(0, 16'hF0F0);
    // The strobe spans two cycles, so an address may go out twice.
    if (cfg_log_addr.size() > 0 && cfg_log_addr[0] == 0) begin
      expect_cfg(0, 16'hF0F0);
    end
    expect_cfg(1, 16'h0F0F);
    while (cfg_log_addr.size() > 0 && cfg_log_addr[0] != 4) begin
      void'(cfg_log_addr.pop_front());
      void'(cfg_log_data.pop_front());
    end

    // THREE SATELLITES
    search_enable = 1'b1;
    while (satellites_done < 3) begin
      @(negedge clk);
      if (cycle > 400000) break;
    end
    expect_satellite(0, window_ends.pop_front());
    expect_satellite(5, window_ends.pop_front());
    expect_satellite(15, window_ends.pop_front());
    check("commands left over", seen_commands.size(), 0);

    // BACK-TO-BACK DWELLS WITHIN A SATELLITE
    begin
      int gaps = 0;
      int back_to_back = 0;
      for (int k = 1; k < dwell_starts.size(); k++) begin
        if (dwell_starts[k] - dwell_starts[k - 1] == DWELL_CYCLES) begin
          back_to_back++;
        end else begin
          gaps++;
        end
      end
      $display("dwells %0d, back to back %0d, gaps %0d", dwell_starts.size(), back_to_back, gaps);
      check("gaps only between satellites", gaps, 2);
    end

    // STOP IN THE MIDDLE OF A SATELLITE
    while (seen_commands.size() < 3) begin
      @(negedge clk);
    end
    search_enable = 1'b0;
    repeat (3000) @(negedge clk);
    check("busy after stop", search_busy, 0);
    check("hold after stop", snap_hold, 0);
    check("outstanding after stop", outstanding_model, 0);
    check("dwell count", dwell_count, dwell_done_total);
    check("tag", ctx_tag, (dwell_done_total - 1) % 256);
    check("no lost window without a loss", lost_reports, 0);

    // LANES LOST IN STEP 6 AND BACK BEFORE THE DRAIN ENDS
    // Satellite 5 is lost after its third command and its search ends early.
    // Its remaining reports come after the lanes are aligned again, with the
    // window marked lost, and satellite 15 follows on a fresh window.
    seen_commands.delete();
    window_ends.delete();
    search_enable = 1'b1;
    begin
      longint loss_cycle;
      longint regain_cycle;
      longint hold_fall_cycle;
      int     commands_at_loss;
      int     outstanding_at_loss;
      int     reports_at_loss;
      int     reports_at_regain;
      int     reports_at_hold_fall;
      int     late_commands;
      while (seen_commands.size() < 3 && cycle < 800000) begin
        @(negedge clk);
      end
      repeat (20) @(negedge clk);
      check("satellite lost", seen_commands[0].sat, 5);
      check("state before the loss", dut.state, dut.ISSUE);
      commands_at_loss = seen_commands.size();
      reports_at_loss = dwell_done_total;
      outstanding_at_loss = outstanding_model;
      loss_cycle = cycle;
      aligned = 1'b0;
      lane_active = 4'b0000;
      late_commands = 0;
      repeat (OUTAGE) begin
        @(negedge clk);
        late_commands += int'(cmd_valid);
      end
      check("busy while lanes lost", search_busy, 1);
      aligned = 1'b1;
      lane_active = 4'b1011;
      regain_cycle = cycle;
      reports_at_regain = dwell_done_total;
      while (snap_hold && cycle < loss_cycle + DRAIN_LIMIT) begin
        @(negedge clk);
        late_commands += int'(cmd_valid);
      end
      hold_fall_cycle = cycle;
      reports_at_hold_fall = dwell_done_total;
      $display("lanes lost at cycle %0d after %0d commands with %0d outstanding, aligned again at %0d, hold released at %0d",
               loss_cycle, commands_at_loss, outstanding_at_loss, regain_cycle, hold_fall_cycle);
      check("hold released after the loss", snap_hold, 0);
      check("command beats after the loss", late_commands, 0);
      check("commands on the lost window", seen_commands.size(), commands_at_loss);
      check("reports after the lanes returned", {63'd0, dwell_done_total > reports_at_regain}, 1);
      check("reports of the lost window", lost_reports, dwell_done_total - reports_at_loss);
      while (seen_commands.size() > 0) begin
        command_t c;
        c = seen_commands.pop_front();
        check("satellite of the lost window", c.sat, 5);
      end
      void'(window_ends.pop_front());

      // the next satellite on a fresh window
      kept_reports = 0;
      while (window_ends.size() == 0 && cycle < hold_fall_cycle + 20000) begin
        @(negedge clk);
      end
      check("window after the loss", window_ends.size(), 1);
      while (snap_hold && cycle < hold_fall_cycle + 40000) begin
        @(negedge clk);
      end
      check("satellite after the loss ended", snap_hold, 0);
      expect_satellite(15, window_ends.pop_front());
      check("commands left over after the loss", seen_commands.size(), 0);
      check("reports of the fresh window", {63'd0, dwell_done_total > reports_at_hold_fall}, 1);
      check("reports of the fresh window kept", kept_reports, dwell_done_total - reports_at_hold_fall);
    end
    search_enable = 1'b0;
    repeat (REPORT_DELAY + 100) @(negedge clk);
    check("busy after the lost window", search_busy, 0);
    check("outstanding after the lost window", outstanding_model, 0);
    check("dwell count after the lost window", dwell_count, dwell_done_total);

    if (errors == 0) begin
      $display("PASS search_scheduler_tb (%0d dwells, %0d cycles counted)", dwell_count, cycle_count);
    end else begin
      $fatal(1, "FAIL search_scheduler_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "FAIL search_scheduler_tb: timeout");
  end

endmodule
