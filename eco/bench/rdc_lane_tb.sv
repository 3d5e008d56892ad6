// Lane reset at each lane cycle of an elastic buffer pointer step, and with the lane clock stopped.
`timescale 1ns/1ps

module rdc_lane_tb;

  localparam real LANE_PERIOD   = 30.547;
  localparam real CORE_PERIOD   = 8.695;
  localparam real LANE_RESET    = 123.0;   // 4 lane clock cycles
  localparam real WINDOW        = 0.5;     // the injection window before a receiving edge
  localparam real SAMPLE_DELAY  = 2.0;     // lane state is read this long after each lane edge
  localparam int  FRAME         = 24;      // samples between frame marks
  localparam int  RESUME_CYCLES = 160;     // lane cycles for a reset lane to run again
  localparam int  RESUME_WORDS  = 8;       // words taken before a lane counts as running

  localparam logic [1:0] MODE_RUN   = 2'd0;
  localparam logic [1:0] MODE_SEEK  = 2'd1;
  localparam logic [1:0] MODE_STOP  = 2'd2;
  localparam logic [1:0] MODE_FLUSH = 2'd3;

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

  rdc_monitor monitor ();

  // PROBES
  // Lane registers, by macros that the monitor's generator writes from
  // their RTL or netlist names.

  wire [5:0]  write_gray = `PROBE_write_gray;
  wire [5:0]  write_bin = `PROBE_write_bin;
  wire        write_run = `PROBE_write_run;
  wire [5:0]  read_gray = `PROBE_read_gray;
  wire [5:0]  read_bin = `PROBE_read_bin;
  wire        read_run = `PROBE_read_run;
  wire        sample_valid = `PROBE_sample_valid;
  wire [3:0]  sample_word = {`PROBE_sample_i, `PROBE_sample_q};
  wire [1:0]  lane_reset_chain = `PROBE_lane_reset_chain;
  wire [34:0] lane_state = {lane_reset_chain, `PROBE_core_ready_chain, `PROBE_read_run_chain,
                            `PROBE_read_gray_chain5, `PROBE_read_gray_chain4, `PROBE_read_gray_chain3,
                            `PROBE_read_gray_chain2, `PROBE_read_gray_chain1, `PROBE_read_gray_chain0,
                            `PROBE_pin_frame, write_run, `PROBE_read_idle_seen, `PROBE_read_run_seen,
                            `PROBE_overflow, write_bin, write_gray};

  function automatic logic [5:0] gray_to_bin(input logic [5:0] gray);
    for (int b = 0; b < 6; b++) begin
      gray_to_bin[b] = ^(gray >> b);
    end
  endfunction

  function automatic logic [5:0] bin_to_gray(input logic [5:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // CHECK RECORD

  string case_name = "rdc_lane_start";
  int    failures [string];                 // failed checks by case

  function automatic void fail(input string message, input bit always_shown = 1'b0);
    if (!failures.exists(case_name)) begin
      failures[case_name] = 0;
    end
    failures[case_name]++;
    if (failures[case_name] <= 20 || always_shown) begin
      $display("check %s: %s at %t", case_name, message, $realtime);
    end
  endfunction

  // CLOCKS
  // Edges are placed at absolute times from each clock's origin, so that
  // the rounding of delays to 1 ps never adds up and edges far ahead can be
  // predicted to the picosecond.

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  realtime core_origin;
  bit      lane_clock_on = 1'b1;
  realtime lane_origin;
  int      lane_periods;                    // lane periods since the origin
  int      lane_edges;                      // rising lane edges so far
  realtime lane_edge_time;                  // time of the last one

  initial begin
    core_clk = 1'b0;
    core_origin = $urandom_range(1, 8695) / 1000.0;
    for (int n = 0; ; n++) begin
      wait_until(core_origin + n * CORE_PERIOD);
      core_clk = 1'b1;
      wait_until(core_origin + (n + 0.5) * CORE_PERIOD);
      core_clk = 1'b0;
    end
  end

  initial begin
    lane_clk = 1'b0;
    lane_edges = 0;
    lane_periods = 0;
    lane_origin = $urandom_range(1, 30547) / 1000.0;
    forever begin
      wait_until(lane_origin + lane_periods * LANE_PERIOD);
      if (!lane_clock_on) begin
        wait (lane_clock_on);
        lane_origin = $realtime;
        lane_periods = 0;
      end
      lane_edges++;
      lane_edge_time = $realtime;
      lane_clk = 1'b1;
      wait_until(lane_origin + (lane_periods + 0.5) * LANE_PERIOD);
      lane_clk = 1'b0;
      lane_periods++;
    end
  end

  function automatic realtime next_core_edge(input realtime moment);
    return core_origin + $ceil((moment - core_origin) / CORE_PERIOD) * CORE_PERIOD;
  endfunction

  // SYNCHRONIZER RESOLUTION
  // A crossing synchronizer whose input changed inside the window before its
  // clock edge can resolve either way, so its latency varies by one cycle.
  // The simulator always gives the short latency. Half of such captures
  // are therefore made one cycle late, by holding the first stage at the
  // old value. Otherwise the write pointer could never reach the core ahead
  // of a write_run that fell before it.

  bit late_capture_on;
  int late_captures;

  // A variable keeps a forced value after its release, so in the RTL the
  // first stage is released at once and the next edge shifts it on. A net
  // follows its driver again on release, so in a netlist the first stage is
  // held until its next edge has passed.
`define LATE_CAPTURE(NAME, CLOCK, SOURCE, STAGE) \
  realtime NAME``_change = -1.0e9; \
  always @(SOURCE) NAME``_change = $realtime; \
  always @(posedge CLOCK) begin \
    if (late_capture_on && $realtime - NAME``_change <= WINDOW && $urandom_range(1)) begin \
      #(0.001); \
      force STAGE = ~SOURCE; \
      late_captures++; \
      `LATE_CAPTURE_HOLD(CLOCK) \
      release STAGE; \
    end \
  end

`ifdef NETLIST
`define LATE_CAPTURE_HOLD(CLOCK) @(posedge CLOCK); #(0.001);
`else
`define LATE_CAPTURE_HOLD(CLOCK)
`endif

  `LATE_CAPTURE(write_run_sync, core_clk, write_run, `PROBE_write_run_first)
  `LATE_CAPTURE(write_gray0_sync, core_clk, write_gray[0], `PROBE_write_gray_first0)
  `LATE_CAPTURE(write_gray1_sync, core_clk, write_gray[1], `PROBE_write_gray_first1)
  `LATE_CAPTURE(write_gray2_sync, core_clk, write_gray[2], `PROBE_write_gray_first2)
  `LATE_CAPTURE(write_gray3_sync, core_clk, write_gray[3], `PROBE_write_gray_first3)
  `LATE_CAPTURE(write_gray4_sync, core_clk, write_gray[4], `PROBE_write_gray_first4)
  `LATE_CAPTURE(write_gray5_sync, core_clk, write_gray[5], `PROBE_write_gray_first5)
  `LATE_CAPTURE(read_run_sync, lane_clk, read_run, `PROBE_read_run_first)
  `LATE_CAPTURE(read_gray0_sync, lane_clk, read_gray[0], `PROBE_read_gray_first0)
  `LATE_CAPTURE(read_gray1_sync, lane_clk, read_gray[1], `PROBE_read_gray_first1)
  `LATE_CAPTURE(read_gray2_sync, lane_clk, read_gray[2], `PROBE_read_gray_first2)
  `LATE_CAPTURE(read_gray3_sync, lane_clk, read_gray[3], `PROBE_read_gray_first3)
  `LATE_CAPTURE(read_gray4_sync, lane_clk, read_gray[4], `PROBE_read_gray_first4)
  `LATE_CAPTURE(read_gray5_sync, lane_clk, read_gray[5], `PROBE_read_gray_first5)

  // SAMPLE STREAM
  // Each word is random apart from its frame bit, so that a word mixed from
  // the old and the new sample of one buffer entry differs from both.

  int         frame_phase;
  logic [4:0] driven [256];                 // word driven after each lane edge, by edge number

  always @(posedge lane_clk) begin
    int         edge_number;
    logic [4:0] word;
    edge_number = lane_edges;
    word = {(edge_number + frame_phase) % FRAME == 0, 4'($urandom)};
    driven[edge_number % 256] = word;
    #(3.0 + $urandom_range(11000) / 1000.0);
    {lane_frame, lane_i, lane_q} = word;
  end

  // WRITE SIDE MODEL
  // A write at lane edge m stores the word driven after edge m - 2, which
  // the pin registers took at edge m - 1.

  logic [4:0] written [32];
  int         written_edge [32];            // edge number of the sample held in each entry
  int         run_first_edge = -1;          // that of entry 0 in the current write run
  logic [5:0] write_gray_last;
  logic       write_run_last;
  bit         write_cleared = 1'b1;         // the next step from entry 0 starts a write run
  bit         lane_model_on;

  // Lane reset in progress: port edges, lane edges since it fell, whether the
  // core side was seen idle since then.
  realtime    reset_fall_time = -1.0e9;
  int         reset_edges;
  bit         reset_fall_in_window;
  bit         read_idle_since_reset = 1'b1;

  always @(posedge lane_clk) begin
    #(SAMPLE_DELAY);
    if (!lane_rst_n && reset_fall_time < lane_edge_time) begin
      reset_edges++;
    end
    if (lane_model_on) begin
      logic [5:0] bin_last;
      bin_last = gray_to_bin(write_gray_last);
      if (write_run_last && write_gray == bin_to_gray(bin_last + 6'd1)) begin
        written[bin_last[4:0]] = driven[(lane_edges - 2) % 256];
        written_edge[bin_last[4:0]] = lane_edges - 2;
        if (bin_last == 6'd0 && write_cleared) begin
          run_first_edge = lane_edges - 2;
          write_cleared = 1'b0;
          if (!read_idle_since_reset) begin
            fail("write side restarted before the core side was idle");
          end
        end
        if (!lane_rst_n && reset_edges > (reset_fall_in_window ? 3 : 2)) begin
          fail($sformatf("sample written %0d lane edges into the lane reset", reset_edges));
        end
      end else if (!write_run_last && write_gray == 6'd0) begin
        write_cleared = 1'b1;
      end else if (write_gray != write_gray_last) begin
        fail($sformatf("write pointer moved from %b to %b", write_gray_last, write_gray));
      end
    end
    write_gray_last = write_gray;
    write_run_last = write_run;
  end

  always @(negedge read_run) begin
    read_idle_since_reset = 1'b1;
  end

  always @(negedge lane_rst_n) begin
    realtime next_edge;
    reset_fall_time = $realtime;
    reset_edges = 0;
    next_edge = lane_edge_time + LANE_PERIOD;
    reset_fall_in_window = lane_clock_on && next_edge - $realtime <= WINDOW;
    read_idle_since_reset = !read_run;
  end

  int cut_entry = -1;                       // entry being written when write_run last fell
  int cut_words_written;                    // bad words found at that entry
  int cut_words_other;                      // and at any other

  always @(negedge write_run) begin
    cut_entry = write_bin[4:0];
  end

  // Only the entry being written when write_run fell can be cut in a real
  // circuit. A bad word elsewhere comes from an injection into a register
  // whose input did not change, and is counted apart.
  function automatic string cut_note(input int entry);
    if (entry == cut_entry) begin
      cut_words_written++;
      return ", the entry being written when write_run fell";
    end
    cut_words_other++;
    return ", not the entry being written when write_run fell";
  endfunction

  // CORE SIDE CHECKS
  // Read half a core cycle after each edge. A word leaves the buffer when
  // the read pointer steps: it was taken when a sample follows, else
  // discarded. Its {i, q} must equal the sample last written to that entry,
  // and its frame bit must agree with what seek and stop did with it.

  logic [1:0] mode_register;                // the lane's registered dsk_mode
  logic [1:0] mode_last;
  logic [5:0] read_bin_last;
  bit         read_run_last;
  logic [4:0] written_last [32];
  int         written_edge_last [32];
  int         run_first_edge_last;
  int         next_edge_expected = -1;
  bit         core_model_on;
  int         words_checked;
  int         words_taken;
  int         holds_checked;

  logic       held_seen;
  logic       alive_seen;
  logic [5:0] level_seen;

  always @(posedge core_clk) begin
    mode_register <= dsk_mode;
  end

  always @(negedge core_clk) begin
    if (core_model_on) begin
      if (read_run && !read_run_last) begin
        next_edge_expected = -1;
      end
      if (read_bin != read_bin_last) begin
        if (read_run_last && read_bin == read_bin_last + 6'd1) begin
          int entry;
          entry = read_bin_last[4:0];
          words_checked++;
          if (written_edge_last[entry] != (next_edge_expected < 0 ? run_first_edge_last : next_edge_expected)) begin
            fail($sformatf("entry %0d left the buffer holding the sample of lane edge %0d, expected %0d",
                           entry, written_edge_last[entry],
                           next_edge_expected < 0 ? run_first_edge_last : next_edge_expected));
          end
          next_edge_expected = written_edge_last[entry] + 1;
          if (sample_valid) begin
            words_taken++;
            if (sample_word != written_last[entry][3:0]) begin
              fail($sformatf("entry %0d taken as %h, written as %h (frame %b)%s", entry, sample_word,
                             written_last[entry][3:0], written_last[entry][4], cut_note(entry)));
            end
            if (mode_last == MODE_STOP && written_last[entry][4]) begin
              fail($sformatf("entry %0d taken in stop although its sample is marked%s", entry, cut_note(entry)));
            end
          end else if (mode_last == MODE_SEEK && written_last[entry][4]) begin
            fail($sformatf("entry %0d discarded in seek although its sample is marked%s", entry, cut_note(entry)));
          end
        end else if (!(read_bin == 6'd0 && !read_run)) begin
          fail($sformatf("read pointer jumped from %0d to %0d", read_bin_last, read_bin));
        end
      end
      if (dsk_held && !held_seen && read_run_last && (mode_last == MODE_SEEK || mode_last == MODE_STOP)) begin
        holds_checked++;
        if (!written_last[read_bin_last[4:0]][4]) begin
          fail($sformatf("entry %0d held as a mark, written without one%s", read_bin_last[4:0],
                         cut_note(read_bin_last[4:0])));
        end
      end
      if (st_overflow || st_underflow) begin
        fail($sformatf("buffer error flags overflow %b underflow %b", st_overflow, st_underflow));
      end
    end
    read_bin_last = read_bin;
    read_run_last = read_run;
    mode_last = mode_register;
    written_last = written;
    written_edge_last = written_edge;
    run_first_edge_last = run_first_edge;
    held_seen = dsk_held;
    alive_seen = dsk_alive;
    level_seen = dsk_level;
  end

  // ALIGNMENT
  // As the top does it: seek, release on the held mark with a pop, then pops
  // at most every third cycle while the level covers those in flight; stop
  // at a mark and release again on request; flush a lane that is not alive.
  // While keep_seeking is set a held mark is flushed and the lane seeks
  // again, as after a window that closed without the other lanes, so the
  // lane discards each word in the cycle that it arrives.

  typedef enum {LANE_DEAD, LANE_SEEK, LANE_RUN, LANE_STOP} lane_state_t;

  lane_state_t align_state = LANE_DEAD;
  logic [3:0]  pop_history = 4'd0;
  bit          stop_request;
  bit          seek_request;
  bit          keep_seeking;
  int          releases;

  always @(posedge core_clk) begin
    logic [1:0] mode;
    logic       pop;
    mode = MODE_FLUSH;
    pop = 1'b0;
    unique case (align_state)
      LANE_DEAD: begin
        if (alive_seen) begin
          align_state = LANE_SEEK;
          mode = MODE_SEEK;
        end
      end
      LANE_SEEK: begin
        mode = MODE_SEEK;
        if (!alive_seen) begin
          align_state = LANE_DEAD;
          mode = MODE_FLUSH;
        end else if (held_seen && keep_seeking) begin
          mode = MODE_FLUSH;
        end else if (held_seen) begin
          align_state = LANE_RUN;
          mode = MODE_RUN;
          pop = 1'b1;
          releases++;
        end
      end
      LANE_RUN, LANE_STOP: begin
        if (!alive_seen) begin
          align_state = LANE_DEAD;
        end else if (seek_request) begin
          align_state = LANE_SEEK;
          mode = MODE_SEEK;
          seek_request = 1'b0;
        end else if (align_state == LANE_STOP && held_seen) begin
          align_state = LANE_RUN;
          mode = MODE_RUN;
          pop = 1'b1;
          releases++;
        end else begin
          if (align_state == LANE_RUN && stop_request) begin
            align_state = LANE_STOP;
            stop_request = 1'b0;
          end
          mode = align_state == LANE_STOP ? MODE_STOP : MODE_RUN;
          pop = pop_history[1:0] == 2'b00 && level_seen >= 6'd1 + 6'(pop_history[3]) + 6'(pop_history[2]);
        end
      end
    endcase
    pop_history = {pop_history[2:0], pop};
    dsk_mode <= mode;
    dsk_pop <= pop;
  end

  // Waits until the lane runs and has taken a number of words, or fails.
  task automatic wait_running(input int limit_cycles, input string what);
    realtime limit;
    int      taken;
    limit = $realtime + limit_cycles * LANE_PERIOD;
    taken = words_taken;
    while ($realtime < limit && !(align_state == LANE_RUN && words_taken - taken >= RESUME_WORDS)) begin
      @(posedge core_clk);
      if (align_state != LANE_RUN) begin
        taken = words_taken;
      end
    end
    if (align_state != LANE_RUN || words_taken - taken < RESUME_WORDS) begin
      fail($sformatf("lane not running %0d lane cycles after %s", limit_cycles, what));
    end
  endtask

  // POINTER STEP CASE
  // The reset port falls in one of the lane cycles around the edge at which
  // the write pointer steps from entry to entry + 1: the cycle before it
  // (c = -1), the one that ends with it (c = 0), or one of the two after it
  // while the new pointer crosses. Half of the trials draw the entry (15
  // and 31 most often), the cycle, and a fall inside the injection window
  // or anywhere in the cycle. The other half put the fall inside the window
  // before a step edge that a core edge follows within that window, the
  // only timing at which the pointer can reach the core ahead of write_run.
  // Half of those keep the lane seeking, the only mode in which the core
  // side acts on a word in the cycle that its pointer arrives.

  int trials;
  int window_trials;
  int close_trials;
  int seeking_trials;
  int cycle_trials [4];
  int wide_step_trials;
  int steps_after_fall;                     // steps written after the port fell, c = -1 and 0

  task automatic pointer_step_trial();
    bit      close;
    bit      seeking;
    int      entry;
    int      cycle;
    bit      in_window;
    real     before_edge;
    realtime step_edge;
    realtime fall;
    int      failed_before;

    close = $urandom_range(1);
    seeking = close && $urandom_range(1);
    unique case ($urandom_range(5))
      0, 1: entry = 15;
      2: entry = 31;
      default: entry = $urandom_range(31);
    endcase
    cycle = close ? 0 : $urandom_range(3) - 1;
    in_window = close || $urandom_range(2) == 0;
    before_edge = in_window ? WINDOW * $urandom_range(1, 1000) / 1000.0
                            : LANE_PERIOD * $urandom_range(1, 1000) / 1000.0;

    if (align_state == LANE_RUN && $urandom_range(1)) begin
      stop_request = 1'b1;
    end
    wait_running(RESUME_CYCLES, "the previous trial");
    if (seeking) begin
      seek_request = 1'b1;
      keep_seeking = 1'b1;
      repeat (4) @(posedge lane_clk);
    end
    repeat ($urandom_range(8)) @(posedge lane_clk);
    @(posedge lane_clk);
    #(SAMPLE_DELAY);

    if (close) begin
      real gap;
      step_edge = 0.0;
      for (int k = 2; k < 400 && step_edge == 0.0; k++) begin
        gap = next_core_edge(lane_edge_time + k * LANE_PERIOD) - (lane_edge_time + k * LANE_PERIOD);
        if (gap >= 0.005 && gap <= WINDOW / 2) begin
          step_edge = lane_edge_time + k * LANE_PERIOD;
        end
      end
      if (step_edge == 0.0) begin
        fail("no lane edge with a core edge right after it");
        return;
      end
      gap = next_core_edge(step_edge) - step_edge;
      before_edge = (WINDOW - gap) * $urandom_range(10, 990) / 1000.0;
      entry = (gray_to_bin(write_gray) + int'((step_edge - lane_edge_time) / LANE_PERIOD) - 1) % 32;
    end else begin
      while (!(write_run && write_bin[4:0] == 5'(entry - 2))) begin
        @(posedge lane_clk);
        #(SAMPLE_DELAY);
      end
      step_edge = lane_edge_time + 3 * LANE_PERIOD;
    end
    fall = step_edge + cycle * LANE_PERIOD - before_edge;
    wait_until(fall);
    failed_before = failures.exists(case_name) ? failures[case_name] : 0;
    lane_rst_n = 1'b0;

    trials++;
    window_trials += in_window;
    close_trials += close;
    seeking_trials += seeking;
    cycle_trials[cycle + 1]++;
    wide_step_trials += entry == 15 || entry == 31;

    if (cycle <= 0) begin
      wait_until(step_edge + SAMPLE_DELAY);
      steps_after_fall += gray_to_bin(write_gray) == 6'(entry + 1) || gray_to_bin(write_gray) == 6'(entry + 33);
    end

    wait_until(fall + LANE_RESET + $urandom_range(61094) / 1000.0);
    lane_rst_n = 1'b1;
    keep_seeking = 1'b0;
    wait_running(RESUME_CYCLES, "the reset");
    if (failures.exists(case_name) && failures[case_name] > failed_before) begin
      $display("trial %0d failed: reset port fell %.3f ns before the lane edge ending cycle %0d of the step from entry %0d%s%s",
               trials, before_edge, cycle, entry, close ? ", a core edge right after the step edge" : "",
               seeking ? ", lane seeking" : "");
    end
  endtask

  // STOPPED CLOCK CASE
  // The lane clock stops in its low phase while the lane runs. Nothing of the
  // lane's clock domain may change until the clock runs again. A reset
  // pulse that begins and ends in the stop must not be seen at all. A reset
  // asserted in the stop must act within two lane edges once the clock runs,
  // and is held for four lane cycles of the running clock.

  bit          clock_stopped;
  logic [34:0] stopped_state;
  int          stopped_changes;

  always @(lane_state) begin
    if (clock_stopped) begin
      stopped_changes++;
      fail($sformatf("lane register changed with the lane clock stopped: %h to %h", stopped_state, lane_state));
    end
  end

  task automatic stop_lane_clock();
    realtime stop_time;
    @(posedge lane_clk);
    lane_clock_on = 1'b0;
    stop_time = lane_edge_time + LANE_PERIOD;
    wait_until(stop_time + 0.1);
    if (!write_run) begin
      fail("write side not running when the clock stopped");
    end
    stopped_state = lane_state;
    clock_stopped = 1'b1;
  endtask

  // Returns after the second lane edge of the running clock.
  task automatic restart_lane_clock();
    int restart_edge;
    clock_stopped = 1'b0;
    restart_edge = lane_edges;
    lane_clock_on = 1'b1;
    wait (lane_edges == restart_edge + 2);
    #(SAMPLE_DELAY);
  endtask

  task automatic stopped_clock_run();
    wait_running(RESUME_CYCLES, "the last pointer step trial");
    stop_lane_clock();
    #(20.0 + $urandom_range(200000) / 1000.0);
    lane_rst_n = 1'b0;
    #(LANE_RESET + $urandom_range(100000) / 1000.0);
    lane_rst_n = 1'b1;
    #(20.0 + $urandom_range(100000) / 1000.0);
    restart_lane_clock();
    @(posedge lane_clk);
    #(SAMPLE_DELAY);
    if (!write_run || lane_reset_chain != 2'b11) begin
      fail("reset pulse inside the clock stop was seen after the clock restarted");
    end

    wait_running(RESUME_CYCLES, "the clock restarted");
    stop_lane_clock();
    #(20.0 + $urandom_range(200000) / 1000.0);
    lane_rst_n = 1'b0;
    #(LANE_RESET + $urandom_range(100000) / 1000.0);
    restart_lane_clock();
    if (write_run || lane_reset_chain[1]) begin
      fail("lane reset not in effect two lane edges after the clock restarted");
    end
    repeat (2) @(posedge lane_clk);
    #($urandom_range(30547) / 1000.0);
    lane_rst_n = 1'b1;
  endtask

  // STIMULUS

  int trials_wanted;
  int changes_before;

  // The monitor's own assertion counts as a check of the case.
  function automatic void check_monitor(input int changes_at_start);
    if (monitor.async_changes > changes_at_start) begin
      fail($sformatf("%0d changes of listed sources off their clock edges", monitor.async_changes - changes_at_start), 1'b1);
    end
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("trials=%d", trials_wanted)) begin
      trials_wanted = 200;
    end
    frame_phase = $urandom_range(FRAME - 1);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_i = 2'd0;
    lane_q = 2'd0;
    lane_frame = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = 3'd0;
    cfg_data = 16'd0;
    cmd_valid = 1'b0;
    cmd_beat = 2'd0;
    cmd_data = 16'd0;
    snap_hold = 1'b0;
    snap_end = 10'd0;
    dsk_mode = MODE_FLUSH;
    dsk_pop = 1'b0;

    // RESETS FROM A RANDOM START
    // The lane's own assertions judge a random state until the
    // synchronized resets reach it, two edges after the ports fall.
    $assertoff(0, dut);
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #1;
    $display("FIGURE rdc_lane_start_state %h", lane_state);
    #(LANE_RESET + $urandom_range(30547) / 1000.0);
    $asserton(0, dut);
    core_rst_n = 1'b1;
    #($urandom_range(30547) / 1000.0);
    lane_rst_n = 1'b1;
    lane_model_on = 1'b1;
    @(posedge read_run);
    core_model_on = 1'b1;
    late_capture_on = 1'b1;
    monitor.armed = 1'b1;
    wait_running(RESUME_CYCLES, "the first resets");

    case_name = "rdc_lane_step";
    changes_before = monitor.async_changes;
    repeat (trials_wanted) begin
      pointer_step_trial();
    end
    wait_running(RESUME_CYCLES, "the last pointer step trial");
    check_monitor(changes_before);

    case_name = "rdc_lane_stopped";
    changes_before = monitor.async_changes;
    stopped_clock_run();
    wait_running(RESUME_CYCLES, "the reset with the clock stopped");
    check_monitor(changes_before);

    // VERDICT
    $display("FIGURE rdc_lane_trials %0d", trials);
    $display("FIGURE rdc_lane_window_trials %0d", window_trials);
    $display("FIGURE rdc_lane_close_trials %0d", close_trials);
    $display("FIGURE rdc_lane_seeking_trials %0d", seeking_trials);
    $display("FIGURE rdc_lane_trials_by_cycle %0d %0d %0d %0d", cycle_trials[0], cycle_trials[1], cycle_trials[2],
             cycle_trials[3]);
    $display("FIGURE rdc_lane_wide_steps %0d", wide_step_trials);
    $display("FIGURE rdc_lane_steps_after_fall %0d", steps_after_fall);
    $display("FIGURE rdc_lane_words_checked %0d", words_checked);
    $display("FIGURE rdc_lane_words_taken %0d", words_taken);
    $display("FIGURE rdc_lane_marks_checked %0d", holds_checked);
    $display("FIGURE rdc_lane_releases %0d", releases);
    $display("FIGURE rdc_lane_stopped_changes %0d", stopped_changes);
    $display("FIGURE rdc_lane_late_captures %0d", late_captures);
    $display("FIGURE rdc_lane_cut_words_written %0d", cut_words_written);
    $display("FIGURE rdc_lane_cut_words_elsewhere %0d", cut_words_other);
    verdict("rdc_lane_start", "from the random start state through the first resets", 1);
    verdict("rdc_lane_step", $sformatf("lane reset at %0d pointer steps, %0d inside the %.1f ns window",
                                       trials, window_trials, WINDOW), trials > 0 && window_trials > 0 && close_trials > 0);
    verdict("rdc_lane_stopped", "lane reset pulse inside a clock stop, and a lane reset asserted in one", 1);
    if (failures.size() == 0) begin
      $display("PASS rdc_lane: every word taken was written whole, and the lane ran again after each reset");
    end else begin
      $display("FAIL rdc_lane: %0d cases failed", failures.size());
      $fatal(1, "rdc_lane");
    end
    $finish;
  end

  task automatic verdict(input string name, input string what, input bit ran);
    if (!ran) begin
      case_name = name;
      fail("the case did not run", 1'b1);
    end
    if (failures.exists(name)) begin
      $display("FAIL %s: %s, %0d failed checks", name, what, failures[name]);
    end else begin
      $display("PASS %s: %s", name, what);
    end
  endtask

endmodule
