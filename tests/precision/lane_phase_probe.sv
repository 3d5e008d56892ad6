// Period of lane 0 and the phase of its rising edges after core_clk.
module lane_phase_probe;

  realtime core_rise = 0.0;
  realtime lane_rise = 0.0;
  realtime period;
  realtime offset;
  realtime offset_low = 1.0e9;
  realtime offset_high = -1.0e9;
  realtime period_low = 1.0e9;
  realtime period_high = -1.0e9;
  real set_period = 0.0;
  longint edges = 0;

  always @(posedge reacq_tb.core_clk)
    core_rise = $realtime;

  // One line for each run of lane edges at one set period, and every 1,000
  // edges while lane 0 runs at 3.5 core periods.
  always @(posedge reacq_tb.lane_clk[0]) begin
    if (reacq_tb.lane_period[0] != set_period && edges > 0) begin
      report();
      edges = 0;
    end
    set_period = reacq_tb.lane_period[0];
    period = $realtime - lane_rise;
    lane_rise = $realtime;
    offset = $realtime - core_rise;
    edges++;
    if (edges > 1) begin
      if (period < period_low) period_low = period;
      if (period > period_high) period_high = period;
    end
    if (offset < offset_low) offset_low = offset;
    if (offset > offset_high) offset_high = offset;
    if (edges % 1000 == 0 && set_period < 25.5)
      report();
  end

  function automatic void report();
    if (edges > 1)
      $display("PROBE at %0.3f ns: lane 0 set to %0.6f ns, ran at %0.6f to %0.6f ns, rose %0.4f to %0.4f ns after core_clk",
               $realtime, set_period, period_low, period_high, offset_low, offset_high);
    offset_low = 1.0e9;
    offset_high = -1.0e9;
    period_low = 1.0e9;
    period_high = -1.0e9;
  endfunction

endmodule
