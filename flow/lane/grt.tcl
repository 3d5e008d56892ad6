source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
set_routing_layers -signal [join $signal_layers -]

# GLOBAL ROUTE
# Metal1 carries the rails and the cell pins, and Metal2 the pin access, so
# both lose most of their capacity; the upper layers lose little.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in now, so that the detailed route finds them placed.
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement

# RESULTS
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
estimate_parasitics -global_routing
source $::env(FLOW_ROOT)/flow/common/summary.tcl
