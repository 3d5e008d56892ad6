// Mixer, decimation, packing and the snapshot window against the arithmetic.
`timescale 1ps/1ps
module snapshot_tb;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    int   seed;

    initial forever #4348 core_clk = ~core_clk;

    // DEVICES

    logic        cfg_valid = 1'b0;
    logic [2:0]  cfg_addr = 3'd0;
    logic [15:0] cfg_data = 16'd0;
    logic        sample_valid = 1'b0;
    logic        sample_first = 1'b0;
    logic [1:0]  sample_i = 2'd0;
    logic [1:0]  sample_q = 2'd0;
    logic [15:0] sample_time = 16'd0;
    logic        word_valid;
    logic [9:0]  word_index;
    logic [31:0] word_data;
    logic        snap_hold = 1'b0;
    logic [9:0]  snap_end = 10'd0;
    logic        st_frozen;
    logic        dwell_start = 1'b0;
    logic        snap_word_valid;
    logic [31:0] snap_word;
    logic        snap_word_last;
    logic        even_enable, even_write, odd_enable, odd_write;
    logic [8:0]  even_addr, odd_addr;
    logic [31:0] even_wdata, even_rdata, odd_wdata, odd_rdata;

    if_mixer u_mixer (
        .core_clk, .core_rst_n, .cfg_valid, .cfg_addr, .cfg_data,
        .sample_valid, .sample_first, .sample_i, .sample_q, .sample_time,
        .word_valid, .word_index, .word_data
    );

    snapshot u_snapshot (
        .core_clk, .core_rst_n, .cfg_valid, .cfg_addr, .cfg_data,
        .snap_hold, .snap_end, .st_frozen, .word_valid, .word_index, .word_data,
        .dwell_start, .snap_word_valid, .snap_word, .snap_word_last,
        .even_enable, .even_write, .even_addr, .even_wdata, .even_rdata,
        .odd_enable, .odd_write, .odd_addr, .odd_wdata, .odd_rdata
    );

    sram_1p_512x32 u_snapshot_even (
        .clk(core_clk), .enable(even_enable), .write(even_write), .addr(even_addr),
        .wdata(even_wdata), .rdata(even_rdata)
    );

    sram_1p_512x32 u_snapshot_odd (
        .clk(core_clk), .enable(odd_enable), .write(odd_write), .addr(odd_addr),
        .wdata(odd_wdata), .rdata(odd_rdata)
    );

    // REFERENCE

    logic [31:0] if_step;
    logic [7:0]  threshold;
    logic [31:0] reference [1024];
    logic [31:0] ref_phase;
    int          ref_sum_i;
    int          ref_sum_q;
    logic [31:0] ref_word;
    logic        ref_fresh;
    int          words_done = 0;

    function automatic int value(input logic [1:0] code);
        return code[1] ? -(code[0] ? 3 : 1) : (code[0] ? 3 : 1);
    endfunction

    task automatic reference_sample(input logic first, input logic [15:0] t, input logic [1:0] ci, input logic [1:0] cq);
        int c_table [8] = '{3, 2, 0, -2, -3, -2, 0, 2};
        int s_table [8] = '{0, 2, 3, 2, 0, -2, -3, -2};
        int i = value(ci);
        int q = value(cq);
        int p;
        logic [3:0] nibble;
        int slot = (t / 8) % 8;
        if (first) begin
            ref_phase = 32'd0;
            ref_fresh = 1'b1;
        end
        p = ref_phase[31:29];
        if (first || t % 8 == 0) begin
            ref_sum_i = 0;
            ref_sum_q = 0;
        end
        ref_sum_i += i * c_table[p] + q * s_table[p];
        ref_sum_q += q * c_table[p] - i * s_table[p];
        ref_phase += if_step;
        if (t % 8 == 7) begin
            nibble = {ref_sum_i < 0, (ref_sum_i < 0 ? -ref_sum_i : ref_sum_i) >= int'(threshold),
                      ref_sum_q < 0, (ref_sum_q < 0 ? -ref_sum_q : ref_sum_q) >= int'(threshold)};
            if (ref_fresh || slot == 0) ref_word = 32'd0;
            ref_fresh = 1'b0;
            ref_word[4*slot +: 4] = nibble;
            if (slot == 7 && !frozen_ref) begin
                reference[t / 64 % 1024] = ref_word;
                words_done++;
                if (snap_hold && 10'(t / 64) == snap_end) frozen_ref = 1'b1;
            end
        end
    endtask

    logic frozen_ref = 1'b0;

    // STIMULUS

    int errors = 0;
    logic [15:0] next_time;

    task automatic cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic configure(input logic [2:0] addr, input logic [15:0] data);
        @(posedge core_clk);
        cfg_valid <= 1'b1;
        cfg_addr  <= addr;
        cfg_data  <= data;
        @(posedge core_clk);
        cfg_valid <= 1'b0;
    endtask

    task automatic send_samples(input int count, input logic release_first);
        for (int n = 0; n < count; n++) begin
            logic [1:0] ci = 2'($urandom);
            logic [1:0] cq = 2'($urandom);
            logic first = release_first && n == 0;
            @(posedge core_clk);
            sample_valid <= 1'b1;
            sample_first <= first;
            sample_i     <= ci;
            sample_q     <= cq;
            sample_time  <= next_time;
            reference_sample(first, next_time, ci, cq);
            next_time = next_time + 16'd1;
            @(posedge core_clk);
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
            repeat ($urandom_range(1, 2)) @(posedge core_clk);
        end
    endtask

    // Reads two dwells back to back and compares every word with the window
    task automatic dwell_pair(input int length);
        int start_word = (int'(snap_end) + 1 - length + 1024) % 1024;
        int received = 0;
        int start_cycle;
        int cycle = 0;
        @(posedge core_clk);
        dwell_start <= 1'b1;
        @(posedge core_clk);
        dwell_start <= 1'b0;
        for (cycle = 1; cycle < 2 * 1024 + 8; cycle++) begin
            if (cycle == 1024) dwell_start <= 1'b1;
            if (cycle == 1025) dwell_start <= 1'b0;
            if (snap_word_valid) begin
                int k = received % 1024;
                int expected_cycle = (received < 1024) ? 4 : 1028;
                if (received == 0 || received == 1024) begin
                    start_cycle = cycle;
                    if (cycle != expected_cycle) begin
                        $display("ERROR dwell stream began %0d cycles after dwell_start", cycle);
                        errors++;
                    end
                end
                if (snap_word !== reference[(start_word + k % length) % 1024]) begin
                    if (errors < 10) $display("ERROR read %0d: %h, expected %h (word %0d)", k, snap_word,
                                              reference[(start_word + k % length) % 1024], (start_word + k % length) % 1024);
                    errors++;
                end
                if (snap_word_last != (k == 1023)) begin
                    $display("ERROR last flag on read %0d", k);
                    errors++;
                end
                received++;
            end
            @(posedge core_clk);
        end
        if (received != 2048) begin
            $display("ERROR %0d words streamed, expected 2048", received);
            errors++;
        end
    endtask

    initial begin
        int length;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        if_step   = $urandom;
        threshold = 8'($urandom_range(4, 40));
        length    = 16 * $urandom_range(1, 64);
        next_time = 16'($urandom);

        cycles(3);
        core_rst_n = 1'b1;
        configure(3'd0, if_step[15:0]);
        configure(3'd1, if_step[31:16]);
        configure(3'd2, {8'd0, threshold});
        configure(3'd3, 16'(length));

        // fill every word, across the 16-bit wrap of the sample count
        send_samples(70000, 1'b1);

        // freeze two words ahead of the word being packed
        @(posedge core_clk);
        snap_hold <= 1'b1;
        snap_end  <= 10'(next_time / 64 + 2);
        send_samples(64 * 4, 1'b0);
        if (!st_frozen) begin
            $display("ERROR not frozen after word %0d", snap_end);
            errors++;
        end
        dwell_pair(length);

        // a second release at another phase, then a full-length window
        snap_hold <= 1'b0;
        frozen_ref = 1'b0;
        next_time = 16'($urandom);
        send_samples(1024 * 64 + 200, 1'b1);
        configure(3'd3, 16'd1024);
        @(posedge core_clk);
        snap_hold <= 1'b1;
        snap_end  <= 10'(next_time / 64 + 2);
        send_samples(64 * 4, 1'b0);
        dwell_pair(1024);

        $display("snapshot_tb seed %0d: step %h threshold %0d length %0d, %0d words packed, %0d errors",
                 seed, if_step, threshold, length, words_done, errors);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
