source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
set_routing_layers -signal [join $signal_layers -]
set stem [file rootname $::env(FLOW_OUT)]

# TIMING OF THE ROUTED LANE
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.before.spef
read_spef $stem.before.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# REPAIR
# Setup is held to 0.1 ns and hold to 0.05 ns, which cover the spread of the
# sign-off extraction around the flow's own. Only the nets whose cells were
# added, resized or moved are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# RESULTS
write_db $::env(FLOW_OUT)
write_def $stem.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
source $::env(FLOW_ROOT)/flow/common/summary.tcl
