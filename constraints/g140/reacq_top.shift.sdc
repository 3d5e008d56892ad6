# CLOCKS

# The test multiplexers in clock_reset put scan_clk on the core, ctl and lane
# trees, so it is the only clock of this mode.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# MODE

# Shift mode: every tree carries scan_clk and every scan flip-flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TRANSITION LIMITS

# The shift clock is held only below the flip-flops' second table point
# (0.516 ns) and the SRAM clock pins' own limit, since its 40 ns period leaves
# room for any distortion of the duty cycle. Data pins keep the functional
# limit.
set_max_transition 0.5 -clock_path [get_clocks scan_clk]
set_max_transition 1.263 [current_design]

# BOUNDARY

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains

set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 16.0 [get_ports scan_in[*]]
set_input_delay {*}$scan_edge -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$scan_edge -max 16.0 [get_ports scan_out[*]]
set_output_delay {*}$scan_edge -min 0.0 [get_ports scan_out[*]]

# Functional ports

set static_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready aid_valid aid_data[*] trk_epoch ho_credit
    lane*_i[*] lane*_q[*] lane*_frame}]
set functional_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
    axi_rvalid axi_rdata[*] axi_rresp[*] irq aid_ready ho_valid ho_data[*] ho_ready}]
# The tester holds the functional inputs steady while it shifts and reads no
# functional output, so these ports are bounded to one scan period and have no
# hold check.
set_max_delay 40.0 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Resets

# The reset synchronizers are bypassed in test mode, so every reset port reaches
# the flip-flops directly. The tester holds them static during shift, and they
# are bounded to one scan period with no hold check.
foreach reset {core_rst_n ctl_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n} {
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}
