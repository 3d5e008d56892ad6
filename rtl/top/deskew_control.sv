// Block-wide timestamp and the alignment of the four lanes on their frame marks.
module deskew_control #(
    parameter int WINDOW_CYCLES = 72,      // 20.5 samples
    parameter int LEVEL_LIMIT   = 22,
    parameter int SETTLE_CYCLES = 6,
    parameter int RELEASE_WAIT  = 8
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    // control
    input  logic [3:0]  lane_enable,
    input  logic        align_restart,
    input  logic [17:0] frame_period,
    input  logic [31:0] timestamp_start,
    // lane pins
    input  logic [3:0]  dsk_held,
    input  logic [23:0] dsk_level,         // 6 bits a lane
    input  logic [3:0]  dsk_alive,
    output logic [7:0]  dsk_mode,          // 2 bits a lane
    output logic [3:0]  dsk_pop,
    // release time beat
    output logic        release_cfg_valid,
    output logic [15:0] release_cfg_data,
    input  logic        release_cfg_ready,
    // status
    output logic [31:0] timestamp,
    output logic        timestamp_restart,
    output logic        aligned,
    output logic [3:0]  lane_active,
    output logic [3:0]  lane_dead,
    output logic [3:0]  lane_nomark
);

    localparam logic [1:0] MODE_RUN   = 2'd0;
    localparam logic [1:0] MODE_SEEK  = 2'd1;
    localparam logic [1:0] MODE_STOP  = 2'd2;
    localparam logic [1:0] MODE_FLUSH = 2'd3;

    typedef enum logic [2:0] {
        SEEK,
        FLUSH,
        RUN,
        REJOIN,
        DRAIN,
        REQUEST,
        RELEASE_WAIT_STATE,
        RELEASE
    } state_t;

    // INPUT REGISTERS

    logic [3:0] held_in;
    logic [5:0] level_in [4];
    logic [3:0] alive_in;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            held_in  <= 4'd0;
            alive_in <= 4'd0;
            for (int l = 0; l < 4; l++) begin
                level_in[l] <= 6'd0;
            end
        end else begin
            held_in  <= dsk_held;
            alive_in <= dsk_alive;
            for (int l = 0; l < 4; l++) begin
                level_in[l] <= dsk_level[6*l +: 6];
            end
        end
    end

    // SEEK LIMIT

    // Two frames in core cycles, 7.0625 x FRAME_PERIOD against 7.03 measured.
    logic [20:0] seek_limit;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            seek_limit <= 21'h1FFFFF;
        end else begin
            seek_limit <= ({frame_period, 3'd0} - 21'(frame_period)) + 21'(frame_period[17:4]);
        end
    end

    // LANE SETS

    state_t     state;
    logic [3:0] active;
    logic [3:0] members;
    logic [3:0] nomark;
    logic [3:0] eligible;
    logic [3:0] joiners;
    logic [3:0] held_valid;
    logic [2:0] settle [4];
    logic       group_held;

    assign eligible = lane_enable & alive_in & ~nomark;
    assign joiners  = eligible & ~active;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            held_valid[l] = held_in[l] && settle[l] == 3'd0;
        end
    end

    // Lanes that are looking for a mark, and those that the window waits for
    logic [3:0] involved;
    logic [3:0] seeking;

    always_comb begin
        involved = 4'd0;
        seeking  = 4'd0;
        unique case (state)
            SEEK, FLUSH: begin
                involved = eligible;
                seeking  = eligible;
            end
            REJOIN: begin
                involved = (active & eligible) | joiners;
                seeking  = joiners | (group_held ? 4'd0 : active);
            end
            default: begin
            end
        endcase
    end

    // WINDOW

    logic       window_open;
    logic [6:0] window_count;
    logic       any_hold;
    logic       all_hold;
    logic       level_full;
    logic       window_expired;

    always_comb begin
        level_full = 1'b0;
        for (int l = 0; l < 4; l++) begin
            if (held_valid[l] && involved[l] && level_in[l] >= 6'(LEVEL_LIMIT)) begin
                level_full = 1'b1;
            end
        end
    end

    assign any_hold       = |(held_valid & involved);
    assign all_hold       = (involved != 4'd0) && ((involved & ~held_valid) == 4'd0);
    assign window_expired = window_open && (window_count >= 7'(WINDOW_CYCLES) || level_full);

    // POP RULE

    // pop_history[0] is the pop on the pins now. A pop shows in the level the
    // lanes report four cycles later, so the last four are still in flight.
    logic [3:0] pop_history;
    logic       count_pop;                 // a pop that left the window executed
    logic       pops_allowed;
    logic       level_covers;
    logic       pop_next;

    always_comb begin
        level_covers = 1'b1;
        for (int l = 0; l < 4; l++) begin
            if (active[l] && level_in[l] < 6'd1 + 6'(pop_history[3]) + 6'(pop_history[2])) begin
                level_covers = 1'b0;
            end
        end
    end

    assign pops_allowed = (state == RUN) || (state == REJOIN && !group_held);
    assign pop_next = pops_allowed && (active != 4'd0) && pop_history[1:0] == 2'b00 && level_covers;

    // STATE MACHINE

    logic        initial_release;
    logic [3:0]  release_count;
    logic        joiner_flush;
    logic        cancel_in_flight;
    logic        release_pop;
    logic [3:0]  restart_settle;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state           <= SEEK;
            active          <= 4'd0;
            members         <= 4'd0;
            group_held      <= 1'b0;
            window_open     <= 1'b0;
            window_count    <= 7'd0;
            initial_release <= 1'b0;
            release_count   <= 4'd0;
            joiner_flush    <= 1'b0;
        end else begin
            joiner_flush <= 1'b0;

            if (window_open) begin
                window_count <= window_count + 7'd1;
            end

            if (align_restart) begin
                state       <= FLUSH;
                active      <= 4'd0;
                group_held  <= 1'b0;
                window_open <= 1'b0;
            end else begin
                unique case (state)
                    SEEK: begin
                        if (!window_open && any_hold) begin
                            window_open  <= 1'b1;
                            window_count <= 7'd0;
                        end
                        if (window_open && all_hold) begin
                            state           <= DRAIN;
                            members         <= involved;
                            initial_release <= 1'b1;
                            window_open     <= 1'b0;
                        end else if (window_expired) begin
                            state       <= FLUSH;
                            window_open <= 1'b0;
                        end
                    end

                    FLUSH: begin
                        state <= SEEK;
                    end

                    RUN: begin
                        active <= active & eligible;
                        if ((active & eligible) == 4'd0) begin
                            state <= SEEK;
                        end else if (joiners != 4'd0 && (restart_settle & active) == 4'd0) begin
                            state       <= REJOIN;
                            group_held  <= 1'b0;
                            window_open <= 1'b0;
                        end
                    end

                    REJOIN: begin
                        active <= active & eligible;
                        if ((active & eligible) == 4'd0) begin
                            state       <= SEEK;
                            window_open <= 1'b0;
                        end else begin
                            if (!group_held && |(held_valid & active)) begin
                                group_held <= 1'b1;
                            end
                            if (!window_open && any_hold) begin
                                window_open  <= 1'b1;
                                window_count <= 7'd0;
                            end
                            if (window_open && all_hold) begin
                                state           <= DRAIN;
                                members         <= involved;
                                initial_release <= 1'b0;
                                window_open     <= 1'b0;
                            end else if (window_expired) begin
                                window_open <= 1'b0;
                                if ((active & eligible & ~held_valid) == 4'd0) begin
                                    state           <= DRAIN;
                                    members         <= active & eligible;
                                    initial_release <= 1'b0;
                                end else if (group_held) begin
                                    state  <= FLUSH;
                                    active <= 4'd0;
                                end else begin
                                    joiner_flush <= 1'b1;
                                end
                            end
                        end
                    end

                    DRAIN: begin
                        members <= members & eligible;
                        if ((members & eligible) == 4'd0) begin
                            state  <= SEEK;
                            active <= 4'd0;
                        end else if (pop_history == 4'd0 && !count_pop) begin
                            state <= REQUEST;
                        end
                    end

                    REQUEST: begin
                        if (release_cfg_ready) begin
                            state         <= RELEASE_WAIT_STATE;
                            release_count <= 4'(RELEASE_WAIT);
                        end
                    end

                    RELEASE_WAIT_STATE: begin
                        members       <= members & eligible;
                        release_count <= release_count - 4'd1;
                        if ((members & eligible) == 4'd0) begin
                            state  <= SEEK;
                            active <= 4'd0;
                        end else if (release_count == 4'd1) begin
                            state <= RELEASE;
                        end
                    end

                    RELEASE: begin
                        state      <= RUN;
                        active     <= members;
                        group_held <= 1'b0;
                    end

                    default: begin
                        state <= SEEK;
                    end
                endcase
            end
        end
    end

    assign release_pop = (state == RELEASE) && !align_restart;

    // The stopped lanes ignored every pop still in flight when their hold is
    // first seen, so those pops are taken out of the count.
    assign cancel_in_flight = (state == REJOIN) && !group_held && |(held_valid & active);

    // SETTLING AFTER A FLUSH OR RELEASE

    // A lane's held report lags its mode by four cycles, so it is ignored for
    // a while after the mode that clears it.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int l = 0; l < 4; l++) begin
                settle[l] <= 3'd0;
            end
        end else begin
            for (int l = 0; l < 4; l++) begin
                if (dsk_mode[2*l +: 2] == MODE_FLUSH || (release_pop && members[l])) begin
                    settle[l] <= 3'(SETTLE_CYCLES);
                end else if (settle[l] != 3'd0) begin
                    settle[l] <= settle[l] - 3'd1;
                end
            end
        end
    end

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            restart_settle[l] = settle[l] != 3'd0;
        end
    end

    // SEEK WATCHDOG

    logic [20:0] seek_timer [4];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            nomark <= 4'd0;
            for (int l = 0; l < 4; l++) begin
                seek_timer[l] <= 21'd0;
            end
        end else begin
            for (int l = 0; l < 4; l++) begin
                if (!seeking[l] || held_valid[l]) begin
                    seek_timer[l] <= 21'd0;
                end else if (seek_timer[l] != seek_limit) begin
                    seek_timer[l] <= seek_timer[l] + 21'd1;
                end

                if (align_restart || !lane_enable[l] || !alive_in[l]) begin
                    nomark[l] <= 1'b0;
                end else if (seeking[l] && seek_timer[l] == seek_limit) begin
                    nomark[l] <= 1'b1;
                end
            end
        end
    end

    // MODES AND POPS

    logic [1:0] mode_next [4];

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            mode_next[l] = MODE_FLUSH;
            unique case (state)
                SEEK: begin
                    if (eligible[l]) begin
                        mode_next[l] = MODE_SEEK;
                    end
                end
                RUN: begin
                    if (active[l] && eligible[l]) begin
                        mode_next[l] = MODE_RUN;
                    end
                end
                REJOIN: begin
                    if (active[l] && eligible[l]) begin
                        mode_next[l] = MODE_STOP;
                    end else if (joiners[l] && !joiner_flush) begin
                        mode_next[l] = MODE_SEEK;
                    end
                end
                DRAIN, REQUEST, RELEASE_WAIT_STATE: begin
                    if (members[l]) begin
                        mode_next[l] = active[l] ? MODE_STOP : MODE_SEEK;
                    end
                end
                RELEASE: begin
                    if (members[l]) begin
                        mode_next[l] = MODE_RUN;
                    end
                end
                default: begin
                end
            endcase
            if (align_restart) begin
                mode_next[l] = MODE_FLUSH;
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dsk_mode <= {4{MODE_FLUSH}};
            dsk_pop  <= 4'd0;
        end else begin
            for (int l = 0; l < 4; l++) begin
                dsk_mode[2*l +: 2] <= mode_next[l];
                dsk_pop[l]         <= release_pop ? members[l] : (pop_next && active[l] && !align_restart);
            end
        end
    end

    // RELEASE START

    // The start is held from the accepted beat, so the timestamp and the
    // lanes' release time agree even when the copy changes in between.
    logic [31:0] release_start;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            release_start <= 32'd0;
        end else if (state == REQUEST && release_cfg_ready && initial_release) begin
            release_start <= timestamp_start;
        end
    end

    // TIMESTAMP

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pop_history       <= 4'd0;
            count_pop         <= 1'b0;
            timestamp         <= 32'd0;
            timestamp_restart <= 1'b0;
        end else begin
            timestamp_restart <= release_pop && initial_release;

            if (cancel_in_flight) begin
                pop_history <= 4'd0;
            end else begin
                pop_history <= {pop_history[2:0], release_pop || (pop_next && !align_restart)};
            end

            count_pop <= pop_history[3] && !cancel_in_flight;

            if (release_pop && initial_release) begin
                timestamp <= release_start;
            end else if (count_pop) begin
                timestamp <= timestamp + 32'd1;
            end
        end
    end

    // RELEASE TIME BEAT

    assign release_cfg_valid = (state == REQUEST);
    assign release_cfg_data  = initial_release ? timestamp_start[15:0] : timestamp[15:0];

    // STATUS

    assign aligned     = active != 4'd0;
    assign lane_active = active;
    assign lane_dead   = lane_enable & ~alive_in;
    assign lane_nomark = nomark;

endmodule
