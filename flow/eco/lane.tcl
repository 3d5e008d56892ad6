source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
source $::env(FLOW_ROOT)/flow/eco/edit.tcl
set_routing_layers -signal [join $signal_layers -]
set final [file dirname $::env(FLOW_OUT)]/final

# TIMING OF THE ROUTED 1.2 LANE
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.before.spef
read_spef $final.before.spef
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# NETLIST CHANGE
# Both reset synchronizers of the lane sample their port through a chain
# with no clear. No cell is added, placed or moved.
global_route -start_incremental
set touched {}
foreach chain {u_core_reset u_lane_reset} {
    lappend touched {*}[resynchronize_chain $chain/u_release]
}

# ROUTING
# Only the touched nets lose their wires and are routed again.
eco_reroute $touched
global_route -end_incremental
detailed_route -output_drc $reports/reset_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/reset_eco_antennas.rpt

# TIMING OF THE TOUCHED PATHS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
eco_touched_timing $touched $reports/reset_eco_paths.txt

# RESULTS
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog $final.v
source $::env(FLOW_ROOT)/flow/common/summary.tcl
