// Result record queue for software in the 64x64 RAM.
module result_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rq_push,
  input  logic [63:0] rq_data,
  input  logic        result_pop,

  output logic [6:0]  result_count,
  output logic [63:0] result_head,
  output logic        queue_nonempty,
  output logic        queue_full,
  output logic        queue_overflow,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [5:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       pop;
  logic       push;
  logic       refill_pending;
  logic       refill;
  logic       refill_in_flight;
  logic       head_valid;
  logic [6:0] count_next;

  assign queue_nonempty = result_count != 7'd0;
  assign queue_full = result_count[6];

  // A pop of an empty queue does nothing, and a pop makes room for a push in the same cycle.
  assign pop = result_pop & queue_nonempty;
  assign push = rq_push & (~queue_full | pop);

  always_comb begin
    count_next = result_count;
    if (push & ~pop) begin
      count_next = result_count + 7'd1;
    end else if (pop & ~push) begin
      count_next = result_count - 7'd1;
    end
  end

  // RAM PORT
  assign refill = refill_pending & ~push & ~pop;
  assign ram_enable = push | refill;
  assign ram_write = push;
  assign ram_addr = push ? write_pointer : read_pointer;
  assign ram_wdata = rq_data;

  // POINTERS AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      result_count <= '0;
      queue_overflow <= 1'b0;
    end else begin
      result_count <= count_next;
      queue_overflow <= rq_push & ~push;
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // HEAD REFILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_pending <= 1'b0;
      refill_in_flight <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      refill_in_flight <= refill;
      if (pop) begin
        refill_pending <= count_next != 7'd0;
        head_valid <= 1'b0;
      end else if (push & ~queue_nonempty) begin
        refill_pending <= 1'b1;
      end else if (refill) begin
        refill_pending <= 1'b0;
      end
      if (refill_in_flight & ~pop) begin
        head_valid <= 1'b1;
      end
    end
  end

  assign result_head = head_valid ? ram_rdata : 64'd0;

endmodule
