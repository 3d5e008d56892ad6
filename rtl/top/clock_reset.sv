// Test clock multiplexers and reset synchronizers of the top.
module clock_reset (
    input  logic       core_clk,
    input  logic       ctl_clk,
    input  logic       scan_clk,
    input  logic [3:0] lane_clk_in,
    input  logic       test_mode,
    input  logic       core_rst_n,
    input  logic       ctl_rst_n,
    output logic       core_clk_root,
    output logic       ctl_clk_root,
    output logic [3:0] lane_clk_out,
    output logic       core_rst_sync_n,
    output logic       ctl_rst_sync_n
);

    // CLOCK ROOTS

    clock_mux u_core_clk_mux (
        .clk0   (core_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk_out(core_clk_root)
    );

    clock_mux u_ctl_clk_mux (
        .clk0   (ctl_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk_out(ctl_clk_root)
    );

    // LANE CLOCKS

    // These are placed in the west margin, between each laneN_clk port and
    // its lane's clock pin.
    for (genvar l = 0; l < 4; l++) begin : g_lane
        clock_mux u_lane_clk_mux (
            .clk0   (lane_clk_in[l]),
            .clk1   (scan_clk),
            .select (test_mode),
            .clk_out(lane_clk_out[l])
        );
    end

    // RESETS

    reset_sync u_core_reset (
        .clk      (core_clk_root),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_sync_n)
    );

    reset_sync u_ctl_reset (
        .clk      (ctl_clk_root),
        .rst_n_in (ctl_rst_n),
        .test_mode(test_mode),
        .rst_n_out(ctl_rst_sync_n)
    );

endmodule
