source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set final [file dirname $::env(FLOW_OUT)]/final

# ROUTING BLOCKAGES
# The blockages that closed the east margin's lower layers only kept the
# router's vertical wires in the corridor. They are no metal, and the grid's
# via stacks in the margin run through them, so they go once routing is done.
foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] eq "NULL"} {
        odb::dbObstruction_destroy $obstruction
    }
}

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

# PARASITICS
# The kit's reference rules are nominal. The slow and fast files carry the
# spread of its other rule sets, 1.12 and 0.88 times the capacitance.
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
source $::env(FLOW_ROOT)/flow/common/summary.tcl
