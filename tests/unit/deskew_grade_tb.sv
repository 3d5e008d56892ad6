// Unit testbench of alignment, rejoin and seek limit at a core period given at run time, marks 16 samples apart at the worst phase.
`timescale 1ps/1ps
module deskew_grade_tb;

    localparam int FRAME        = 400;             // samples between marks in this test
    localparam int LANE_PERIOD  = 30547;           // ps
    localparam int LATE_PHASE   = LANE_PERIOD - 200;
    localparam int MARGIN       = 300;             // ps kept between a pointer change and a core edge
    localparam int REJOIN_FRAME = 4;               // frame of the first marks after the lane reset

    // CASE AND VERDICT

    string  case_name = "first_15";
    int     core_period = 8695;                    // ps
    int     failed_checks = 0;
    int     failures [string];
    longint core_edge = 0;
    bit     verbose = 1'b0;

    function automatic void fail(input string check_name, input string detail);
        if (!failures.exists(check_name)) begin
            failures[check_name] = 0;
            failed_checks++;
            $display("FAIL %s %s at cycle %0d: %s", case_name, check_name, core_edge, detail);
        end
        failures[check_name]++;
    endfunction

    // LANE SETTINGS

    // Lane n samples at LANE_START + clock_offset[n] + k x LANE_PERIOD, marks
    // sample k when k - skew[n] - mark_base is a multiple of FRAME, and its
    // write pointer reaches the synchronizers gray_delay[n] after the edge.
    // The late lanes lag by nearly a whole lane period, and their pointers
    // take the slowest Gray bit that the specification allows, 0.8 of the
    // core period, which stands for the crossing's share of the phase.
    localparam longint LANE_START = 20000;
    localparam longint CORE_START = 1000;

    int         clock_offset [4] = '{0, 0, 0, 0};
    int         skew [4] = '{0, 0, 0, 0};
    int         rejoin_skew = 0;                   // lane 3 after its reset
    int         gray_delay [4] = '{0, 0, 0, 0};
    longint     mark_base = 64'h7FFF_FFFF;
    logic [3:0] marks_on = 4'hF;
    logic [3:0] first_mark_off = 4'h0;
    int         early_lane = 0;
    int         late_lane = 2;
    int         late_skew = 16;                    // skew of late_lane

    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("core_period=%d", core_period));
        verbose = $test$plusargs("verbose");
        case (case_name)
            "first_15", "first_16": begin
                late_skew    = (case_name == "first_16") ? 16 : 15;
                clock_offset = '{0, 0, LATE_PHASE, LATE_PHASE};
                gray_delay   = '{0, 0, slowest_gray(), slowest_gray()};
                skew         = '{0, 0, late_skew, late_skew};
            end
            "rejoin_16": begin
                // lane 3 comes back from its reset with its marks 16 samples ahead
                clock_offset = '{LATE_PHASE, LATE_PHASE, LATE_PHASE, 0};
                gray_delay   = '{slowest_gray(), slowest_gray(), slowest_gray(), 0};
                skew         = '{16, 16, 16, 16};
                early_lane   = 3;
                late_lane    = 0;
            end
            "seek": begin
                // lane 1 misses its first mark, lane 2 has none
                first_mark_off[1] = 1'b1;
                marks_on[2]       = 1'b0;
            end
            default: begin
                $fatal(1, "FAIL deskew_grade_tb: unknown case %s", case_name);
            end
        endcase
    end

    function automatic int slowest_gray();
        return (core_period * 8) / 10 - 1;
    endfunction

    // WORST PHASE

    // Time at which the mark of lane n in frame f reaches its synchronizers:
    // the front end drives sample k after edge k, the pin register takes it
    // at edge k + 1, and the write pointer moves at edge k + 2.
    function automatic longint mark_arrival(input int n, input int lane_skew, input longint base, input int f);
        return LANE_START + clock_offset[n] + (base + lane_skew + longint'(f) * FRAME + 2) * LANE_PERIOD + gray_delay[n];
    endfunction

    function automatic longint seen_edge(input longint arrival);
        return (arrival - CORE_START) / core_period + 1;
    endfunction

    function automatic longint edge_phase(input longint arrival);
        return (arrival - CORE_START) % core_period;
    endfunction

    function automatic longint worst_cycles(input longint apart);
        return (apart + core_period - 1) / core_period;
    endfunction

    // The first base from start at which the synchronizers see the marks of
    // the early and late lanes the most whole core cycles apart, with neither
    // pointer within MARGIN of a core edge.
    function automatic longint worst_base(input longint start, input int early_skew, input int f);
        for (longint base = start; base < start + 4 * core_period; base++) begin
            longint early = mark_arrival(early_lane, early_skew, base, f);
            longint late = mark_arrival(late_lane, late_skew, base, f);
            if (edge_phase(early) >= MARGIN && edge_phase(late) >= MARGIN &&
                edge_phase(early) <= core_period - MARGIN && edge_phase(late) <= core_period - MARGIN &&
                seen_edge(late) - seen_edge(early) == worst_cycles(late - early)) begin
                return base;
            end
        end
        $fatal(1, "FAIL deskew_grade_tb %s: no base with the worst phase", case_name);
        return start;
    endfunction

    // CLOCKS

    logic       core_clk = 1'b0;
    logic [3:0] lane_clk = 4'h0;

    initial begin
        #(CORE_START);
        forever begin
            core_clk = 1'b1;
            core_edge++;
            #(core_period / 2);
            core_clk = 1'b0;
            #(core_period - core_period / 2);
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_clock
        initial begin
            #1;
            #(LANE_START + clock_offset[n] - 1);
            forever begin
                lane_clk[n] = 1'b1;
                #(LANE_PERIOD / 2);
                lane_clk[n] = 1'b0;
                #(LANE_PERIOD - LANE_PERIOD / 2);
            end
        end
    end

    // RESETS

    logic       core_rst_raw_n = 1'b0;
    logic [3:0] lane_rst_raw_n = 4'h0;
    logic       core_rst_n;
    logic [3:0] lane_core_rst_n;
    logic [3:0] lane_rst_n;

    reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_raw_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

    // LANES

    logic [7:0]  dsk_mode;
    logic [3:0]  dsk_pop;
    logic [3:0]  dsk_held;
    logic [23:0] dsk_level;
    logic [3:0]  dsk_alive;
    logic [3:0]  st_overflow;
    logic [3:0]  st_underflow;
    logic        cfg_valid = 1'b0;
    logic [15:0] cfg_data = 16'd0;
    logic [3:0]  sample_valid;
    logic [3:0]  sample_code [4];
    logic [15:0] sample_time [4];
    logic [3:0]  read_run_all;
    longint      sample_index [4] = '{0, 0, 0, 0};

    function automatic logic [3:0] sample_value(input longint k);
        return 4'((k * 7 + 3) ^ (k >>> 3));
    endfunction

    for (genvar n = 0; n < 4; n++) begin : g_lane
        logic [1:0]   lane_i;
        logic [1:0]   lane_q;
        logic         lane_frame = 1'b0;
        logic [159:0] buffer_words;
        logic [5:0]   write_gray;
        logic [5:0]   write_gray_late;
        logic         write_run;
        logic         overflow;
        logic [5:0]   read_gray;
        logic         read_run;
        logic         sample_first;

        assign read_run_all[n] = read_run;

        // Front end: sample k is driven 5 ns after edge k
        always @(posedge lane_clk[n]) begin
            automatic longint k = sample_index[n];
            automatic longint offset = k - skew[n] - mark_base;
            sample_index[n] <= k + 1;
            #5000;
            {lane_i, lane_q} <= sample_value(k - skew[n]);
            lane_frame <= marks_on[n] && offset >= 0 && (offset % FRAME) == 0 && !(first_mark_off[n] && offset == 0);
        end

        always @(write_gray) begin
            write_gray_late <= #(gray_delay[n]) write_gray;
        end

        reset_sync u_lane_reset (.clk(lane_clk[n]), .rst_n_in(lane_rst_raw_n[n]), .test_mode(1'b0), .rst_n_out(lane_rst_n[n]));
        reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_raw_n), .test_mode(1'b0), .rst_n_out(lane_core_rst_n[n]));

        lane_capture u_capture (
            .lane_clk(lane_clk[n]), .lane_rst_n(lane_rst_n[n]), .core_rst_n(lane_core_rst_n[n]),
            .lane_i, .lane_q, .lane_frame,
            .read_gray, .read_run, .buffer_words, .write_gray, .write_run, .overflow
        );

        elastic_read u_read (
            .core_clk, .core_rst_n(lane_core_rst_n[n]),
            .cfg_valid, .cfg_addr(3'd4), .cfg_data,
            .dsk_mode(dsk_mode[2*n +: 2]), .dsk_pop(dsk_pop[n]), .dsk_held(dsk_held[n]),
            .dsk_level(dsk_level[6*n +: 6]), .dsk_alive(dsk_alive[n]),
            .st_overflow(st_overflow[n]), .st_underflow(st_underflow[n]),
            .buffer_words, .write_gray(write_gray_late), .write_run, .overflow, .read_gray, .read_run,
            .sample_valid(sample_valid[n]), .sample_first,
            .sample_i(sample_code[n][3:2]), .sample_q(sample_code[n][1:0]),
            .sample_time(sample_time[n])
        );
    end

    // ALIGNMENT

    logic        release_cfg_valid;
    logic [15:0] release_cfg_data;
    logic        release_cfg_ready = 1'b1;
    logic [31:0] timestamp;
    logic        timestamp_restart;
    logic        aligned;
    logic [3:0]  lane_active;
    logic [3:0]  lane_dead;
    logic [3:0]  lane_nomark;

    // The grade's values are the top's parameters, given as defines. Without
    // them the unit keeps its own defaults, as the 1.5 top instantiates it.
    deskew_control #(
`ifdef DESKEW_WINDOW_CYCLES
        .WINDOW_CYCLES        (`DESKEW_WINDOW_CYCLES),
        .SEEK_LIMIT_SIXTEENTHS(`SEEK_LIMIT_SIXTEENTHS)
`endif
    ) u_control (
        .core_clk, .core_rst_n, .lane_enable(4'hF), .align_restart(1'b0), .frame_period(18'(FRAME)), .timestamp_start(32'd0),
        .dsk_held, .dsk_level, .dsk_alive, .dsk_mode, .dsk_pop,
        .release_cfg_valid, .release_cfg_data, .release_cfg_ready,
        .timestamp, .timestamp_restart, .aligned, .lane_active, .lane_dead, .lane_nomark
    );

    // The top merges the release time onto the lanes' configuration bus
    always @(posedge core_clk) begin
        cfg_valid <= release_cfg_valid && release_cfg_ready;
        cfg_data  <= release_cfg_data;
    end

    // HISTORY

    logic [3:0] held_last = 4'h0;
    logic [7:0] mode_last = 8'hFF;
    logic [3:0] active_last = 4'h0;
    logic [3:0] nomark_last = 4'h0;
    int         alive_cycles [4] = '{0, 0, 0, 0};
    longint     held_rise [4] = '{0, 0, 0, 0};
    longint     seek_start [4] = '{0, 0, 0, 0};
    longint     nomark_rise [4] = '{0, 0, 0, 0};
    bit         marks_set = 1'b0;
    bit         holds_open = 1'b0;                 // record the next rise of dsk_held

    always @(posedge core_clk) begin
        held_last   <= dsk_held;
        mode_last   <= dsk_mode;
        active_last <= lane_active;
        nomark_last <= lane_nomark;
        for (int n = 0; n < 4; n++) begin
            alive_cycles[n] <= dsk_alive[n] ? alive_cycles[n] + 1 : 0;
            if (holds_open && dsk_held[n] && !held_last[n] && held_rise[n] == 0) held_rise[n] <= core_edge;
            if (dsk_mode[2*n +: 2] == 2'd1 && seek_start[n] == 0) seek_start[n] <= core_edge;
            if (lane_nomark[n] && !nomark_last[n]) nomark_rise[n] <= core_edge;
        end
        if (verbose) begin
            for (int n = 0; n < 4; n++) begin
                if (dsk_held[n] && !held_last[n]) $display("cycle %0d: lane %0d held, level %0d", core_edge, n, dsk_level[6*n +: 6]);
                if (dsk_mode[2*n +: 2] != mode_last[2*n +: 2]) $display("cycle %0d: lane %0d mode %0d", core_edge, n, dsk_mode[2*n +: 2]);
            end
            if (lane_active != active_last) $display("cycle %0d: active %b", core_edge, lane_active);
            if (lane_nomark != nomark_last) $display("cycle %0d: nomark %b", core_edge, lane_nomark);
        end
    end

    // CHECKS

    // A window closes without a release only when a lane's marks are more
    // than the specification's 16 samples from the others', so here a lane
    // that goes from seek or stop to flush while alive is a fault.
    always @(posedge core_clk) begin
        if (marks_set && case_name != "seek") begin
            for (int n = 0; n < 4; n++) begin
                if (alive_cycles[n] > 20 && dsk_mode[2*n +: 2] == 2'd3 &&
                    (mode_last[2*n +: 2] == 2'd1 || mode_last[2*n +: 2] == 2'd2)) begin
                    fail("window", $sformatf("lane %0d flushed from mode %0d, held %b, active %b",
                                             n, mode_last[2*n +: 2], dsk_held, lane_active));
                end
            end
        end
    end

    // Active lanes pop the same sample in the same cycle
    int   stable_cycles = 0;
    int   checked = 0;
    logic [3:0] stable_active = 4'h0;

    always @(posedge core_clk) begin
        if (lane_active != stable_active) begin
            stable_active <= lane_active;
            stable_cycles <= 0;
        end else begin
            stable_cycles <= stable_cycles + 1;
        end
        if (stable_cycles > 8 && stable_active != 4'h0) begin
            int reference = -1;
            for (int n = 0; n < 4; n++) begin
                if (stable_active[n] && dsk_alive[n] && read_run_all[n]) begin
                    if (reference < 0) begin
                        reference = n;
                    end else if (sample_valid[n] != sample_valid[reference] ||
                                 (sample_valid[n] && (sample_code[n] != sample_code[reference] ||
                                                      sample_time[n] != sample_time[reference]))) begin
                        fail("lock_step", $sformatf("lane %0d (%b %h %0d) differs from lane %0d (%b %h %0d)", n,
                                                    sample_valid[n], sample_code[n], sample_time[n], reference,
                                                    sample_valid[reference], sample_code[reference], sample_time[reference]));
                    end
                end
            end
            if (reference >= 0 && sample_valid[reference]) checked++;
        end
        if (core_rst_n && (st_overflow != 4'h0 || st_underflow != 4'h0)) begin
            fail("flow", $sformatf("overflow %b underflow %b", st_overflow, st_underflow));
        end
    end

    // STIMULUS

    task automatic cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic until_sample(input int n, input longint index);
        while (sample_index[n] < index) @(posedge lane_clk[n]);
    endtask

    // Holds of the marks in frame f of the early and late lanes must come at
    // least the worst number of core cycles apart, or the bench missed its phase.
    task automatic check_phase(input int early_skew, input int f);
        longint apart = mark_arrival(late_lane, late_skew, mark_base, f) - mark_arrival(early_lane, early_skew, mark_base, f);
        longint held_apart = held_rise[late_lane] - held_rise[early_lane];
        $display("%s: marks %0d ps apart at the synchronizers (%0d core cycles at the worst phase), held %0d cycles apart",
                 case_name, apart, worst_cycles(apart), held_apart);
        if (held_rise[late_lane] == 0 || held_rise[early_lane] == 0 || held_apart < worst_cycles(apart)) begin
            $fatal(1, "FAIL deskew_grade_tb %s: the holds are not at the worst phase", case_name);
        end
    endtask

    longint base_start;

    initial begin
        #200_000;
        lane_rst_raw_n = 4'hF;
        core_rst_raw_n = 1'b1;
        fork
            wait (dsk_mode == 8'h55 && dsk_alive == 4'hF);
            cycles(2000);
        join_any
        disable fork;
        if (!(dsk_mode == 8'h55 && dsk_alive == 4'hF)) begin
            $fatal(1, "FAIL deskew_grade_tb %s: lanes not seeking after the reset", case_name);
        end

        // first marks well after every lane seeks
        base_start = sample_index[0] + ((case_name == "seek") ? (FRAME * 8) / 10 : 100);

        case (case_name)
            "first_15", "first_16": begin
                mark_base  = worst_base(base_start, skew[early_lane], 0);
                holds_open = 1'b1;
                marks_set  = 1'b1;
                until_sample(0, mark_base + late_skew + FRAME / 2);
                check_phase(skew[early_lane], 0);
                if (lane_active != 4'hF) begin
                    fail("first_frame", $sformatf("active %b half a frame after the first marks", lane_active));
                end
                until_sample(0, mark_base + late_skew + 3 * FRAME);
            end

            "rejoin_16": begin
                mark_base = worst_base(base_start, rejoin_skew, REJOIN_FRAME);
                marks_set = 1'b1;
                until_sample(0, mark_base + late_skew + FRAME / 2);
                if (lane_active != 4'hF) begin
                    fail("first_frame", $sformatf("active %b half a frame after the first marks", lane_active));
                end

                // lane 3 reset a quarter frame after a mark, its next mark in REJOIN_FRAME
                until_sample(3, mark_base + skew[3] + (REJOIN_FRAME - 1) * FRAME + FRAME / 4);
                lane_rst_raw_n[3] = 1'b0;
                skew[3] = rejoin_skew;
                repeat (4) @(posedge lane_clk[3]);
                lane_rst_raw_n[3] = 1'b1;
                held_rise  = '{0, 0, 0, 0};
                cycles(40);
                if (lane_active != 4'h7) begin
                    fail("drop", $sformatf("active %b after the reset of lane 3", lane_active));
                end
                holds_open = 1'b1;
                until_sample(0, mark_base + late_skew + REJOIN_FRAME * FRAME + FRAME / 2);
                check_phase(rejoin_skew, REJOIN_FRAME);
                if (lane_active != 4'hF) begin
                    fail("rejoin", $sformatf("active %b half a frame after the first marks of lane 3", lane_active));
                end
                until_sample(0, mark_base + late_skew + (REJOIN_FRAME + 2) * FRAME);
            end

            "seek": begin
                // seeks of 1.8 frames (lane 1) and of no end (lane 2)
                mark_base = base_start;
                marks_set = 1'b1;
                until_sample(0, mark_base + 3 * FRAME + FRAME / 2);
                for (int n = 0; n < 4; n++) begin
                    if (nomark_rise[n] != 0) begin
                        real frames = real'(nomark_rise[n] - seek_start[n]) * core_period / LANE_PERIOD / FRAME;
                        $display("seek: lane %0d flagged after %.3f frames of seeking", n, frames);
                        if (n != 2 || frames < 2.0) begin
                            fail("nomark_early", $sformatf("lane %0d flagged after %.3f frames", n, frames));
                        end else if (frames > 2.1) begin
                            fail("nomark_late", $sformatf("lane %0d flagged after %.3f frames", n, frames));
                        end
                    end
                end
                if (lane_nomark != 4'b0100) begin
                    fail("nomark", $sformatf("nomark %b, expected 0100", lane_nomark));
                end
                if (lane_active != 4'b1011) begin
                    fail("seek_alignment", $sformatf("active %b, expected 1011", lane_active));
                end
            end

            default: begin
            end
        endcase

        if (checked < 500) begin
            fail("lock_step", $sformatf("only %0d lock-step samples checked", checked));
        end
        $display("%s: %0d cycles of %0d ps, active %b, nomark %b, %0d lock-step samples", case_name, core_edge,
                 core_period, lane_active, lane_nomark, checked);
        if (failed_checks == 0) begin
            $display("PASS deskew_grade_tb %s", case_name);
        end else begin
            $display("FAIL deskew_grade_tb %s: %0d checks failed", case_name, failed_checks);
        end
        $finish;
    end

    initial begin
        #400_000_000;
        $display("FAIL deskew_grade_tb %s: time-out", case_name);
        $finish;
    end

endmodule
