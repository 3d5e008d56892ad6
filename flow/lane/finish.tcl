source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
set_routing_layers -signal [join $signal_layers -]
set final [file dirname $::env(FLOW_OUT)]/final

# FILL
# Plain fill cells only. A decap put into a fill place after routing shorts
# or crowds the Metal1 wiring that passes over it (runs/spares.rst, decap
# trial); decaps go in later, into places clear of that wiring.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# RESULTS
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
file copy -force [file rootname $::env(FLOW_OUT)].def $final.def
write_verilog $final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
source $::env(FLOW_ROOT)/flow/common/summary.tcl
