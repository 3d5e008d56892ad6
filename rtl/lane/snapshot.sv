// Look-back buffer of 1,024 packed words in the even and odd snapshot SRAMs.
module snapshot (
    input  logic        core_clk,
    input  logic        core_rst_n,
    // configuration
    input  logic        cfg_valid,
    input  logic [2:0]  cfg_addr,
    input  logic [15:0] cfg_data,
    // freeze pins
    input  logic        snap_hold,
    input  logic [9:0]  snap_end,
    output logic        st_frozen,
    // packed words from the mixer
    input  logic        word_valid,
    input  logic [9:0]  word_index,
    input  logic [31:0] word_data,
    // dwell reads
    input  logic        dwell_start,
    output logic        snap_word_valid,
    output logic [31:0] snap_word,
    output logic        snap_word_last,
    // u_snapshot_even and u_snapshot_odd
    output logic        even_enable,
    output logic        even_write,
    output logic [8:0]  even_addr,
    output logic [31:0] even_wdata,
    input  logic [31:0] even_rdata,
    output logic        odd_enable,
    output logic        odd_write,
    output logic [8:0]  odd_addr,
    output logic [31:0] odd_wdata,
    input  logic [31:0] odd_rdata
);

    // CONFIGURATION AND PIN REGISTERS

    logic [10:0] snap_length;
    logic        hold;
    logic [9:0]  end_word;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            snap_length <= 11'd1024;
            hold        <= 1'b0;
            end_word    <= 10'd0;
        end else begin
            if (cfg_valid && cfg_addr == 3'd3) begin
                snap_length <= cfg_data[10:0];
            end
            hold     <= snap_hold;
            end_word <= snap_end;
        end
    end

    // DWELL READ ADDRESS

    logic       reading;
    logic [9:0] read_word;
    logic [9:0] read_offset;
    logic [9:0] read_count;
    logic [9:0] window_start;
    logic [9:0] length_last;

    assign length_last = 10'(snap_length - 11'd1);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reading <= 1'b0;
        end else if (dwell_start) begin
            reading <= 1'b1;
        end else if (read_count == 10'd1023) begin
            reading <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (dwell_start) begin
            window_start <= end_word + 10'd1 - snap_length[9:0];
            read_word    <= end_word + 10'd1 - snap_length[9:0];
            read_offset  <= 10'd0;
            read_count   <= 10'd0;
        end else if (reading) begin
            read_count <= read_count + 10'd1;
            if (read_offset == length_last) begin
                read_offset <= 10'd0;
                read_word   <= window_start;
            end else begin
                read_offset <= read_offset + 10'd1;
                read_word   <= read_word + 10'd1;
            end
        end
    end

    // WORD WRITES

    // A completed word waits at most one cycle for its macro's free cycle,
    // since a dwell reads each macro every second cycle.
    logic        pending;
    logic [9:0]  pending_index;
    logic [31:0] pending_data;
    logic        even_read;
    logic        odd_read;
    logic        write_now;

    assign even_read = reading && !read_word[0];
    assign odd_read  = reading && read_word[0];
    assign write_now = pending && !(pending_index[0] ? odd_read : even_read);

    always_ff @(posedge core_clk) begin
        if (word_valid) begin
            pending_index <= word_index;
            pending_data  <= word_data;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending   <= 1'b0;
            st_frozen <= 1'b0;
        end else begin
            if (word_valid) begin
                pending <= !st_frozen;
            end else if (write_now) begin
                pending <= 1'b0;
            end

            if (!hold) begin
                st_frozen <= 1'b0;
            end else if (write_now && pending_index == end_word) begin
                st_frozen <= 1'b1;
            end
        end
    end

    // MACRO PORTS

    assign even_enable = even_read || (write_now && !pending_index[0]);
    assign even_write  = !even_read && write_now && !pending_index[0];
    assign even_addr   = even_read ? read_word[9:1] : pending_index[9:1];
    assign even_wdata  = pending_data;

    assign odd_enable = odd_read || (write_now && pending_index[0]);
    assign odd_write  = !odd_read && write_now && pending_index[0];
    assign odd_addr   = odd_read ? read_word[9:1] : pending_index[9:1];
    assign odd_wdata  = pending_data;

    // READ DATA

    // A read in cycle n is captured at the macro pins at the end of cycle n+2,
    // so the stream is four cycles behind dwell_start.
    logic [2:0] data_valid;
    logic [2:0] data_odd;
    logic [2:0] data_last;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            data_valid <= 3'd0;
            data_odd   <= 3'd0;
            data_last  <= 3'd0;
        end else begin
            data_valid <= {data_valid[1:0], reading};
            data_odd   <= {data_odd[1:0], read_word[0]};
            data_last  <= {data_last[1:0], reading && read_count == 10'd1023};
        end
    end

    assign snap_word_valid = data_valid[2];
    assign snap_word_last  = data_last[2];
    assign snap_word       = data_odd[2] ? odd_rdata : even_rdata;

    // ASSERTIONS

    assert property (@(posedge core_clk) disable iff (!core_rst_n) even_read |=> !even_read)
        else $error("even snapshot macro read in two consecutive cycles");

    assert property (@(posedge core_clk) disable iff (!core_rst_n) odd_read |=> !odd_read)
        else $error("odd snapshot macro read in two consecutive cycles");

endmodule
