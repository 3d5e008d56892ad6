// Active-low reset, asserted at once and released on clk.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic release_n;

    sync_cell #(
        .STAGES(2)
    ) u_release (
        .clk  (clk),
        .rst_n(rst_n_in),
        .d    (1'b1),
        .q    (release_n)
    );

    // Scan shift drives every flip-flop from the reset port directly.
    assign rst_n_out = test_mode ? rst_n_in : release_n;

endmodule
