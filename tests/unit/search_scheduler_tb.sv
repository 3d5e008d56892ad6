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

  // CASE AND VERDICT
  // With +case=NAME the bench runs that case alone, and each check that
  // fails prints one line that starts with the case's name.
  string case_name = "";
  int    failed_checks = 0;
  int    failures[string];

  function automatic void fail(input string check_name, input string detail);
    if (!failures.exists(check_name)) begin
      failures[check_name] = 0;
      failed_checks++;
      $display("FAIL %s %s at cycle %0d: %s", case_name, check_name, cycle, detail);
    end
    failures[check_name]++;
  endfunction

  function automatic string check_label(input string name);
    string label;
    label = name;
    for (int k = 0; k < label.len(); k++) begin
      if (label[k] == " ") begin
        label.putc(k, "_");
      end
    end
    return label;
  endfunction

  task automatic check(input string name, input longint seen, input longint expected);
    if (seen != expected) begin
      if (case_name != "") begin
        fail(check_label(name), $sformatf("got %0d (%h) expected %0d (%h)", seen, seen, expected, expected));
      end else begin
        $display("FAIL %s at cycle %0d: got %0d (%h) expected %0d (%h)", name, cycle, seen, seen, expected, expected);
        errors++;
      end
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
    longint window_start;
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
  logic [10:0] length_before;
  longint      frozen_length = SNAP_WORDS;   // SNAP_LENGTH in the freeze cycle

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
        c.window_start = -1;
        if (!ctx_valid) begin
          $display("FAIL no context with beat 3 at cycle %0d", cycle);
          errors++;
        end else begin
          c.sat = ctx_sat;
          c.window_start = ctx_window_start;
          check("ctx prn", ctx_prn, c.prn);
          check("ctx phase", ctx_code_phase, c.phase);
          check("ctx doppler", ctx_doppler, c.doppler);
          check("ctx tag", ctx_tag, c.tag);
          check("ctx window start", ctx_window_start, 8 * ((longint'(snap_end_word) - frozen_length + 1) & 64'h3FF_FFFF));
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
    length_before <= snap_length;
    if (snap_hold && !hold_before) begin
      hold_rise_word = timestamp_before[31:6];
      frozen_length = length_before;
      if (release_word >= 0) begin
        check("window after the refill", (longint'(snap_end_word) - frozen_length + 1) > release_word, 1);
      end else begin
        check("first window after alignment", (longint'(snap_end_word) - frozen_length + 1) >= 1, 1);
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
  // Set in the cycle after the lanes are seen not ready (aligned low or no
  // lane active) with the window frozen, and cleared in the cycle after
  // snap_hold falls.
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
    lost_expected <= snap_hold && (lost_expected || !aligned || (lane_active == 4'd0));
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

  // SCHEDULER SAMPLING CASES
  // A choice starts in the cycle after snap_hold falls, and its satellite is
  // seen at the store read of word 0. The freeze cycle is the one that
  // raises snap_hold.
  typedef struct {
    longint at_cycle;
    int     sat;
    int     choice;    // index of its choice, -1 for the first after reset
  } visit_t;

  visit_t      visits[$];
  longint      choice_cycles[$];
  logic [15:0] choice_masks[$];
  logic        hold_last = 1'b0;

  always @(posedge clk) begin
    if (sched_read_valid && (sched_read_addr[1:0] == 2'd0)) begin
      visit_t visit;
      visit.at_cycle = cycle;
      visit.sat = sched_read_addr[7:4];
      visit.choice = choice_cycles.size() - 1;
      visits.push_back(visit);
    end
    if (rst_n && hold_last && !snap_hold) begin
      choice_cycles.push_back(cycle);
      choice_masks.push_back(sched_mask);
    end
    hold_last <= snap_hold;
  end

  function automatic int next_satellite(input bit [15:0] mask, input int previous);
    for (int step = 1; step <= 16; step++) begin
      if (mask[(previous + step) % 16]) begin
        return (previous + step) % 16;
      end
    end
    return -1;
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  int visits_taken = 0;

  task automatic next_visit(output visit_t visit, output bit seen);
    longint start;
    start = cycle;
    while ((visits.size() <= visits_taken) && (cycle < start + 40000)) begin
      @(negedge clk);
    end
    seen = visits.size() > visits_taken;
    if (seen) begin
      visit = visits[visits_taken];
      visits_taken++;
    end else begin
      fail("visit", $sformatf("no store read of a satellite 40000 cycles after cycle %0d", start));
    end
  endtask

  // SCHED_MASK CHANGED DURING A CHOICE
  // Each pair's old value keeps the visits going between two satellites. At
  // the end of a visit of MASK_FROM the mask takes the new value at every
  // cycle offset from before the choice to past its longest scan, and the
  // next visit must be the one that the value of the choice cycle gives. The
  // old value is written back once that visit has read its words.
  localparam int MASK_PAIRS = 4;
  localparam bit [15:0] MASK_OLD [MASK_PAIRS] = '{16'h8001, 16'h8001, 16'h0401, 16'h0041};
  localparam bit [15:0] MASK_NEW [MASK_PAIRS] = '{16'h1409, 16'h0101, 16'h0011, 16'h0C40};
  localparam int MASK_FROM [MASK_PAIRS] = '{0, 0, 0, 6};
  localparam int CHANGE_FIRST = -3;
  localparam int CHANGE_LAST = 18;

  task automatic run_mask_choice();
    visit_t visit;
    bit     seen;
    longint report_cycle;
    longint choice_delay;
    int     previous;
    int     trials;
    int     mixed;

    code_base = '0;
    doppler_base = '0;
    jerk = '0;
    code_rate = '0;
    for (int s = 0; s < 16; s++) begin
      set_satellite(s, 97 * s + 11, 64'h0010_0000 * s, 990, s + 1);
    end
    sched_mask = MASK_OLD[0];
    repeat (10) @(negedge clk);
    search_enable = 1'b1;

    // from the report of the first visit to the next choice
    next_visit(visit, seen);
    if (!seen) return;
    check("first visit", visit.sat, 0);
    previous = visit.sat;
    while ((report_times.size() == 0) && (cycle < visit.at_cycle + 20000)) begin
      @(negedge clk);
    end
    report_cycle = (report_times.size() > 0) ? report_times[0] : cycle;
    next_visit(visit, seen);
    if (!seen) return;
    choice_delay = choice_cycles[visit.choice] - report_cycle;
    $display("mask_choice: choice %0d cycles after the last dwell_done of the visit before", choice_delay);
    previous = visit.sat;

    trials = 0;
    mixed = 0;
    for (int pair = 0; pair < MASK_PAIRS; pair++) begin
      bit [15:0] old_mask;
      bit [15:0] new_mask;
      int        from;
      int        offsets[int];
      old_mask = MASK_OLD[pair];
      new_mask = MASK_NEW[pair];
      from = MASK_FROM[pair];
      sched_mask = old_mask;
      for (int offset = CHANGE_FIRST; offset <= CHANGE_LAST; offset++) begin
        longint change_cycle;
        longint choice_cycle;
        logic [15:0] sampled;
        int old_choice;
        int new_choice;
        int exact;
        string line;

        // a visit of the pair's first satellite, chosen with the old value
        do begin
          next_visit(visit, seen);
          if (!seen) return;
          if (visit.sat != next_satellite(choice_masks[visit.choice], previous)) begin
            fail("order", $sformatf("visit of satellite %0d after %0d with SCHED_MASK 0x%04h at its choice", visit.sat, previous,
                 choice_masks[visit.choice]));
          end
          previous = visit.sat;
        end while ((visit.sat != from) || (choice_masks[visit.choice] != old_mask));

        // its one dwell reported, then the new value around the next choice
        while ((report_times.size() == 0) && (cycle < visit.at_cycle + 20000)) begin
          @(negedge clk);
        end
        if (report_times.size() == 0) begin
          fail("visit", $sformatf("no report of satellite %0d", from));
          return;
        end
        change_cycle = report_times[0] + choice_delay + offset;
        if (change_cycle <= cycle) begin
          fail("bench_timing", $sformatf("change planned for cycle %0d at cycle %0d", change_cycle, cycle));
          return;
        end
        wait_cycle(change_cycle);
        sched_mask = new_mask;
        next_visit(visit, seen);
        if (!seen) return;
        sched_mask = old_mask;
        choice_cycle = choice_cycles[visit.choice];
        sampled = choice_masks[visit.choice];

        old_choice = next_satellite(old_mask, from);
        new_choice = next_satellite(new_mask, from);
        exact = next_satellite(sampled, from);
        trials++;
        offsets[int'(change_cycle - choice_cycle)] = 1;
        line = $sformatf("mask_choice: 0x%04h to 0x%04h after satellite %0d, new value %0d cycles from the choice start: satellite %0d",
                         old_mask, new_mask, from, change_cycle - choice_cycle, visit.sat);
        if ((visit.sat != old_choice) && (visit.sat != new_choice)) begin
          mixed++;
          fail("single_value", $sformatf("SCHED_MASK 0x%04h changed to 0x%04h %0d cycles after the choice start, satellite %0d chosen after %0d, where the old value gives %0d and the new %0d",
               old_mask, new_mask, change_cycle - choice_cycle, visit.sat, from, old_choice, new_choice));
          line = {line, " MIXED"};
        end else if (visit.sat != exact) begin
          fail("choice_cycle", $sformatf("SCHED_MASK 0x%04h changed to 0x%04h %0d cycles after the choice start, satellite %0d chosen after %0d, where the value of the choice cycle (0x%04h) gives %0d",
               old_mask, new_mask, change_cycle - choice_cycle, visit.sat, from, sampled, exact));
          line = {line, " WRONG INSTANT"};
        end
        $display("%s", line);
        previous = visit.sat;
      end

      // offsets reached, each counted from the choice start
      for (int offset = CHANGE_FIRST; offset <= CHANGE_LAST; offset++) begin
        if (!offsets.exists(offset)) begin
          fail("sweep", $sformatf("pair %0d: no trial with the change %0d cycles after the choice start", pair, offset));
        end
      end
    end
    $display("mask_choice: %0d trials, %0d with a satellite that no single value gives", trials, mixed);
  endtask

  // SNAP_LENGTH CHANGED AFTER THE FREEZE
  // Satellites 0 and 5 take turns, each with 3 by 2 dwells. In each window
  // SNAP_LENGTH moves between 16 and 32 words, either a number of cycles
  // after the freeze or with beat 0 of one command. Every dwell must carry
  // the window start of the length in the freeze cycle, and the code phases
  // must follow from that start.
  localparam int LENGTH_OTHER = 32;
  localparam int LENGTH_TRIALS = 22;
  // positive: cycles after the freeze; negative: beat 0 of that command
  localparam int LENGTH_CHANGES [LENGTH_TRIALS] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 24, 40, 64, 128, 256, 400,
                                                    -1, -2, -4, -6};

  task automatic run_window_length();
    longint rise_cycle;
    longint window_end;
    longint length;
    longint wc;
    longint wd;
    longint nc;
    longint nd;
    int     first_command;
    int     wrong_start;
    int     wrong_phase;

    code_base = 12'd40;
    doppler_base = 8'd12;
    jerk = '0;
    code_rate = '0;
    wc = 40;
    wd = 12;
    nc = (2 * wc + 1 + 2 * HYPOTHESES - 1) / (2 * HYPOTHESES);
    nd = (2 * wd + 1 + 15) / 16;
    set_satellite(0, 100, 64'h0123_4567, 1000, 7);
    set_satellite(5, 3000, 64'h7FFF_FF00, 990, 12);
    sched_mask = 16'h0021;
    repeat (10) @(negedge clk);
    search_enable = 1'b1;
    wrong_start = 0;
    wrong_phase = 0;

    for (int trial = 0; trial < LENGTH_TRIALS; trial++) begin
      int     change;
      longint change_cycle;
      int     sat;
      longint window_start;
      longint centre;
      longint start;

      // freeze
      start = cycle;
      while (!snap_hold && (cycle < start + 40000)) begin
        @(negedge clk);
      end
      if (!snap_hold) begin
        fail("freeze", $sformatf("no freeze 40000 cycles after cycle %0d", start));
        return;
      end
      rise_cycle = cycle - 1;
      window_end = snap_end_word;
      length = length_before;
      first_command = seen_commands.size();
      sat = (visits.size() > 0) ? visits[$].sat : -1;

      // the change
      change = LENGTH_CHANGES[trial];
      if (change > 0) begin
        wait_cycle(rise_cycle + change);
      end else begin
        int beats_seen;
        beats_seen = 0;
        while (snap_hold) begin
          if (cmd_valid && (cmd_beat == 2'd0)) begin
            beats_seen++;
            if (beats_seen == -change) begin
              break;
            end
          end
          @(negedge clk);
        end
      end
      change_cycle = cycle;
      snap_length = (snap_length == 11'(SNAP_WORDS)) ? 11'(LENGTH_OTHER) : 11'(SNAP_WORDS);
      snap_length_written = 1'b1;
      @(negedge clk);
      snap_length_written = 1'b0;

      // the dwells of the window
      while (snap_hold && (cycle < change_cycle + 40000)) begin
        @(negedge clk);
      end
      if (snap_hold) begin
        fail("window_ends", $sformatf("snap_hold still high 40000 cycles after cycle %0d", change_cycle));
        return;
      end
      window_start = wrap(8 * (window_end - length + 1), 64'h2000_0000);
      centre = wrap(longint'(words[16 * sat][11:0]) - window_start, 4092);
      $display("window_length: satellite %0d, E %0d, L %0d, t_w %0d, SNAP_LENGTH %0d from %0d cycles after the freeze, %0d dwells",
               sat, window_end, length, window_start, snap_length, change_cycle - rise_cycle, seen_commands.size() - first_command);
      if (seen_commands.size() - first_command != nc * nd) begin
        fail("dwells", $sformatf("%0d dwells in the window of satellite %0d, %0d by %0d planned", seen_commands.size() - first_command, sat, nc, nd));
      end
      for (int k = first_command; k < seen_commands.size(); k++) begin
        longint i;
        longint phase;
        i = (k - first_command) % nc;
        phase = wrap(centre - wc + 2 * HYPOTHESES * i, 4092);
        if (seen_commands[k].sat != sat) begin
          fail("context_satellite", $sformatf("ctx_sat %0d in the window of satellite %0d", seen_commands[k].sat, sat));
        end
        if (seen_commands[k].window_start != window_start) begin
          wrong_start++;
          fail("window_start", $sformatf("dwell %0d of satellite %0d: ctx_window_start %0d, where E %0d and L %0d in the freeze cycle give %0d (SNAP_LENGTH changed %0d cycles after the freeze)",
               k - first_command, sat, seen_commands[k].window_start, window_end, length, window_start, change_cycle - rise_cycle));
        end
        if (seen_commands[k].phase != phase) begin
          wrong_phase++;
          fail("code_phase", $sformatf("dwell %0d of satellite %0d: code phase %0d, where t_w %0d gives %0d (SNAP_LENGTH changed %0d cycles after the freeze)",
               k - first_command, sat, seen_commands[k].phase, window_start, phase, change_cycle - rise_cycle));
        end
      end
    end
    $display("window_length: %0d trials, %0d dwells with a wrong window start, %0d with a wrong code phase", LENGTH_TRIALS, wrong_start, wrong_phase);
  endtask

  // CHOICE STOPPED AND RESUMED
  // Each pair's old value keeps the visits going between two satellites. At
  // the end of a visit of STOP_FROM the next choice is stopped at every cycle
  // offset from a few before its start to a few after its scan, by clearing
  // search_enable, by aligned low or by lane_active 0. The new value is set
  // once the scheduler is idle, and the search then resumes. A choice stopped
  // in its scan chooses nothing, so the next one scans the new value from
  // the satellite after STOP_FROM. A stop after the choice comes in the wait
  // for the window, and the satellite chosen with the old value, which every
  // new value here also sets, is chosen again.
  //
  // A choice that passes over n satellites takes offsets 0 to n. The cycle
  // that takes the chosen satellite may be one more, so a stop at n + 1 may
  // give either satellite.
  localparam int STOP_PAIRS = 5;
  localparam bit [15:0] STOP_OLD [STOP_PAIRS] = '{16'h8001, 16'h0401, 16'h0041, 16'h0081, 16'h1008};
  localparam bit [15:0] STOP_NEW [STOP_PAIRS] = '{16'hFFFE, 16'h0605, 16'h0C41, 16'h2081, 16'h100B};
  localparam int STOP_FROM [STOP_PAIRS] = '{0, 0, 6, 7, 12};
  localparam int STOP_BEFORE = 3;
  localparam int STOP_AFTER = 4;
  localparam int STOP_IDLE_LIMIT = 20;
  localparam int STOP_KINDS = 3;
  localparam string STOP_NAMES [STOP_KINDS] = '{"search_enable clear", "aligned low", "lane_active 0"};

  // the first satellite that the mask sets at or after the one given
  function automatic int first_at(input bit [15:0] mask, input int start);
    for (int step = 0; step < 16; step++) begin
      if (mask[(start + step) % 16]) begin
        return (start + step) % 16;
      end
    end
    return -1;
  endfunction

  task automatic stop_lanes(input int kind, input bit stopped);
    case (kind)
      0: search_enable = !stopped;
      1: aligned = !stopped;
      default: lane_active = stopped ? 4'b0000 : 4'b1011;
    endcase
  endtask

  task automatic run_choice_stop();
    visit_t visit;
    bit     seen;
    longint report_cycle;
    longint choice_delay;
    int     previous;
    int     trials;
    int     wrong;
    int     restarted;
    int     kept;
    int     last_either;

    code_base = '0;
    doppler_base = '0;
    jerk = '0;
    code_rate = '0;
    for (int s = 0; s < 16; s++) begin
      set_satellite(s, 97 * s + 11, 64'h0010_0000 * s, 990, s + 1);
    end
    sched_mask = STOP_OLD[0];
    repeat (10) @(negedge clk);
    search_enable = 1'b1;

    // from the report of the first visit to the next choice
    next_visit(visit, seen);
    if (!seen) return;
    check("first visit", visit.sat, 0);
    while ((report_times.size() == 0) && (cycle < visit.at_cycle + 20000)) begin
      @(negedge clk);
    end
    report_cycle = (report_times.size() > 0) ? report_times[0] : cycle;
    next_visit(visit, seen);
    if (!seen) return;
    choice_delay = choice_cycles[visit.choice] - report_cycle;
    $display("choice_stop: choice %0d cycles after the last dwell_done of the visit before", choice_delay);
    previous = visit.sat;

    trials = 0;
    wrong = 0;
    restarted = 0;
    kept = 0;
    last_either = 0;
    for (int kind = 0; kind < STOP_KINDS; kind++) begin
      for (int pair = 0; pair < STOP_PAIRS; pair++) begin
        bit [15:0] old_mask;
        bit [15:0] new_mask;
        int        from;
        int        scan;
        int        restart_choice;
        int        old_choice;
        int        outcomes[int];
        old_mask = STOP_OLD[pair];
        new_mask = STOP_NEW[pair];
        from = STOP_FROM[pair];
        old_choice = next_satellite(old_mask, from);
        scan = (old_choice - from + 15) % 16;
        restart_choice = first_at(new_mask, (from + 1) % 16);
        sched_mask = old_mask;
        for (int offset = -STOP_BEFORE; offset <= scan + 1 + STOP_AFTER; offset++) begin
          longint start_cycle;
          longint stop_cycle;
          longint idle_cycle;
          string  line;
          string  stop;

          // a visit of the pair's first satellite, chosen with the old value
          do begin
            next_visit(visit, seen);
            if (!seen) return;
            if (visit.sat != next_satellite(choice_masks[visit.choice], previous)) begin
              fail("order", $sformatf("visit of satellite %0d after %0d with SCHED_MASK 0x%04h at its choice", visit.sat, previous,
                   choice_masks[visit.choice]));
            end
            previous = visit.sat;
          end while ((visit.sat != from) || (choice_masks[visit.choice] != old_mask));

          // its one dwell reported, then the stop at the offset from the next choice start
          while ((report_times.size() == 0) && (cycle < visit.at_cycle + 20000)) begin
            @(negedge clk);
          end
          if (report_times.size() == 0) begin
            fail("visit", $sformatf("no report of satellite %0d", from));
            return;
          end
          start_cycle = report_times[0] + choice_delay;
          stop_cycle = start_cycle + offset;
          if (stop_cycle <= cycle) begin
            fail("bench_timing", $sformatf("stop planned for cycle %0d at cycle %0d", stop_cycle, cycle));
            return;
          end
          wait_cycle(stop_cycle);
          stop_lanes(kind, 1'b1);
          while (search_busy && (cycle < stop_cycle + STOP_IDLE_LIMIT)) begin
            @(negedge clk);
          end
          idle_cycle = cycle;
          if (search_busy) begin
            fail("stop_idle", $sformatf("search_busy still high %0d cycles after %s", STOP_IDLE_LIMIT, STOP_NAMES[kind]));
          end

          // the new value while stopped, then the search resumed
          repeat (2) @(negedge clk);
          sched_mask = new_mask;
          repeat (2) @(negedge clk);
          stop_lanes(kind, 1'b0);
          next_visit(visit, seen);
          if (!seen) return;
          sched_mask = old_mask;
          trials++;
          outcomes[offset] = 1;
          stop = $sformatf("%s %0d cycles from the start of the choice after satellite %0d (0x%04h, %0d passed over), 0x%04h on resuming",
                           STOP_NAMES[kind], offset, from, old_mask, scan, new_mask);
          line = $sformatf("choice_stop: %s: satellite %0d, idle %0d cycles after the stop", stop, visit.sat, idle_cycle - stop_cycle);
          if (visit.sat == restart_choice) begin
            restarted++;
          end else if (visit.sat == old_choice) begin
            kept++;
          end
          if (offset <= scan) begin
            if (visit.sat != restart_choice) begin
              wrong++;
              line = {line, " WRONG"};
              $error("%s: satellite %0d next, where the restarted choice gives %0d", stop, visit.sat, restart_choice);
              fail("restart", $sformatf("%s: satellite %0d next, where the restarted choice gives %0d", stop, visit.sat, restart_choice));
            end
          end else if (offset == scan + 1) begin
            if ((visit.sat != restart_choice) && (visit.sat != old_choice)) begin
              wrong++;
              line = {line, " WRONG"};
              $error("%s: satellite %0d next, allowed %0d or %0d", stop, visit.sat, restart_choice, old_choice);
              fail("last_cycle", $sformatf("%s: satellite %0d next, allowed %0d (restarted) or %0d (chosen)", stop, visit.sat,
                   restart_choice, old_choice));
            end else begin
              last_either += (visit.sat == old_choice) ? 1 : 0;
            end
          end else if (visit.sat != old_choice) begin
            wrong++;
            line = {line, " WRONG"};
            $error("%s: satellite %0d next, where the satellite chosen before the stop is %0d", stop, visit.sat, old_choice);
            fail("chosen_again", $sformatf("%s: satellite %0d next, where the satellite chosen before the stop is %0d", stop,
                 visit.sat, old_choice));
          end
          $display("%s", line);
          previous = visit.sat;
        end

        // offsets reached
        for (int offset = -STOP_BEFORE; offset <= scan + 1 + STOP_AFTER; offset++) begin
          if (!outcomes.exists(offset)) begin
            fail("sweep", $sformatf("%s, pair %0d: no trial with the stop %0d cycles from the choice start", STOP_NAMES[kind], pair, offset));
          end
        end
      end
    end
    $display("choice_stop: %0d trials, %0d restarted, %0d chosen again, %0d of the last-cycle stops chosen again, %0d wrong",
             trials, restarted, kept, last_either, wrong);
    if ((restarted == 0) || (kept == 0)) begin
      fail("sweep", $sformatf("%0d trials restarted and %0d chose the satellite again", restarted, kept));
    end
  endtask

  initial begin
    set_satellite(0, 100, 64'h0123_4567, 1000, 7);
    set_satellite(5, 0, 64'h7FFF_FF00, 990, 12);
    set_satellite(15, 4090, -(5 <<< 20), 2000, 32);
    repeat (3) @(negedge clk);
    check("release_cfg_ready in reset", release_cfg_ready, 0);
    rst_n = 1'b1;

    if ($value$plusargs("case=%s", case_name)) begin
      case (case_name)
        "mask_choice": run_mask_choice();
        "window_length": run_window_length();
        "choice_stop": run_choice_stop();
        default: $fatal(1, "FAIL search_scheduler_tb: unknown case %s", case_name);
      endcase
      if (errors > 0) begin
        fail("bench_checks", $sformatf("%0d failures printed above", errors));
      end
      $display("%s: %0d cycles", case_name, cycle);
      if (failed_checks == 0) begin
        $display("PASS search_scheduler_tb %s", case_name);
      end else begin
        $display("FAIL search_scheduler_tb %s: %0d checks failed", case_name, failed_checks);
      end
      $finish;
    end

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

  // The mask sweep takes up to 1,000,000 cycles and the stopped choices some
  // 3,000,000, so the cases get a longer limit.
  initial begin
    if ($test$plusargs("case=choice_stop")) begin
      #100000000;
    end else if ($test$plusargs("case=")) begin
      #50000000;
    end else begin
      #10000000;
    end
    $fatal(1, "FAIL search_scheduler_tb: timeout");
  end

endmodule
