// One lane's capture and read side at asynchronous clocks.
`timescale 1ps/1ps
module elastic_read_tb;

    localparam int FRAME = 50;             // samples between marks in this test

    // CLOCKS AND RESETS

    logic core_clk = 1'b0;
    logic lane_clk = 1'b0;
    logic core_rst_raw_n = 1'b0;
    logic lane_rst_raw_n = 1'b0;
    logic lane_clock_on = 1'b1;
    int   seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        #($urandom_range(0, 8000));
        forever #4348 core_clk = ~core_clk;
    end

    initial begin
        #($urandom_range(0, 30000));
        forever begin
            #15274 lane_clk = ~lane_clk & lane_clock_on;
        end
    end

    logic core_rst_n;
    logic lane_rst_n;

    reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_raw_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    reset_sync u_lane_reset (.clk(lane_clk), .rst_n_in(lane_rst_raw_n), .test_mode(1'b0), .rst_n_out(lane_rst_n));

    // FRONT END

    int unsigned source_index = 0;
    logic [1:0]  lane_i;
    logic [1:0]  lane_q;
    logic        lane_frame;

    always @(posedge lane_clk) begin
        source_index <= source_index + 1;
        #5000;
        {lane_i, lane_q} <= 4'(source_index);
        lane_frame       <= (source_index % FRAME) == 7;
    end

    // DEVICES

    logic [159:0] buffer_words;
    logic [5:0]   write_gray;
    logic         write_run;
    logic         overflow;
    logic [5:0]   read_gray;
    logic         read_run;
    logic         cfg_valid = 1'b0;
    logic [2:0]   cfg_addr = 3'd0;
    logic [15:0]  cfg_data = 16'd0;
    logic [1:0]   dsk_mode = 2'd3;
    logic         dsk_pop = 1'b0;
    logic         dsk_held;
    logic [5:0]   dsk_level;
    logic         dsk_alive;
    logic         st_overflow;
    logic         st_underflow;
    logic         sample_valid;
    logic         sample_first;
    logic [1:0]   sample_i;
    logic [1:0]   sample_q;
    logic [15:0]  sample_time;

    lane_capture u_capture (
        .lane_clk, .lane_rst_n, .core_rst_n, .lane_i, .lane_q, .lane_frame,
        .read_gray, .read_run, .buffer_words, .write_gray, .write_run, .overflow
    );

    elastic_read u_read (
        .core_clk, .core_rst_n, .cfg_valid, .cfg_addr, .cfg_data,
        .dsk_mode, .dsk_pop, .dsk_held, .dsk_level, .dsk_alive, .st_overflow, .st_underflow,
        .buffer_words, .write_gray, .write_run, .overflow, .read_gray, .read_run,
        .sample_valid, .sample_first, .sample_i, .sample_q, .sample_time
    );

    // CHECKS

    int errors = 0;
    int samples = 0;
    int samples_seen = 0;                  // every popped sample, checked or not

    always @(posedge core_clk) begin
        if (sample_valid) samples_seen++;
    end
    logic [5:0] write_gray_last = 6'd0;
    logic [5:0] read_gray_last = 6'd0;

    always @(posedge lane_clk) begin
        // The pointers return to zero only while the other side is idle
        if ($countones(write_gray ^ write_gray_last) > 1 && !(write_gray == 6'd0 && !u_capture.read_run_lane)) begin
            $display("ERROR write pointer changed %b -> %b", write_gray_last, write_gray);
            errors++;
        end
        write_gray_last <= write_gray;
    end

    always @(posedge core_clk) begin
        if ($countones(read_gray ^ read_gray_last) > 1 && !(read_gray == 6'd0 && !u_read.write_run_core)) begin
            $display("ERROR read pointer changed %b -> %b", read_gray_last, read_gray);
            errors++;
        end
        read_gray_last <= read_gray;
    end

    // Expected content and time of the next popped sample
    logic        expect_on = 1'b0;
    logic [3:0]  expect_value;
    logic [15:0] expect_time;
    logic        expect_mark = 1'b0;
    logic        check_pause = 1'b0;        // samples in flight across a reset are not checked

    always @(posedge core_clk) begin
        if (sample_valid && !check_pause) begin
            samples++;
            if (sample_first) begin
                if (!expect_mark) begin
                    $display("ERROR unexpected release at time %0d", sample_time);
                    errors++;
                end
                expect_on    = 1'b1;
                expect_mark  = 1'b0;
                expect_value = {sample_i, sample_q};
            end else if (!expect_on) begin
                $display("ERROR sample before any release");
                errors++;
            end else if ({sample_i, sample_q} != expect_value || sample_time != expect_time) begin
                $display("ERROR sample %h time %0d, expected %h time %0d", {sample_i, sample_q}, sample_time,
                         expect_value, expect_time);
                errors++;
            end
            expect_value = {sample_i, sample_q} + 4'd1;
            expect_time  = sample_time + 16'd1;
        end
    end

    // The released word must carry the frame bit
    always @(posedge core_clk) begin
        if (u_read.release_mark && !u_read.head_mark) begin
            $display("ERROR released word has no mark");
            errors++;
        end
    end

    // Error events are one core cycle each, and the flags model the
    // register file's ERROR bits, which the test clears as software does.
    int   overflow_events = 0;
    int   underflow_events = 0;
    int   wide_pulses = 0;
    logic overflow_flag = 1'b0;
    logic underflow_flag = 1'b0;
    logic overflow_last = 1'b0;
    logic underflow_last = 1'b0;

    always @(posedge core_clk) begin
        if ((st_overflow && overflow_last) || (st_underflow && underflow_last)) begin
            if (wide_pulses < 3) begin
                $display("ERROR error event high for more than one cycle");
            end
            wide_pulses++;
        end
        overflow_last  <= st_overflow;
        underflow_last <= st_underflow;
        if (st_overflow) begin
            overflow_events++;
            overflow_flag = 1'b1;
        end
        if (st_underflow) begin
            underflow_events++;
            underflow_flag = 1'b1;
        end
    end

    logic alive_fell = 1'b0;

    always @(posedge core_clk) begin
        if (!dsk_alive) alive_fell <= 1'b1;
    end

    // CONTROL

    logic [3:0] pop_recent = 4'd0;

    task automatic cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic write_release_time(input logic [15:0] value);
        @(posedge core_clk);
        cfg_valid <= 1'b1;
        cfg_addr  <= 3'd4;
        cfg_data  <= value;
        @(posedge core_clk);
        cfg_valid <= 1'b0;
    endtask

    task automatic wait_held(input int limit);
        int waited = 0;
        while (!dsk_held && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        if (!dsk_held) begin
            $display("ERROR no hold within %0d cycles", limit);
            errors++;
        end
    endtask

    // Pops at most every third cycle while the reported level covers those in flight
    // A lane that stops reporting alive is flushed, as the alignment control does.
    task automatic run_pops(input int count, input logic [1:0] mode);
        logic dropped = 1'b0;
        repeat (count) begin
            @(posedge core_clk);
            dropped = dropped || !dsk_alive;
            dsk_mode <= dropped ? 2'd3 : mode;
            if (!dropped && pop_recent[1:0] == 2'b00 && int'(dsk_level) >= 1 + $countones(pop_recent)) begin
                dsk_pop    <= 1'b1;
                pop_recent <= {pop_recent[2:0], 1'b1};
            end else begin
                dsk_pop    <= 1'b0;
                pop_recent <= {pop_recent[2:0], 1'b0};
            end
        end
        @(posedge core_clk);
        dsk_pop    <= 1'b0;
        pop_recent <= 4'd0;
    endtask

    task automatic release_lane(input logic [15:0] value);
        write_release_time(value);
        cycles(2);
        expect_mark <= 1'b1;
        @(posedge core_clk);
        dsk_mode <= 2'd0;
        dsk_pop  <= 1'b1;
        pop_recent <= 4'b0001;
        @(posedge core_clk);
        dsk_pop  <= 1'b0;
        pop_recent <= 4'b0010;
    endtask

    // Run mode without pops, so the buffer fills and drops samples
    task automatic hold_pops(input int count);
        @(posedge core_clk);
        dsk_mode <= 2'd0;
        dsk_pop  <= 1'b0;
        cycles(count);
    endtask

    task automatic flush(input int count);
        @(posedge core_clk);
        dsk_mode <= 2'd3;
        dsk_pop  <= 1'b0;
        cycles(count);
    endtask

    // Pops every second cycle in run mode, faster than the lane writes, and
    // returns how many of them found a word.
    task automatic fast_pops(input int count, output int pops, output int taken);
        int taken_before;
        taken_before = samples_seen;
        pops = 0;
        @(posedge core_clk);
        dsk_mode <= 2'd0;
        repeat (count) begin
            @(posedge core_clk);
            dsk_pop <= 1'b1;
            pops++;
            @(posedge core_clk);
            dsk_pop <= 1'b0;
        end
        cycles(8);
        taken = samples_seen - taken_before;
    endtask

    task automatic expect_events(input string name, input int seen, input int expected);
        if (seen != expected) begin
            $display("ERROR %s: %0d events, expected %0d", name, seen, expected);
            errors++;
        end
    endtask

    task automatic align_and_run(input logic [15:0] value, input int count);
        check_pause = 1'b0;
        @(posedge core_clk);
        dsk_mode <= 2'd1;
        wait_held(40 * FRAME);
        release_lane(value);
        run_pops(count, 2'd0);
    endtask

    initial begin
        cycles(5);
        core_rst_raw_n = 1'b1;
        lane_rst_raw_n = 1'b1;
        cycles(20);

        // seek, release and run
        align_and_run(16'd1000, 3000);

        // stop at the next mark and release again
        run_pops(4 * FRAME, 2'd2);
        wait_held(10);
        release_lane(expect_time);
        run_pops(2000, 2'd0);

        // flush, then seek a later mark
        @(posedge core_clk);
        dsk_mode <= 2'd3;
        cycles(40);
        expect_on = 1'b0;
        align_and_run(16'd7, 1500);

        // lane reset alone in mid-traffic
        alive_fell = 1'b0;
        fork
            run_pops(800, 2'd0);
            begin
                cycles($urandom_range(100, 400));
                lane_rst_raw_n = 1'b0;
                check_pause = 1'b1;
                repeat (4) @(posedge lane_clk);
                lane_rst_raw_n = 1'b1;
            end
        join
        if (!alive_fell) begin
            $display("ERROR lane never reported dead after its reset");
            errors++;
        end
        expect_on = 1'b0;
        dsk_mode <= 2'd3;
        cycles(30);
        align_and_run(16'd0, 1500);

        // core reset alone in mid-traffic, first access right after it
        fork
            run_pops(800, 2'd0);
            begin
                cycles($urandom_range(100, 400));
                #($urandom_range(0, 8000));
                core_rst_raw_n = 1'b0;
                check_pause = 1'b1;
                repeat (4) @(posedge lane_clk);
                core_rst_raw_n = 1'b1;
            end
        join
        expect_on = 1'b0;
        @(posedge core_clk);
        while (!core_rst_n) @(posedge core_clk);
        align_and_run(16'd300, 1500);

        // lane clock stopped and restarted
        lane_clock_on = 1'b0;
        cycles(100);
        if (dsk_alive) begin
            $display("ERROR lane alive with its clock stopped");
            errors++;
        end
        lane_clock_on = 1'b1;
        dsk_mode <= 2'd3;
        cycles(100);
        if (!dsk_alive) begin
            $display("ERROR lane not alive after its clock restarted");
            errors++;
        end
        expect_on = 1'b0;
        align_and_run(16'd40, 1500);

        expect_events("overflow in normal traffic", overflow_events, 0);
        expect_events("underflow in normal traffic", underflow_events, 0);

        // two overflows of the lane, with a clear between
        check_pause = 1'b1;
        hold_pops(300);
        expect_events("first overflow", overflow_events, 1);
        overflow_flag = 1'b0;
        flush(100);
        expect_events("overflow after the clear, before the second", overflow_events, 1);
        hold_pops(300);
        expect_events("second overflow", overflow_events, 2);
        if (!overflow_flag) begin
            $display("ERROR second overflow did not set the flag again");
            errors++;
        end
        expect_events("underflow while overflowing", underflow_events, 0);

        // underflow, a clear, and underflow again; each pop that found no word is one event
        begin
            int pops;
            int taken;
            flush(100);
            fast_pops(150, pops, taken);
            if (pops == taken) begin
                $display("ERROR no pop found the buffer empty");
                errors++;
            end
            expect_events("first underflow", underflow_events, pops - taken);
            underflow_flag = 1'b0;
            underflow_events = 0;
            cycles(50);
            expect_events("underflow after the clear, before the second", underflow_events, 0);
            fast_pops(100, pops, taken);
            expect_events("second underflow", underflow_events, pops - taken);
            if (!underflow_flag) begin
                $display("ERROR second underflow did not set the flag again");
                errors++;
            end
        end
        errors += wide_pulses;
        if (samples < 3000) begin
            $display("ERROR only %0d samples popped", samples);
            errors++;
        end
        $display("elastic_read_tb seed %0d: %0d samples popped, %0d errors", seed, samples, errors);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

    initial begin
        #2_000_000_000;
        $display("ERROR timeout");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
