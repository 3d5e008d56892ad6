// Two-port 256x16 RAM, write on port A and read on port B.
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [15:0] wdata,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [15:0] rdata
);

  logic [15:0] macro_rdata;
  logic [15:0] unused_write_port_data;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_port_data),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_rdata),
    .B_BM        (16'hFFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

  // PIN REGISTER
  // Clock to output is about 5.2 ns at the slow corner, so the data goes
  // into this register with no logic in front of it.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
