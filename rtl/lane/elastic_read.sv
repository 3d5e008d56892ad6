// Read side of the elastic buffer: seek, hold, pop and the lane watchdog.
module elastic_read #(
    parameter int QUIET_CYCLES = 16        // cycles without a write before dsk_alive falls
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    // configuration
    input  logic         cfg_valid,
    input  logic [2:0]   cfg_addr,
    input  logic [15:0]  cfg_data,
    // alignment pins
    input  logic [1:0]   dsk_mode,
    input  logic         dsk_pop,
    output logic         dsk_held,
    output logic [5:0]   dsk_level,
    output logic         dsk_alive,
    output logic         st_overflow,
    output logic         st_underflow,
    // write side, lane domain
    input  logic [159:0] buffer_words,
    input  logic [5:0]   write_gray,
    input  logic         write_run,
    input  logic         overflow,
    output logic [5:0]   read_gray,
    output logic         read_run,
    // popped samples
    output logic         sample_valid,
    output logic         sample_first,     // the released mark
    output logic [1:0]   sample_i,
    output logic [1:0]   sample_q,
    output logic [15:0]  sample_time
);

    localparam logic [1:0] MODE_RUN   = 2'd0;
    localparam logic [1:0] MODE_SEEK  = 2'd1;
    localparam logic [1:0] MODE_STOP  = 2'd2;
    localparam logic [1:0] MODE_FLUSH = 2'd3;

    // PIN REGISTERS

    logic [1:0] mode;
    logic       pop;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mode <= MODE_FLUSH;
            pop  <= 1'b0;
        end else begin
            mode <= dsk_mode;
            pop  <= dsk_pop;
        end
    end

    // RELEASE TIME REGISTER

    logic [15:0] release_time;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            release_time <= 16'd0;
        end else if (cfg_valid && cfg_addr == 3'd4) begin
            release_time <= cfg_data;
        end
    end

    // CROSSINGS FROM THE LANE CLOCK

    // The handshake and pointer synchronizers have no reset, so after a core
    // reset they show the write side as it is and never a cleared copy.
    logic       write_run_core;
    logic [5:0] write_gray_core;
    logic       overflow_core;

    sync_cell u_sync_write_run (
        .clk  (core_clk),
        .rst_n(1'b1),
        .d    (write_run),
        .q    (write_run_core)
    );

    for (genvar b = 0; b < 6; b++) begin : g_write_gray
        sync_cell u_sync (
            .clk  (core_clk),
            .rst_n(1'b1),
            .d    (write_gray[b]),
            .q    (write_gray_core[b])
        );
    end

    sync_cell u_sync_overflow (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (overflow),
        .q    (overflow_core)
    );

    logic [5:0] write_bin_decoded;
    logic [5:0] write_bin;

    always_comb begin
        for (int b = 0; b < 6; b++) begin
            write_bin_decoded[b] = ^(write_gray_core >> b);
        end
    end

    always_ff @(posedge core_clk) begin
        write_bin <= write_bin_decoded;
    end

    // START AND STOP HANDSHAKE

    logic write_idle_seen;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_run        <= 1'b0;
            write_idle_seen <= 1'b0;
        end else begin
            if (read_run) begin
                if (!write_run_core) begin
                    read_run <= 1'b0;
                end
            end else if (write_idle_seen && write_run_core) begin
                read_run <= 1'b1;
            end

            if (read_run) begin
                write_idle_seen <= 1'b0;
            end else if (!write_run_core) begin
                write_idle_seen <= 1'b1;
            end
        end
    end

    // HEAD OF THE BUFFER

    logic [5:0] read_bin;
    logic [5:0] level;
    logic       has_word;
    logic [4:0] head;
    logic       head_mark;

    assign level     = write_bin - read_bin;
    assign has_word  = read_run && (level != 6'd0);
    assign head      = buffer_words[5*read_bin[4:0] +: 5];
    assign head_mark = head[4];

    // RESTART GUARD

    // After the read side restarts, pops are ignored until the lane has been
    // put in seek or flush, so a late pop never takes a word of the new stream.
    logic restarted;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            restarted <= 1'b1;
        end else if (!read_run) begin
            restarted <= 1'b1;
        end else if (mode == MODE_SEEK || mode == MODE_FLUSH) begin
            restarted <= 1'b0;
        end
    end

    // MODES

    logic held;
    logic pop_live;
    logic take;
    logic discard;
    logic hold;
    logic empty_pop;
    logic release_mark;

    assign pop_live = pop && !restarted;

    always_comb begin
        take      = 1'b0;
        discard   = 1'b0;
        hold      = 1'b0;
        empty_pop = 1'b0;
        unique case (mode)
            MODE_RUN: begin
                take      = pop_live && has_word;
                empty_pop = pop_live && !has_word;
            end
            MODE_SEEK: begin
                discard = has_word && !head_mark;
                hold    = has_word && head_mark;
            end
            MODE_STOP: begin
                take      = pop_live && has_word && !head_mark;
                hold      = has_word && head_mark;
                empty_pop = pop_live && !has_word;
            end
            MODE_FLUSH: begin
                discard = has_word;
            end
        endcase
    end

    assign release_mark = take && held;

    // READ POINTER

    logic [5:0] read_bin_next;

    assign read_bin_next = read_bin + 6'd1;

    // Cleared only while the write side is seen idle, for the same reason as
    // the write pointer.
    always_ff @(posedge core_clk) begin
        if (!read_run && !write_run_core) begin
            read_bin  <= 6'd0;
            read_gray <= 6'd0;
        end else if (take || discard) begin
            read_bin  <= read_bin_next;
            read_gray <= read_bin_next ^ (read_bin_next >> 1);
        end
    end

    // HELD MARK

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            held <= 1'b0;
        end else if (!read_run) begin
            held <= 1'b0;
        end else if (mode == MODE_SEEK || mode == MODE_STOP) begin
            held <= hold;
        end else if (mode == MODE_RUN) begin
            held <= held && !take;
        end else begin
            held <= 1'b0;
        end
    end

    assign dsk_held = held;

    // POPPED SAMPLE

    logic [15:0] next_time;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
            next_time    <= 16'd0;
        end else begin
            sample_valid <= take;
            sample_first <= release_mark;
            if (release_mark) begin
                next_time <= release_time + 16'd1;
            end else if (take) begin
                next_time <= next_time + 16'd1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (take) begin
            sample_i    <= head[3:2];
            sample_q    <= head[1:0];
            sample_time <= release_mark ? release_time : next_time;
        end
    end

    // LEVEL AND WATCHDOG

    // A stopped lane blocks the common pop until it is dropped, and the
    // earliest lane has about 13 free words then, so the watchdog must fire
    // well before 45 cycles.

    logic [5:0] write_bin_last;
    logic [5:0] quiet_cycles;
    logic       alive;

    always_ff @(posedge core_clk) begin
        write_bin_last <= write_bin;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            quiet_cycles <= 6'd0;
            alive        <= 1'b0;
            dsk_level    <= 6'd0;
            dsk_alive    <= 1'b0;
        end else begin
            if (!read_run) begin
                quiet_cycles <= 6'd0;
                alive        <= 1'b0;
            end else if (write_bin != write_bin_last) begin
                quiet_cycles <= 6'd0;
                alive        <= 1'b1;
            end else if (quiet_cycles == 6'(QUIET_CYCLES - 1)) begin
                alive        <= 1'b0;
            end else begin
                quiet_cycles <= quiet_cycles + 6'd1;
            end
            dsk_level <= read_run ? level : 6'd0;
            dsk_alive <= alive;
        end
    end

    // ERROR EVENTS

    // Each level of the lane's flag lasts at least one lane period, more than
    // three core periods, so every rise is seen. A rise counts only while the
    // read side runs, because a lane whose clock stopped with a full buffer
    // keeps its flag high through a core reset.
    logic overflow_core_last;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            overflow_core_last <= 1'b0;
            st_overflow        <= 1'b0;
            st_underflow       <= 1'b0;
        end else begin
            overflow_core_last <= overflow_core;
            st_overflow        <= overflow_core && !overflow_core_last && read_run;
            st_underflow       <= empty_pop && read_run;
        end
    end

    // ASSERTIONS

    assert property (@(posedge core_clk) disable iff (!core_rst_n) read_run |-> level <= 6'd32)
        else $error("elastic buffer level above 32");

endmodule
