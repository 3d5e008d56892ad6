# STAGE SUMMARY
# Read after a stage has set its parasitics. Timing is taken at both corners
# of the session, then the derates are taken off to measure the clock trees
# as the budgets define them: nominal propagated arrivals at every sink.
set stage [file rootname [file tail $::env(FLOW_OUT)]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "stage $stage"]

# UTILIZATION
# Standard cells, fill and decaps excluded, over the core less the macros and
# their halos clipped to the core.
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        lassign {0 0 0 0} left bottom right top
        if {$halo ne "NULL"} {
            lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
        }
        set width [expr {min([$box xMax] + $right, [$core xMax]) - max([$box xMin] - $left, [$core xMin])}]
        set height [expr {min([$box yMax] + $top, [$core yMax]) - max([$box yMin] - $bottom, [$core yMin])}]
        set blocked [expr {$blocked + double($width) * $height / ($dbu * $dbu)}]
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set placeable [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) - $blocked}]
lappend lines [format "cells %d" $cells]
lappend lines [format "cell_area_um2 %.0f" $cell_area]
lappend lines [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $placeable}]]

# TIMING
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    lappend lines [format "setup_wns_%s_ns %.3f" $corner [expr {min(0.0, [worst_slack -max -scene $corner])}]]
    lappend lines [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -scene $corner]]
    lappend lines [format "setup_worst_%s_ns %.3f" $corner [worst_slack -max -scene $corner]]
    lappend lines [format "hold_worst_%s_ns %.3f" $corner [worst_slack -min -scene $corner]]
    lappend lines [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -scene $corner]]
}
with_output_to_variable limits {report_check_types -violators -max_slew -max_capacitance -max_fanout}
lappend lines [format "limit_violations %d" [regexp -all -line {\(VIOLATED\)} $limits]]
report_checks -path_delay max -group_path_count 20 -format end > $reports/${stage}_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_setup.txt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_hold.txt
set channel [open $reports/${stage}_limits.txt w]
puts $channel $limits
close $channel

# CLOCK TREES
# The latest arrival over the corners is the slow corner's and the earliest
# the fast corner's, once the derates are off.
unset_timing_derate
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set slow {}
    set fast {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend slow [get_property $pin arrival_max_rise]
        lappend fast [get_property $pin arrival_min_rise]
    }
    if {![llength $slow]} continue
    foreach corner {slow fast} {
        set times [lsort -real [set $corner]]
        lappend lines [format "clock_%s_%s_insertion_ns %.3f" $name $corner [lindex $times end]]
        lappend lines [format "clock_%s_%s_skew_ns %.3f" $name $corner [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    lappend lines [format "clock_%s_sinks %d" $name [llength $slow]]
}

set report [join $lines \n]
puts $report
set channel [open $reports/$stage.txt w]
puts $channel $report
close $channel
