// Lane pin registers and the write side of the elastic buffer.
module lane_capture (
    input  logic         lane_clk,
    input  logic         lane_rst_n,       // lane reset, released on lane_clk
    input  logic         core_rst_n,       // core reset of this lane, released on core_clk
    input  logic [1:0]   lane_i,
    input  logic [1:0]   lane_q,
    input  logic         lane_frame,
    input  logic [5:0]   read_gray,        // core domain
    input  logic         read_run,         // core domain
    output logic [159:0] buffer_words,     // 32 words of {frame, i, q}
    output logic [5:0]   write_gray,
    output logic         write_run,
    output logic         overflow
);

    // PIN REGISTERS

    logic [1:0] pin_i;
    logic [1:0] pin_q;
    logic       pin_frame;

    always_ff @(posedge lane_clk) begin
        pin_i <= lane_i;
        pin_q <= lane_q;
    end

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            pin_frame <= 1'b0;
        end else begin
            pin_frame <= lane_frame;
        end
    end

    // CROSSINGS FROM CORE

    // These synchronizers have no reset, so after a reset of this side they
    // show the core side as it is and never a cleared copy.
    logic       core_ready;
    logic       read_run_lane;
    logic [5:0] read_gray_lane;

    sync_cell u_sync_core_reset (
        .clk  (lane_clk),
        .rst_n(1'b1),
        .d    (core_rst_n),
        .q    (core_ready)
    );

    sync_cell u_sync_read_run (
        .clk  (lane_clk),
        .rst_n(1'b1),
        .d    (read_run),
        .q    (read_run_lane)
    );

    for (genvar b = 0; b < 6; b++) begin : g_read_gray
        sync_cell u_sync (
            .clk  (lane_clk),
            .rst_n(1'b1),
            .d    (read_gray[b]),
            .q    (read_gray_lane[b])
        );
    end

    logic [5:0] read_bin_lane;

    always_comb begin
        for (int b = 0; b < 6; b++) begin
            read_bin_lane[b] = ^(read_gray_lane >> b);
        end
    end

    // START AND STOP HANDSHAKE

    logic read_idle_seen;
    logic read_run_seen;
    logic write_bin_zero;
    logic [5:0] write_bin;

    assign write_bin_zero = (write_bin == 6'd0);

    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            write_run      <= 1'b0;
            read_idle_seen <= 1'b0;
            read_run_seen  <= 1'b0;
        end else begin
            if (write_run) begin
                if (!core_ready || (read_run_seen && !read_run_lane)) begin
                    write_run <= 1'b0;
                end
            end else if (core_ready && read_idle_seen && write_bin_zero) begin
                write_run <= 1'b1;
            end

            if (write_run) begin
                read_idle_seen <= 1'b0;
            end else if (!read_run_lane) begin
                read_idle_seen <= 1'b1;
            end

            if (!write_run) begin
                read_run_seen <= 1'b0;
            end else if (read_run_lane) begin
                read_run_seen <= 1'b1;
            end
        end
    end

    // WRITE POINTER

    logic full;
    logic write_word;
    logic [5:0] write_bin_next;

    assign full = (write_bin[5] != read_bin_lane[5]) && (write_bin[4:0] == read_bin_lane[4:0]);
    assign write_word = write_run && !full;
    assign write_bin_next = write_bin + 6'd1;

    // The pointer is cleared only while the core side is seen idle, because an
    // asynchronous clear would jump several Gray bits under a running reader.
    always_ff @(posedge lane_clk) begin
        if (!write_run && !read_run_lane) begin
            write_bin  <= 6'd0;
            write_gray <= 6'd0;
        end else if (write_word) begin
            write_bin  <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    // BUFFER

    logic [4:0] words [32];

    always_ff @(posedge lane_clk) begin
        if (write_word) begin
            words[write_bin[4:0]] <= {pin_frame, pin_i, pin_q};
        end
    end

    for (genvar k = 0; k < 32; k++) begin : g_words
        assign buffer_words[5*k +: 5] = words[k];
    end

    // OVERFLOW

    // High in each cycle whose sample is dropped, so every new overflow
    // gives the core side a new rise.
    always_ff @(posedge lane_clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            overflow <= 1'b0;
        end else begin
            overflow <= write_run && full;
        end
    end

endmodule
