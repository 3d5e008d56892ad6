source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/scan.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
set_routing_layers -signal [join $signal_layers -]

# SCAN CHAINS
# A first placement by wire length alone gives the places that the chains
# are ordered by.
global_placement -density $placement_density
foreach chain [scan_stitch $scan_chains] {
    lassign $chain index clock length
    puts "scan chain $index: $clock, $length flip-flops"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# RESULTS
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
source $::env(FLOW_ROOT)/flow/common/report.tcl
