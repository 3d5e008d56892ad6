// Alignment of four lanes: start-up skew, start between marks, rejoin, stopped clock, missing marks, start value.
`timescale 1ps/1ps
module deskew_control_tb;

    localparam int FRAME = 400;            // samples between marks in this test

    // CLOCKS

    logic       core_clk = 1'b0;
    logic [3:0] lane_clk;
    logic [3:0] lane_clock_on = 4'hF;
    int         seed;
    int         test_case;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("case=%d", test_case)) test_case = 0;
        void'($urandom(seed));
        #($urandom_range(0, 8000));
        forever #4348 core_clk = ~core_clk;
    end

    // A front end keeps its sample count while its clock is held off
    logic [3:0] lane_clk_free = 4'd0;

    for (genvar n = 0; n < 4; n++) begin : g_clock
        initial begin
            #($urandom_range(0, 30547));
            forever #15274 lane_clk_free[n] = ~lane_clk_free[n];
        end
        assign lane_clk[n] = lane_clk_free[n] & lane_clock_on[n];
    end

    // RESETS

    logic       core_rst_raw_n = 1'b0;
    logic [3:0] lane_rst_raw_n = 4'd0;
    logic       core_rst_n;
    logic [3:0] lane_core_rst_n;
    logic [3:0] lane_rst_n;

    reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_raw_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

    // FRONT ENDS

    int          skew [4];
    logic [3:0]  marks_on = 4'hF;
    int          source_index [4];
    logic [1:0]  lane_i [4];
    logic [1:0]  lane_q [4];
    logic [3:0]  lane_frame;

    function automatic logic [3:0] sample_code(input int k);
        return 4'((k * 7 + 3) ^ (k >>> 3));
    endfunction

    // LANES AND CONTROL

    logic [7:0]  dsk_mode;
    logic [3:0]  dsk_pop;
    logic [3:0]  dsk_held;
    logic [23:0] dsk_level;
    logic [3:0]  dsk_alive;
    logic [3:0]  st_overflow;
    logic [3:0]  st_underflow;
    logic [3:0]  overflow_seen = 4'd0;     // the lanes give one-cycle events
    logic [3:0]  underflow_seen = 4'd0;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            overflow_seen  <= overflow_seen | st_overflow;
            underflow_seen <= underflow_seen | st_underflow;
        end
    end
    logic        cfg_valid = 1'b0;
    logic [15:0] cfg_data = 16'd0;
    logic        release_cfg_valid;
    logic [15:0] release_cfg_data;
    logic        release_cfg_ready = 1'b1;
    logic [31:0] timestamp;
    logic        timestamp_restart;
    logic [31:0] timestamp_start = 32'd0;
    logic        aligned;
    logic [3:0]  lane_active;
    logic [3:0]  lane_dead;
    logic [3:0]  lane_nomark;
    logic        align_restart = 1'b0;
    logic [3:0]  lane_enable = 4'hF;
    logic [3:0]  sample_valid;
    logic [3:0]  sample_first;
    logic [3:0]  sample_code_out [4];
    logic [15:0] sample_time [4];
    logic [3:0]  read_run_all;

    for (genvar n = 0; n < 4; n++) begin : g_lane
        logic [159:0] buffer_words;
        logic [5:0]   write_gray;
        logic         write_run;
        logic         overflow;
        logic [5:0]   read_gray;
        logic         read_run;

        initial source_index[n] = 0;
        assign read_run_all[n] = read_run;

        always @(posedge lane_clk_free[n]) begin
            source_index[n] <= source_index[n] + 1;
        end

        always @(posedge lane_clk[n]) begin
            #5000;
            {lane_i[n], lane_q[n]} <= sample_code(source_index[n] - skew[n]);
            lane_frame[n]          <= marks_on[n] && ((source_index[n] - skew[n]) % FRAME) == 0;
        end

        reset_sync u_lane_reset (.clk(lane_clk[n]), .rst_n_in(lane_rst_raw_n[n]), .test_mode(1'b0), .rst_n_out(lane_rst_n[n]));
        reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_raw_n), .test_mode(1'b0), .rst_n_out(lane_core_rst_n[n]));

        lane_capture u_capture (
            .lane_clk(lane_clk[n]), .lane_rst_n(lane_rst_n[n]), .core_rst_n(lane_core_rst_n[n]),
            .lane_i(lane_i[n]), .lane_q(lane_q[n]), .lane_frame(lane_frame[n]),
            .read_gray, .read_run, .buffer_words, .write_gray, .write_run, .overflow
        );

        elastic_read u_read (
            .core_clk, .core_rst_n(lane_core_rst_n[n]),
            .cfg_valid, .cfg_addr(3'd4), .cfg_data,
            .dsk_mode(dsk_mode[2*n +: 2]), .dsk_pop(dsk_pop[n]), .dsk_held(dsk_held[n]),
            .dsk_level(dsk_level[6*n +: 6]), .dsk_alive(dsk_alive[n]),
            .st_overflow(st_overflow[n]), .st_underflow(st_underflow[n]),
            .buffer_words, .write_gray, .write_run, .overflow, .read_gray, .read_run,
            .sample_valid(sample_valid[n]), .sample_first(sample_first[n]),
            .sample_i(sample_code_out[n][3:2]), .sample_q(sample_code_out[n][1:0]),
            .sample_time(sample_time[n])
        );
    end

    deskew_control u_control (
        .core_clk, .core_rst_n, .lane_enable, .align_restart, .frame_period(18'(FRAME)), .timestamp_start,
        .dsk_held, .dsk_level, .dsk_alive, .dsk_mode, .dsk_pop,
        .release_cfg_valid, .release_cfg_data, .release_cfg_ready,
        .timestamp, .timestamp_restart, .aligned, .lane_active, .lane_dead, .lane_nomark
    );

    // The top merges the release time onto the lanes' configuration bus
    always @(posedge core_clk) begin
        release_cfg_ready <= ($urandom_range(0, 3) != 0);
        cfg_valid <= release_cfg_valid && release_cfg_ready;
        cfg_data  <= release_cfg_data;
    end

    // CHECKS

    int   errors = 0;
    int   checked = 0;
    logic [3:0]  stable_active = 4'd0;
    int          stable_cycles = 0;
    logic [15:0] last_time [4];
    logic [3:0]  time_known = 4'd0;

    always @(posedge core_clk) begin
        if (lane_active != stable_active) begin
            stable_active <= lane_active;
            stable_cycles <= 0;
        end else begin
            stable_cycles <= stable_cycles + 1;
        end
    end

    // Active lanes pop the same sample in the same cycle
    always @(posedge core_clk) begin
        if (stable_cycles > 8 && stable_active != 4'd0) begin
            int reference = -1;
            for (int n = 0; n < 4; n++) begin
                if (stable_active[n] && dsk_alive[n] && read_run_all[n]) begin
                    if (reference < 0) begin
                        reference = n;
                    end else if (sample_valid[n] != sample_valid[reference] ||
                                 (sample_valid[n] && (sample_code_out[n] != sample_code_out[reference] ||
                                                      sample_time[n] != sample_time[reference]))) begin
                        $display("%t ERROR lane %0d (%b %h %0d) differs from lane %0d (%b %h %0d)", $time, n,
                                 sample_valid[n], sample_code_out[n], sample_time[n], reference,
                                 sample_valid[reference], sample_code_out[reference], sample_time[reference]);
                        errors++;
                    end
                end
            end
            if (reference >= 0 && sample_valid[reference]) checked++;
        end
    end

    // A lane that stays active counts its samples without a gap, across every release
    always @(posedge core_clk) begin
        for (int n = 0; n < 4; n++) begin
            if (!lane_active[n]) begin
                time_known[n] <= 1'b0;
            end else if (sample_valid[n]) begin
                if (time_known[n] && sample_time[n] != last_time[n] + 16'd1) begin
                    $display("%t ERROR lane %0d time %0d after %0d", $time, n, sample_time[n], last_time[n]);
                    errors++;
                end
                last_time[n]  <= sample_time[n];
                time_known[n] <= 1'b1;
            end
        end
    end

    // An initial release gives the marks the start value as their time
    logic [31:0] start_expected = 32'd0;
    int          restarts = 0;
    logic        wrap_seen = 1'b0;
    logic [31:0] timestamp_last = 32'd0;

    always @(posedge core_clk) begin
        for (int n = 0; n < 4; n++) begin
            if (sample_first[n] && u_control.initial_release && sample_time[n] != start_expected[15:0]) begin
                $display("%t ERROR lane %0d released at time %0d, expected %0d", $time, n, sample_time[n],
                         start_expected[15:0]);
                errors++;
            end
        end
    end

    // The timestamp restarts at the start value and otherwise steps by one
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            timestamp_last <= timestamp;
            if (timestamp_restart) begin
                restarts <= restarts + 1;
                if (timestamp != start_expected) begin
                    $display("%t ERROR timestamp restarted at %h, expected %h", $time, timestamp, start_expected);
                    errors++;
                end
            end else if (timestamp != timestamp_last && timestamp != timestamp_last + 32'd1) begin
                $display("%t ERROR timestamp %h after %h", $time, timestamp, timestamp_last);
                errors++;
            end else if (timestamp == 32'd0 && timestamp_last == 32'hFFFF_FFFF) begin
                wrap_seen <= 1'b1;
            end
        end
    end

    // A sample leaves a running lane with the timestamp of its cycle as its time
    always @(posedge core_clk) begin
        for (int n = 0; n < 4; n++) begin
            if (stable_cycles > 8 && stable_active[n] && sample_valid[n] && sample_time[n] != timestamp[15:0]) begin
                $display("%t ERROR lane %0d sample time %0d at timestamp %h", $time, n, sample_time[n], timestamp);
                errors++;
            end
        end
    end

    // STIMULUS

    task automatic cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic expect_active(input logic [3:0] lanes, input int limit, input string what);
        int waited = 0;
        while (!(lane_active == lanes && stable_cycles > 20) && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        if (lane_active != lanes) begin
            $display("%t ERROR %s: active %b, expected %b", $time, what, lane_active, lanes);
            errors++;
        end else begin
            $display("%t %s: active %b after %0d cycles", $time, what, lane_active, waited);
        end
    endtask

    int start_cycle;
    int core_cycle = 0;

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    initial begin
        for (int n = 0; n < 4; n++) skew[n] = $urandom_range(0, 16);
        if (test_case == 1 || test_case == 2) begin
            skew = '{0, 0, 16, 16};
            if (test_case == 2) skew = '{0, 0, 0, 16};
        end
        if (test_case == 4) marks_on[1] = 1'b0;
        if (test_case == 5) begin
            // a few hundred samples before the wrap, with low bits that are not a word boundary
            timestamp_start = 32'hFFFF_FF00 | 32'($urandom_range(1, 255));
            start_expected  = timestamp_start;
        end

        repeat (3) @(posedge core_clk);
        lane_rst_raw_n = 4'hF;
        if (test_case == 1) begin
            // release the resets between the marks of lanes 0 and 3
            while (((source_index[0] + FRAME - 8) % FRAME) != 0) @(posedge lane_clk[0]);
        end
        core_rst_raw_n = 1'b1;
        start_cycle = core_cycle;

        case (test_case)
            0: begin
                expect_active(4'hF, 4 * FRAME * 4, "initial alignment");
                cycles(3000);
                align_restart <= 1'b1;
                @(posedge core_clk);
                align_restart <= 1'b0;
                expect_active(4'hF, 4 * FRAME * 4, "alignment after restart");
                cycles(3000);
            end
            1: begin
                expect_active(4'hF, 3 * FRAME * 4, "alignment started between marks");
                cycles(3000);
            end
            2: begin
                expect_active(4'hF, 3 * FRAME * 4, "initial alignment");
                cycles($urandom_range(500, 1500));
                lane_rst_raw_n[3] = 1'b0;
                repeat (4) @(posedge lane_clk[3]);
                lane_rst_raw_n[3] = 1'b1;
                expect_active(4'h7, 200, "lane 3 dropped after its reset");
                expect_active(4'hF, 3 * FRAME * 4, "lane 3 rejoined");
                cycles(3000);
            end
            3: begin
                expect_active(4'hF, 3 * FRAME * 4, "initial alignment");
                cycles($urandom_range(500, 1500));
                lane_clock_on[2] = 1'b0;
                expect_active(4'hB, 200, "lane 2 dropped with its clock stopped");
                if (lane_dead != 4'h4) begin
                    $display("ERROR lane_dead %b", lane_dead);
                    errors++;
                end
                cycles(2000);
                lane_clock_on[2] = 1'b1;
                expect_active(4'hF, 3 * FRAME * 4, "lane 2 rejoined");
                cycles(3000);
            end
            4: begin
                expect_active(4'hD, 4 * FRAME * 4, "alignment without lane 1");
                if (lane_nomark != 4'h2) begin
                    $display("ERROR lane_nomark %b", lane_nomark);
                    errors++;
                end
                cycles(3000);
            end
            5: begin
                expect_active(4'hF, 4 * FRAME * 4, "initial alignment at the start value");
                cycles(3000);
                if (!wrap_seen || restarts != 1) begin
                    $display("ERROR %0d restarts, wrap %sseen", restarts, wrap_seen ? "" : "not ");
                    errors++;
                end

                // a new start taken at the release time beat and held against a later write
                timestamp_start = $urandom();
                start_expected  = timestamp_start;
                align_restart <= 1'b1;
                @(posedge core_clk);
                align_restart <= 1'b0;
                do @(negedge core_clk); while (!(release_cfg_valid && release_cfg_ready));
                @(negedge core_clk);
                timestamp_start = ~start_expected;
                expect_active(4'hF, 4 * FRAME * 4, "alignment after restart");
                cycles(30);
                if (restarts != 2) begin
                    $display("ERROR %0d restarts after the second alignment", restarts);
                    errors++;
                end
                start_expected = timestamp_start;
                cycles($urandom_range(500, 1500));

                // a rejoin keeps the running timestamp
                lane_rst_raw_n[3] = 1'b0;
                repeat (4) @(posedge lane_clk[3]);
                lane_rst_raw_n[3] = 1'b1;
                expect_active(4'h7, 200, "lane 3 dropped after its reset");
                expect_active(4'hF, 3 * FRAME * 4, "lane 3 rejoined");
                cycles(3000);
                if (restarts != 2) begin
                    $display("ERROR %0d restarts after the rejoin", restarts);
                    errors++;
                end
            end
            default: begin
                $display("ERROR unknown case");
                errors++;
            end
        endcase

        if (overflow_seen != 4'd0 || underflow_seen != 4'd0) begin
            $display("ERROR overflow %b underflow %b", overflow_seen, underflow_seen);
            errors++;
        end
        if (checked < 800) begin
            $display("ERROR only %0d lock-step samples checked", checked);
            errors++;
        end
        $display("deskew_control_tb case %0d seed %0d: skew %0d %0d %0d %0d, %0d core cycles, %0d samples checked, timestamp %0d, %0d errors",
                 test_case, seed, skew[0], skew[1], skew[2], skew[3], core_cycle - start_cycle, checked, timestamp, errors);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #1_000_000_000;
        $display("ERROR timeout");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
