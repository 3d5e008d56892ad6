// Clock multiplexer as synthesis reads it when it gates clocks.
module clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    sg13g2_buf_2 u_cell (
        .A(clk0),
        .X(clk_out)
    );

endmodule
