source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edit.tcl
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set final [file dirname $::env(FLOW_OUT)]/final

# NETLIST CHANGE
# Both reset synchronizers sample their port through a chain with no clear,
# the register file's command registers take the ctl clear, and the ready
# outputs, the interrupt, the handover's valid and the satellite store's
# memory enables are gated by their reset ports.
global_route -start_incremental
set touched {}
foreach chain {u_clock_reset/u_core_reset u_clock_reset/u_ctl_reset} {
    lappend touched {*}[resynchronize_chain $chain/u_release]
}

set cleared {
    u_axi_regs/config_live* u_axi_regs/config_write* u_axi_regs/config_reload* u_axi_regs/aw_held*
    u_axi_regs/w_held* u_axi_regs/ar_held* u_axi_regs/axi_bvalid* u_axi_regs/axi_rvalid*
}
foreach command {align_command sat_write_command sat_read_command pop_command clear_command} {
    lappend touched {*}[eco_add_clear u_axi_regs/$command $cleared u_clock_reset/u_ctl_reset/u_release]
}

foreach {port reset} {
    axi_awready ctl_rst_n
    axi_wready ctl_rst_n
    axi_arready ctl_rst_n
    aid_ready core_rst_n
    ho_ready core_rst_n
    ho_valid core_rst_n
    irq ctl_rst_n
} {
    lappend touched {*}[eco_gate_output $port $reset sg13g2_and2_1]
}

set satellite [eco_inst "u_satellite_ram/u_macro"]
foreach pin {A_MEN A_WEN A_REN} {
    lappend touched {*}[eco_gate_pin $satellite $pin core_rst_n sg13g2_and2_1 eco_satellite_[string tolower $pin]_gate]
}

# The six gates on the core reset port spread from the north strip to the
# satellite memory, too long a wire for the port's input buffer alone.
lappend touched {*}[eco_buffer_gate_inputs [eco_reset_net core_rst_n] sg13g2_buf_4 eco_core_reset_buffer]

# Fill cells go back around the gates, and nothing else moves.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ROUTING
eco_reroute $touched
global_route -end_incremental
detailed_route -output_drc $reports/reset_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/reset_eco_antennas.rpt

# PARASITICS
# As at the finish of 1.2: nominal rules, with the slow and fast files at
# 1.12 and 0.88 times the capacitance.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $final.spef
set channel [open $final.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open ${final}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $channel
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner ${final}_$corner.spef
    }
}
eco_touched_timing $touched $reports/reset_eco_paths.txt

# RESULTS
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog $final.v
source $::env(FLOW_ROOT)/flow/common/summary.tcl
