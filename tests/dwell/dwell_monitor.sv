// Spacing of the scheduler's dwells in the locked bench's workload run.
module dwell_monitor;

  int expected = 1024;
  int seen = 0;
  int failures = 0;
  longint last = -1;

  initial void'($value$plusargs("dwell_cycles=%d", expected));

  // Every dwell after the first of a search ends exactly one dwell after the
  // one before it, counted in the scheduler's own cycle count.
  always @(reacq_tb.dut.u_scheduler.dwell_count) begin
    if (reacq_tb.dut.u_scheduler.dwell_count > 1 && last >= 0) begin
      seen++;
      if (reacq_tb.dut.u_scheduler.cycle_count - last != expected) begin
        failures++;
        $display("FAIL dwell_spacing: dwell %0d ended %0d cycles after the one before, expected %0d",
                 reacq_tb.dut.u_scheduler.dwell_count, reacq_tb.dut.u_scheduler.cycle_count - last, expected);
      end
    end
    last = reacq_tb.dut.u_scheduler.cycle_count;
  end

  final begin
    $display("FIGURE dwell_spacing_checked %0d", seen);
    if (seen >= 9 && failures == 0)
      $display("PASS dwell_spacing: %0d dwells, each %0d core cycles after the one before", seen, expected);
    else
      $display("FAIL dwell_spacing: %0d of %0d dwells off, %0d checked", failures, seen, seen);
  end

endmodule
