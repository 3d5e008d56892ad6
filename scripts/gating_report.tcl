# Worst clock-gating setup and hold at every gate's enable of one level, on
# the final layout and the flow's extraction at one corner, in functional mode.
# The lane keeps only its nominal extraction, which then serves every corner.
source $::env(FLOW_ROOT)/flow/common/setup.tcl
set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
if {![file exists [file dirname $::env(FLOW_IN)]/$spef]} {
    set spef final.spef
}
puts "parasitics [file dirname $::env(FLOW_IN)]/$spef"
read_spef [file dirname $::env(FLOW_IN)]/$spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*" *] -filter "name == GATE"]
if {[llength $enables] == 0} {
    puts "FAIL gates: no clock gate in $level"
    exit 1
}
foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -to $enables -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        puts "FAIL $kind: no timed path to the [llength $enables] gate enables of $level at $corner"
        exit 1
    }
    set slack [get_property $path slack]
    puts [format "gating %s %s %s: %.3f ns at %s, %d gates" $level $corner $kind $slack \
        [get_full_name [get_property $path endpoint]] [llength $enables]]
}
