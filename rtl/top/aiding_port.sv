// Aiding message port into the satellite store.
module aiding_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        aid_valid,
  output logic        aid_ready,
  input  logic [63:0] aid_data,

  output logic        aid_write_valid,
  output logic [7:0]  aid_write_addr,
  output logic [63:0] aid_write_data,
  input  logic        aid_write_grant
);

  logic        accept;
  logic        holding_next;
  logic [63:0] message;

  assign accept = aid_valid & aid_ready;
  assign holding_next = accept | (aid_write_valid & ~aid_write_grant);

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_write_valid <= 1'b0;
      aid_ready <= 1'b0;
    end else begin
      aid_write_valid <= holding_next;
      aid_ready <= ~holding_next;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (accept) begin
      message <= aid_data;
    end
  end

  assign aid_write_addr = message[63:56];
  assign aid_write_data = {8'h00, message[55:0]};

endmodule
