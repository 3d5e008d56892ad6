# CLOCK TREE
# Every leaf keeps one sink free under the kit's fanout limit, so that a
# later metal change can clock a spare flip-flop from the nearest leaf.
set clock_leaf_sinks 7

# PINS
# The top laid out again keeps every pin where release 1.5 has it.
if {$::env(FLOW_LEVEL) eq "reacq_top"} {
    set pin_places flow/g115/reacq_top.pins.tcl
}
