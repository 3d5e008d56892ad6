// Bin magnitudes stored in block 0 and summed with block 1 over a dwell.
module power_accumulator #(
  parameter  int HYPOTHESES = 16,
  localparam int ADDR_WIDTH = (HYPOTHESES > 16) ? 9 : 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            mag_shift,

  input  logic                  bin_valid,
  input  logic signed [24:0]    bin_re,
  input  logic signed [24:0]    bin_im,
  input  logic [4:0]            bin_hyp,
  input  logic [3:0]            bin_k,
  input  logic                  bin_block,

  output logic                  ram_write,
  output logic [ADDR_WIDTH-1:0] ram_write_addr,
  output logic [15:0]           ram_wdata,
  output logic                  ram_read,
  output logic [ADDR_WIDTH-1:0] ram_read_addr,
  input  logic [15:0]           ram_rdata,

  output logic                  cell_valid,
  output logic [15:0]           cell_power,
  output logic [4:0]            cell_hyp,
  output logic [3:0]            cell_k,
  output logic                  cell_last
);

  // BLOCK 1 READ
  // The read leaves straight from the bin registers, so its data is at the
  // RAM pins register in the same cycle as the magnitude below.
  logic [ADDR_WIDTH-1:0] bin_addr;

  assign bin_addr = {bin_hyp[ADDR_WIDTH-5:0], bin_k};
  assign ram_read = bin_valid & bin_block;
  assign ram_read_addr = bin_addr;

  // |RE| + |IM|
  logic [23:0] magnitude_re;
  logic [23:0] magnitude_im;
  logic [24:0] magnitude_sum;
  logic        sum_valid;
  logic        sum_block;
  logic        sum_last;
  logic [ADDR_WIDTH-1:0] sum_addr;

  assign magnitude_re = bin_re[24] ? 24'(-bin_re) : bin_re[23:0];
  assign magnitude_im = bin_im[24] ? 24'(-bin_im) : bin_im[23:0];

  always_ff @(posedge clk) begin
    magnitude_sum <= 25'(magnitude_re) + 25'(magnitude_im);
    sum_addr <= bin_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_block <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= bin_valid;
      sum_block <= bin_block;
      sum_last <= bin_block && bin_hyp == 5'(HYPOTHESES - 1) && bin_k == 4'd15;
    end
  end

  // SHIFT AND SATURATE
  logic [24:0]           shifted_sum;
  logic                  magnitude_valid;
  logic                  magnitude_block;
  logic                  magnitude_last;
  logic [ADDR_WIDTH-1:0] magnitude_addr;
  logic [15:0]           magnitude;

  assign shifted_sum = magnitude_sum >> mag_shift;

  always_ff @(posedge clk) begin
    magnitude <= (|shifted_sum[24:16]) ? 16'hFFFF : shifted_sum[15:0];
    magnitude_addr <= sum_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_block <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_valid <= sum_valid;
      magnitude_block <= sum_block;
      magnitude_last <= sum_last;
    end
  end

  // BLOCK 0 WRITE
  assign ram_write = magnitude_valid & ~magnitude_block;
  assign ram_write_addr = magnitude_addr;
  assign ram_wdata = magnitude;

  // BLOCK 1 SUM
  logic [16:0] dwell_sum;

  assign dwell_sum = 17'(ram_rdata) + 17'(magnitude);
  assign cell_valid = magnitude_valid & magnitude_block;
  assign cell_power = dwell_sum[16] ? 16'hFFFF : dwell_sum[15:0];
  assign cell_hyp = 5'(magnitude_addr[ADDR_WIDTH-1:4]);
  assign cell_k = magnitude_addr[3:0];
  assign cell_last = magnitude_last;

  // CHECKS
  // Disabled in reset, since a random start state reaches them before a
  // synchronized reset that starts low has any edge to act on.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(ram_read && ram_write && ram_read_addr == ram_write_addr))
    else $error("power RAM read and written at one address in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    bin_valid |-> bin_hyp < 5'(HYPOTHESES))
    else $error("bin of a hypothesis beyond HYPOTHESES");

  // Part of the handover budget: the RAM reads at edge 0, its data is
  // captured at edge 1 and the cell is compared before edge 2.
  assert property (@(posedge clk) disable iff (!rst_n)
    cell_valid |-> $past(ram_read, 2) && $past(ram_read_addr, 2) == magnitude_addr)
    else $error("power cell not two cycles after its read");

endmodule
