source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name lane_clk -period 30.547 [get_ports lane_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -setup 0.917 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk lane_clk}]

# MODE
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TRANSITION LIMITS
# Clock pins stay below the fourth point of the cells' delay tables (0.329 ns),
# where the tree's arrivals are still read from closely spaced points, and
# data pins below the sixth point (1.263 ns), where a slower input would be
# read across the tables' last wide interval.
set_max_transition 0.32 -clock_path [get_clocks {core_clk lane_clk}]
set_max_transition 1.263 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# LANE CLOCK PORTS
# The front-end's data changes 3.0 to 14.0 ns after the lane clock edge at
# the pin, so these delays count from the clock port and not from the tree.
set lane_inputs [get_ports {lane_i[*] lane_q[*] lane_frame}]
set_input_delay -clock lane_clk -max 14.0 $lane_inputs
set_input_delay -clock lane_clk -min 3.0 $lane_inputs

# CORE CLOCK PORTS
# Each core pin has a register next to it on both sides of the boundary. The
# top's wire and register take 4.5 ns of the period on inputs and 4.0 ns on
# outputs, from the wire and repeater delays of the 1.5 flat paths.
set core_inputs [get_ports {cfg_* cmd_* snap_* dsk_mode[*] dsk_pop}]
set core_outputs [get_ports {dsk_held dsk_level[*] dsk_alive pk_* st_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.5 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 4.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# SCAN PORTS
# The chains keep their ports in this mode too, each on its own domain's clock
# (chains 0 to 2 on core_clk, chain 3 on the lane clock).
set_input_delay {*}$outside -max 4.5 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max 5.5 [get_ports {scan_in[3]}]
set_input_delay {*}$lane_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$lane_outside -max 5.5 [get_ports {scan_out[3]}]
set_output_delay {*}$lane_outside -min 0.0 [get_ports {scan_out[3]}]

# RESETS
# The resets are sampled by the lane's own synchronizers, which assert and
# release them, so their ports get a bound instead of a budget.
set_max_delay 5.714 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# CLOCK CROSSINGS
# Only the elastic buffer crosses between the lane clock and core_clk: the
# Gray pointers and the sticky flags through two-stage synchronizers, and the
# buffer words, which are read two core cycles after the pointer that covers
# them. Each bit is bounded to 0.8 of the capturing clock's period.
set_max_delay 5.714 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 24.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# SNAPSHOT READ
# The snapshot macros are read at most every second cycle and their data is
# captured two cycles after the read edge, which the RTL asserts.
set snapshot_macros [get_cells {u_snapshot_even/u_macro u_snapshot_odd/u_macro}]
set_multicycle_path 2 -setup -from $snapshot_macros
set_multicycle_path 1 -hold -from $snapshot_macros
