source $::env(FLOW_ROOT)/flow/common/setup.tcl
set final [file dirname $::env(FLOW_IN)]/final

# One corner a session, with the lane's view of that corner.
read_spef [dict get [list slow ${final}_slow.spef fast ${final}_fast.spef] $corner]
set_propagated_clock [all_clocks]

foreach pin $::env(FLOW_PATH_PINS) {
    foreach kind {max min} {
        report_checks -through [get_pins $pin] -path_delay $kind -fields {slew cap} -digits 3 -format full_clock_expanded
    }
}
puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
