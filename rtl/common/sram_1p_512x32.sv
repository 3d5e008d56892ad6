// Single-port 512x32 SRAM with its read data registered at the macro pins.
module sram_1p_512x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] macro_dout;

    // Read enable stays low on writes so that DOUT keeps the last read word.
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (enable),
        .A_WEN      (write),
        .A_REN      (~write),
        .A_ADDR     (addr),
        .A_DIN      (wdata),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  (32'd0)
    );

    // DOUT is a two-cycle path, so rdata holds a read's word from the second edge
    // after the read edge. No logic may be placed between DOUT and this register.
    always_ff @(posedge clk) begin
        rdata <= macro_dout;
    end

endmodule
