source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set_routing_layers -signal [join $signal_layers -]

# DETAILED ROUTE
# The router cures the antenna violations that are left at its end.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# A call can stop with a few shorts left in the TopMetal1 corridor over the
# lanes. A further call goes on from its wires, so up to two more are made.
for {set call 1} {$call <= 2} {incr call} {
    set report [open $reports/route_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    if {$violations == 0} break
    puts "detailed route: $violations violations left, routing again"
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
# Wires that a call takes over from an earlier one keep their antenna
# violations through the router's own cure, so their nets get diodes here
# and are routed again.
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [check_antennas]
    if {$antenna_nets == 0} break
    puts "antennas: $antenna_nets nets, repair round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

# RESULTS
# The database is written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUT)].spef
read_spef [file rootname $::env(FLOW_OUT)].spef
source $::env(FLOW_ROOT)/flow/common/summary.tcl

# DATA SLEW BEFORE REPAIR
# Clock pins carry the clock-path limit, so the rows at the design's largest
# limit are the data pins.
with_output_to_variable slews {report_check_types -max_slew -max_count 1000000 -digits 3}
set rows {}
foreach line [split $slews \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
        lappend rows [list $pin $limit $slew $slack]
    }
}
if {![llength $rows]} {
    error "no slew rows in the timer's report"
}
set data_limit [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
set data_rows [lsort -real -decreasing -index 2 [lmap row $rows {if {[lindex $row 1] == $data_limit} {set row} else continue}]]
set over [llength [lmap row $data_rows {if {[lindex $row 3] < 0} {set row} else continue}]]
set lines [list [format "data_slew_limit_ns %.3f" $data_limit] "data_slew_violations $over" \
    [format "data_slew_worst_ns %.3f %s" [lindex $data_rows 0 2] [lindex $data_rows 0 0]]]
puts [join $lines \n]
set channel [open $reports/route.txt a]
puts $channel [join $lines \n]
close $channel
set channel [open $reports/route_data_slew.txt w]
foreach row [lrange $data_rows 0 49] {
    puts $channel [format "%-48s %7.3f %7.3f %7.3f" {*}$row]
}
close $channel
