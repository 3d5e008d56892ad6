# CLOCKS

create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# The clock unit divides core_clk by two outside the block, edge-aligned, so
# ctl_clk is declared from the core_clk port and paths between the two are timed.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.429 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ctl_clk]

foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 30.547 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 0.917 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold 0.050 [get_clocks lane${lane}_clk]
}

# MODE

# Functional mode: the test multiplexers pass core_clk, ctl_clk and the lane
# clocks, and the scan flip-flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TRANSITION LIMITS

# Clock pins stay below the fourth point of the cells' delay tables (0.329 ns),
# where the tree's arrivals are still read from closely spaced points, and
# data pins below the sixth point (1.263 ns), where a slower input would be
# read across the tables' last wide interval.
set_max_transition 0.32 -clock_path [get_clocks {core_clk ctl_clk lane*_clk}]
set_max_transition 1.263 [current_design]

# BOUNDARY

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI4-Lite and interrupt

set ctl_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set ctl_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
    axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set ctl_edge [at_mean_arrival ctl_clk]
set_input_delay {*}$ctl_edge -max 7.8 $ctl_inputs
set_input_delay {*}$ctl_edge -min 0.0 $ctl_inputs
set_output_delay {*}$ctl_edge -max 7.8 $ctl_outputs
set_output_delay {*}$ctl_edge -min 0.0 $ctl_outputs

# Aiding, tracking epoch and handover

set core_edge [at_mean_arrival core_clk]
set aiding_inputs [get_ports {aid_valid aid_data[*] trk_epoch}]
set_input_delay {*}$core_edge -max 4.3 $aiding_inputs
set_input_delay {*}$core_edge -min 0.0 $aiding_inputs
set_output_delay {*}$core_edge -max 4.3 [get_ports aid_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports aid_ready]

set_input_delay {*}$core_edge -max 3.5 [get_ports ho_credit]
set_input_delay {*}$core_edge -min 0.0 [get_ports ho_credit]
set handover_outputs [get_ports {ho_valid ho_data[*] ho_ready}]
set_output_delay {*}$core_edge -max 3.5 $handover_outputs
set_output_delay {*}$core_edge -min 0.0 $handover_outputs

# Lane samples

# The front-ends launch on their own forwarded clock, so the window counts from
# the clock edge at the port and takes no tree arrival.
foreach lane {0 1 2 3} {
    set samples [get_ports [list lane${lane}_i[*] lane${lane}_q[*] lane${lane}_frame]]
    set_input_delay -clock lane${lane}_clk -max 14.0 $samples
    set_input_delay -clock lane${lane}_clk -min 3.0 $samples
}

# Resets

# Every reset port is sampled by a synchronizer in its own domain, and the
# core and ctl resets also gate the ready outputs and the satellite memory's
# enables at once. Each is bounded to one period of its domain and has no
# hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 14.284 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
foreach lane {0 1 2 3} {
    set_max_delay 30.547 -ignore_clock_latency -from [get_ports lane${lane}_rst_n]
    set_false_path -hold -from [get_ports lane${lane}_rst_n]
}

# Scan ports

# scan_en is 0 in this mode, so no scan-in bit reaches a register output and no
# scan output carries data that the chip reads. The ports are bounded like
# asynchronous ones, because a chain of a lane clock would otherwise be timed as
# a crossing from core_clk.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 7.142 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
