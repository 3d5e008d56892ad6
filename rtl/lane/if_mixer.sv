// IF removal, 8:1 integrate and dump, requantization and packing of one lane.
module if_mixer (
    input  logic        core_clk,
    input  logic        core_rst_n,
    // configuration
    input  logic        cfg_valid,
    input  logic [2:0]  cfg_addr,
    input  logic [15:0] cfg_data,
    // popped samples
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic [1:0]  sample_i,
    input  logic [1:0]  sample_q,
    input  logic [15:0] sample_time,
    // packed words toward the snapshot
    output logic        word_valid,
    output logic [9:0]  word_index,
    output logic [31:0] word_data
);

    // CONFIGURATION REGISTERS

    logic [31:0] if_step;
    logic [7:0]  threshold;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            if_step   <= 32'd0;
            threshold <= 8'h18;
        end else if (cfg_valid) begin
            if (cfg_addr == 3'd0) begin
                if_step[15:0] <= cfg_data;
            end
            if (cfg_addr == 3'd1) begin
                if_step[31:16] <= cfg_data;
            end
            if (cfg_addr == 3'd2) begin
                threshold <= cfg_data[7:0];
            end
        end
    end

    // STAGE 1: SAMPLE VALUES AND ROTATION

    logic              mix_valid;
    logic              mix_first;
    logic [5:0]        mix_time;           // sample time modulo 64
    logic [9:0]        mix_index;
    logic signed [2:0] mix_i;
    logic signed [2:0] mix_q;

    function automatic logic signed [2:0] sample_value(input logic [1:0] code);
        logic signed [2:0] magnitude;
        magnitude = code[0] ? 3'sd3 : 3'sd1;
        return code[1] ? -magnitude : magnitude;
    endfunction

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mix_valid <= 1'b0;
            mix_first <= 1'b0;
        end else begin
            mix_valid <= sample_valid;
            mix_first <= sample_first && sample_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (sample_valid) begin
            mix_time     <= sample_time[5:0];
            mix_index    <= sample_time[15:6];
            mix_i        <= sample_value(sample_i);
            mix_q        <= sample_value(sample_q);
        end
    end

    // IF NCO

    logic [31:0] nco_phase;                // phase of the sample after the one in stage 2
    logic [2:0]  rotation;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            nco_phase <= 32'd0;
        end else if (mix_valid) begin
            nco_phase <= mix_first ? if_step : nco_phase + if_step;
        end
    end

    assign rotation = mix_first ? 3'd0 : nco_phase[31:29];

    // STAGE 2: MIXING

    logic signed [2:0] cosine;
    logic signed [2:0] sine;

    always_comb begin
        unique case (rotation)
            3'd0: begin cosine =  3'sd3; sine =  3'sd0; end
            3'd1: begin cosine =  3'sd2; sine =  3'sd2; end
            3'd2: begin cosine =  3'sd0; sine =  3'sd3; end
            3'd3: begin cosine = -3'sd2; sine =  3'sd2; end
            3'd4: begin cosine = -3'sd3; sine =  3'sd0; end
            3'd5: begin cosine = -3'sd2; sine = -3'sd2; end
            3'd6: begin cosine =  3'sd0; sine = -3'sd3; end
            3'd7: begin cosine =  3'sd2; sine = -3'sd2; end
        endcase
    end

    logic              sum_valid;
    logic              sum_first;
    logic [5:0]        sum_time;
    logic [9:0]        sum_index;
    logic signed [4:0] mixed_i;
    logic signed [4:0] mixed_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sum_valid <= 1'b0;
            sum_first <= 1'b0;
        end else begin
            sum_valid <= mix_valid;
            sum_first <= mix_first;
        end
    end

    always_ff @(posedge core_clk) begin
        if (mix_valid) begin
            sum_time  <= mix_time;
            sum_index <= mix_index;
            mixed_i   <= 5'(mix_i) * 5'(cosine) + 5'(mix_q) * 5'(sine);
            mixed_q   <= 5'(mix_q) * 5'(cosine) - 5'(mix_i) * 5'(sine);
        end
    end

    // STAGE 3: INTEGRATE AND DUMP

    logic signed [7:0] acc_i;
    logic signed [7:0] acc_q;
    logic signed [7:0] acc_base_i;
    logic signed [7:0] acc_base_q;
    logic              acc_start;
    logic              dump_valid;
    logic              dump_fresh;          // first dump since the release
    logic [2:0]        dump_slot;
    logic [9:0]        dump_index;

    assign acc_start  = sum_first || (sum_time[2:0] == 3'd0);
    assign acc_base_i = acc_start ? 8'sd0 : acc_i;
    assign acc_base_q = acc_start ? 8'sd0 : acc_q;

    always_ff @(posedge core_clk) begin
        if (sum_valid) begin
            acc_i <= acc_base_i + 8'(mixed_i);
            acc_q <= acc_base_q + 8'(mixed_q);
        end
        if (sum_valid && sum_time[2:0] == 3'd7) begin
            dump_slot  <= sum_time[5:3];
            dump_index <= sum_index;
        end
    end

    logic sum_fresh;                       // no dump yet since the release

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dump_valid <= 1'b0;
            dump_fresh <= 1'b0;
            sum_fresh  <= 1'b0;
        end else begin
            dump_valid <= sum_valid && sum_time[2:0] == 3'd7;
            if (sum_valid && sum_time[2:0] == 3'd7) begin
                dump_fresh <= sum_fresh || sum_first;
            end
            if (sum_valid && sum_first) begin
                sum_fresh <= sum_time[2:0] != 3'd7;
            end else if (sum_valid && sum_time[2:0] == 3'd7) begin
                sum_fresh <= 1'b0;
            end
        end
    end

    // STAGE 4: REQUANTIZATION AND PACKING

    logic [7:0]  magnitude_i;
    logic [7:0]  magnitude_q;
    logic [3:0]  nibble;
    logic [31:0] pack_base;
    logic [31:0] packed_word;

    assign magnitude_i = acc_i[7] ? 8'(-acc_i) : 8'(acc_i);
    assign magnitude_q = acc_q[7] ? 8'(-acc_q) : 8'(acc_q);
    assign nibble = {acc_i[7], magnitude_i >= threshold, acc_q[7], magnitude_q >= threshold};

    // A word started before the release keeps zeros in its earlier slots.
    assign pack_base = (dump_fresh || dump_slot == 3'd0) ? 32'd0 : packed_word;

    always_ff @(posedge core_clk) begin
        if (dump_valid) begin
            packed_word <= pack_base | (32'(nibble) << (4 * dump_slot));
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= dump_valid && dump_slot == 3'd7;
        end
    end

    always_ff @(posedge core_clk) begin
        if (dump_valid && dump_slot == 3'd7) begin
            word_index <= dump_index;
        end
    end

    assign word_data = packed_word;

endmodule
