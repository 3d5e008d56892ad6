source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl

# The port budgets follow the clock tree once it is built, so the constraints
# are read again then. The tree builder names its buffers clkbuf_*.
if {[llength [get_cells -quiet clkbuf_*]]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
}

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set congestion $::env(FLOW_REPORTS)/grt_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion
write_guides [file rootname $::env(FLOW_OUT)].guide
estimate_parasitics -global_routing

# RESULTS
# Gcells over their capacity are counted over the lanes, where the top has
# only TopMetal1, and elsewhere (strip, channels and margins).
set block [ord::get_db_block]
set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_cell" *] {
    lappend lanes [[$block findInst [get_full_name $cell]] getBBox]
}
set dbu [$block getDbUnitsPerMicron]
set over_lanes 0
set elsewhere 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    foreach line [split [read $channel] \n] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        if {$usage <= $capacity} continue
        set inside 0
        foreach box $lanes {
            if {$x0 * $dbu >= [$box xMin] && $x1 * $dbu <= [$box xMax] && $y0 * $dbu >= [$box yMin] && $y1 * $dbu <= [$box yMax]} {
                set inside 1
            }
        }
        if {$inside} { incr over_lanes } else { incr elsewhere }
    }
    close $channel
}

set lines {}
lappend lines "stage grt"
lappend lines "gcells_over_capacity_over_lanes $over_lanes"
lappend lines "gcells_over_capacity_elsewhere $elsewhere"
set worst [worst_slack -max]
lappend lines [format "wns_ns %.3f" [expr {min(0.0, $worst)}]]
lappend lines [format "tns_ns %.3f" [total_negative_slack -max]]
lappend lines [format "worst_slack_ns %.3f" $worst]
lappend lines [format "worst_hold_slack_ns %.3f" [worst_slack -min]]
set report [join $lines \n]
puts $report
set channel [open $::env(FLOW_REPORTS)/grt.txt w]
puts $channel $report
close $channel
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $::env(FLOW_REPORTS)/grt_path.txt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
