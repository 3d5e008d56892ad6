source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode the top drives scan_clk into both clock pins of the lane.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# MODE
# Shift with the reset synchronizers bypassed; the reset ports hold every
# flip-flop out of reset.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TRANSITION LIMITS
# The shift clock is held only below the flip-flops' second table point
# (0.516 ns) and the SRAM clock pins' own limit, since its 40 ns period leaves
# room for any distortion of the duty cycle. Data pins keep the functional
# limit.
set_max_transition 0.5 -clock_path [get_clocks scan_clk]
set_max_transition 1.263 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# PORTS
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] lane_i[*] lane_q[*] lane_frame cfg_* cmd_* snap_* dsk_mode[*] dsk_pop}]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
