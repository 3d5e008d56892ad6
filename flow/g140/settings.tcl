# CLOCK TREE
# Every leaf keeps one sink free under the kit's fanout limit, so that a
# later metal change can clock a spare flip-flop from the nearest leaf.
set clock_leaf_sinks 7

# PINS
# The top's north and east pins follow its netlist when the placer spreads
# them, so the grade places each where release 1.5 has it. The lane's pins
# are placed in a fixed order and come out equal without this.
if {$::env(FLOW_LEVEL) eq "reacq_top"} {
    set pin_places flow/g140/reacq_top.pins.tcl
}
