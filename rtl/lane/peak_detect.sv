// Strongest power cell of each dwell, the smaller address winning a tie.
module peak_detect (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cell_valid,
  input  logic [15:0] cell_power,
  input  logic [4:0]  cell_hyp,
  input  logic [3:0]  cell_k,
  input  logic        cell_last,

  output logic        pk_valid,
  output logic [15:0] pk_power,
  output logic [4:0]  pk_phase,
  output logic [3:0]  pk_bin
);

  // COMPARE
  // The address is inverted below the power, so at equal power the cell with
  // the smaller 16h + k compares as stronger.
  logic scan_open;                       // a dwell's first cell has been taken
  logic stronger;

  assign stronger = {cell_power, ~cell_hyp, ~cell_k} > {pk_power, ~pk_phase, ~pk_bin};

  // The best cell so far is the output, so the peak stands from the cycle
  // after the last cell until the next dwell's first cell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_open <= 1'b0;
      pk_valid <= 1'b0;
      pk_power <= '0;
      pk_phase <= '0;
      pk_bin <= '0;
    end else begin
      pk_valid <= cell_valid & cell_last;
      if (cell_valid) begin
        scan_open <= ~cell_last;
      end
      if (cell_valid && (stronger || !scan_open)) begin
        pk_power <= cell_power;
        pk_phase <= cell_hyp;
        pk_bin <= cell_k;
      end
    end
  end

  // CHECKS
  // Disabled in reset, since a random start state reaches them before a
  // synchronized reset that starts low has any edge to act on.
  assert property (@(posedge clk) disable iff (!rst_n)
    pk_valid |-> $past(cell_valid && cell_last))
    else $error("peak not one cycle after the dwell's last cell");

endmodule
