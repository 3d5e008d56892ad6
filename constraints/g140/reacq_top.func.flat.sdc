# LANE EXCEPTIONS FOR FLAT TIMING
# Read after the top's functional SDC when the lanes are timed flat from
# their netlists. Block-level timing sees each lane as one cell and must not
# read this file, since its names exist only inside the lanes.

# CLOCK CROSSINGS
# Only the elastic buffers cross between a lane clock and core_clk, as in the
# lane's own constraints: each bit is bounded to 0.8 of the capturing clock's
# period, and the hold check of the crossing means nothing.
foreach lane {0 1 2 3} {
    set_max_delay 5.714 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_max_delay 24.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}

# SNAPSHOT READ
# The snapshot macros are read at most every second cycle and their data is
# captured two cycles after the read edge, which the RTL asserts.
set snapshot_macros [get_cells {u_lane*/u_snapshot_even/u_macro u_lane*/u_snapshot_odd/u_macro}]
set_multicycle_path 2 -setup -from $snapshot_macros
set_multicycle_path 1 -hold -from $snapshot_macros
