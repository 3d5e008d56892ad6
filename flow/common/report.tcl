# STAGE REPORT
set stage [file rootname [file tail $::env(FLOW_OUT)]]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization: standard cells over the core less the macros and their halos.
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set buffers 0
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
    if {[$master getType] ne "CORE" || [string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match {sg13g2_buf_*} [$master getName]]} {
        incr buffers
    }
}
set placeable [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) - $blocked}]

set lines {}
lappend lines "stage $stage"
lappend lines [format "cells %d (%d buffers, %d without)" $cells $buffers [expr {$cells - $buffers}]]
lappend lines [format "cell_area_um2 %.0f" $cell_area]
lappend lines [format "placeable_um2 %.0f" $placeable]
lappend lines [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $placeable}]]
set worst [worst_slack -max]
lappend lines [format "wns_ns %.3f" [expr {min(0.0, $worst)}]]
lappend lines [format "tns_ns %.3f" [total_negative_slack -max]]
lappend lines [format "worst_slack_ns %.3f" $worst]
set report [join $lines \n]
puts $report
set channel [open $::env(FLOW_REPORTS)/$stage.txt w]
puts $channel $report
close $channel
report_checks -path_delay max -group_path_count 20 -format end > $::env(FLOW_REPORTS)/${stage}_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $::env(FLOW_REPORTS)/${stage}_path.txt

# WORST SLACK BY UNIT
# Endpoints are grouped by the first level of their name, which is the unit
# instance; the pin registers of the lane itself stand under "lane".
with_output_to_variable endpoints {report_checks -path_delay max -group_path_count 100000 -format end}
set worst_by_unit {}
foreach line [split $endpoints \n] {
    if {![regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} continue
    set unit [expr {[string first / $pin] >= 0 && [string match u_* $pin] ? [lindex [split $pin /] 0] : "lane"}]
    if {![dict exists $worst_by_unit $unit] || $slack < [dict get $worst_by_unit $unit]} {
        dict set worst_by_unit $unit $slack
    }
}
set channel [open $::env(FLOW_REPORTS)/${stage}_units.txt w]
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst_by_unit] {
    puts $channel [format "%-24s %8.3f" $unit $slack]
}
close $channel
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -fields {fanout capacitance slew} -digits 3 \
        > $::env(FLOW_REPORTS)/${stage}_path_[get_name $clock].txt
}
