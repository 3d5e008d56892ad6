// The top testbench with the lane phase probe beside it.
module probe_top;

  reacq_tb reacq_tb ();
  lane_phase_probe probe ();

endmodule
