# Mean clock arrival at the top's own registers, from which the port budgets
# count, on the flow's extraction of the final layout at one corner.
source $::env(FLOW_ROOT)/flow/common/setup.tcl
set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
read_spef [file dirname $::env(FLOW_IN)]/$spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
foreach clock $::env(MEAN_CLOCKS) {
    puts [format "mean %s %s %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}
