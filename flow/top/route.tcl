source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set_routing_layers -signal [join $signal_layers -]

# DETAILED ROUTE
# The router cures the antenna violations that are left at its end.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# RESULTS
# The database is written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUT)].spef
read_spef [file rootname $::env(FLOW_OUT)].spef
source $::env(FLOW_ROOT)/flow/common/summary.tcl
