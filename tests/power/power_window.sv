`timescale 1ns/1ps

// Marks of the idle power window in the top testbench's workload run.
module power_window;

  // Lane pins, which the RTL and the netlists share.
  wire [7:0] lane_modes = {reacq_tb.dut.u_lane3.dsk_mode, reacq_tb.dut.u_lane2.dsk_mode,
                           reacq_tb.dut.u_lane1.dsk_mode, reacq_tb.dut.u_lane0.dsk_mode};
  wire [3:0] lane_commands = {reacq_tb.dut.u_lane3.cmd_valid, reacq_tb.dut.u_lane2.cmd_valid,
                              reacq_tb.dut.u_lane1.cmd_valid, reacq_tb.dut.u_lane0.cmd_valid};

  // IDLE
  // The window opens at the first falling core edge at which every lane is
  // aligned and in run (dsk_mode 0), and closes at the first one at which a
  // lane takes a dwell command (cmd_valid). With +window=idle the run ends
  // there.
  initial begin
    string window;
    if (!$value$plusargs("window=%s", window)) begin
      window = "workload";
    end
    do @(negedge reacq_tb.core_clk); while (lane_modes !== 8'h00);
    $display("WINDOW idle_from_ns %.3f", $realtime);
    do @(negedge reacq_tb.core_clk); while ((|lane_commands) !== 1'b1);
    $display("WINDOW idle_to_ns %.3f", $realtime);
    if (window == "idle") begin
      $finish;
    end
  end

  final begin
    $display("WINDOW end_ns %.3f", $realtime);
  end

endmodule
