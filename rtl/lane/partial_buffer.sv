// In-place store of one coherent block of segment sums, read out hypothesis by hypothesis.
module partial_buffer #(
  parameter int HYPOTHESES = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 sum_valid,
  input  logic [13:0]                          sum_i,
  input  logic [13:0]                          sum_q,
  input  logic [4:0]                           sum_hyp,
  input  logic [3:0]                           sum_seg,
  input  logic                                 sum_block,
  input  logic [7:0]                           sum_tag,

  output logic                                 ram_write,
  output logic [$clog2(16*HYPOTHESES)-1:0]     ram_write_addr,
  output logic [31:0]                          ram_wdata,
  output logic                                 ram_read,
  output logic [$clog2(16*HYPOTHESES)-1:0]     ram_read_addr,
  input  logic [31:0]                          ram_rdata,

  output logic                                 pb_valid,
  output logic [31:0]                          pb_data,
  output logic [4:0]                           pb_hyp,
  output logic [3:0]                           pb_seg,
  output logic                                 pb_block,
  output logic [7:0]                           pb_tag
);

  localparam int SUMS = 16 * HYPOTHESES;
  localparam int ABITS = $clog2(SUMS);
  localparam logic [ABITS-1:0] LAST = ABITS'(SUMS - 1);

  typedef logic [ABITS-1:0] addr_t;

  // one compare-subtract: a and step are both below SUMS - 1
  function automatic addr_t add_mod(input addr_t a, input addr_t step);
    logic [ABITS:0] total;
    total = {1'b0, a} + {1'b0, step};
    if (total >= {1'b0, LAST}) begin
      total = total - {1'b0, LAST};
    end
    return total[ABITS-1:0];
  endfunction

  // ADDRESS STEP
  // stride holds HYPOTHESES^b mod (SUMS - 1) for the block b being written,
  // which is also the stride of the reader of block b - 1. Multiplying by
  // HYPOTHESES uses 16 * HYPOTHESES = 1 mod (SUMS - 1).
  addr_t  stride;
  addr_t  stride_next;

  assign stride_next = addr_t'(stride >> 4) + addr_t'(stride[3:0] * HYPOTHESES);

  // WRITER
  logic   write_last;
  addr_t  write_addr;

  assign write_last     = sum_valid && sum_seg == 4'd15 && sum_hyp == 5'(HYPOTHESES - 1);
  assign ram_write      = sum_valid;
  assign ram_write_addr = write_last ? LAST : write_addr;
  assign ram_wdata      = {{2{sum_i[13]}}, sum_i, {2{sum_q[13]}}, sum_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      stride     <= addr_t'(1);
    end else if (write_last) begin
      write_addr <= '0;
      stride     <= stride_next;
    end else if (sum_valid) begin
      write_addr <= add_mod(write_addr, stride);
    end
  end

  // READER
  // The reader starts in the cycle after the block's last write. The writer
  // of the next block starts 33 - HYPOTHESES cycles after that write at the
  // earliest, and is slower from then on, so every read of an address comes
  // before its next write.
  logic   reading;
  addr_t  read_step;
  addr_t  read_addr;
  logic   read_block;
  logic   [7:0] read_tag;

  assign ram_read      = reading;
  assign ram_read_addr = read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_step <= '0;
      read_addr <= '0;
    end else if (write_last) begin
      reading   <= 1'b1;
      read_step <= '0;
      read_addr <= '0;
    end else if (reading) begin
      read_step <= read_step + addr_t'(1);
      if (read_step == LAST) begin
        reading <= 1'b0;
      end
      if (read_step == LAST - addr_t'(1)) begin
        read_addr <= LAST;
      end else begin
        read_addr <= add_mod(read_addr, stride);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_last) begin
      read_block <= sum_block;
      read_tag   <= sum_tag;
    end
  end

  // READ DATA ALIGNMENT
  // Data of a read in cycle t is in the capture register at the macro in
  // cycle t + 2.
  logic [1:0]  read_pipe;
  addr_t       step_pipe [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], reading};
    end
  end

  always_ff @(posedge clk) begin
    step_pipe[0] <= read_step;
    step_pipe[1] <= step_pipe[0];
  end

  assign pb_valid = read_pipe[1];
  assign pb_data  = ram_rdata;
  assign pb_hyp   = 5'(step_pipe[1] >> 4);
  assign pb_seg   = step_pipe[1][3:0];
  assign pb_block = read_block;
  assign pb_tag   = read_tag;

  // ORDER CHECKS
  addr_t write_step;

  assign write_step = addr_t'(sum_seg) * addr_t'(HYPOTHESES) + addr_t'(sum_hyp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      no_collision: assert (!(ram_write && ram_read && ram_write_addr == ram_read_addr))
        else $error("partial buffer read and written at one address in one cycle");
      read_before_write: assert (!(ram_write && reading) || read_step > write_step)
        else $error("partial buffer step %0d written before the previous block read it", write_step);
    end
  end

endmodule
