source [file join [file dirname [info script]] check_common.tcl]

# DESIGN
# Port budgets count from the mean arrival at the registers, so the
# constraints are read once the parasitics are in and the trees are known.
set corner [check_corner]
set mode [input_value CHECK_MODE]
set lanes [read_levels $corner flat]
set ::clock_tree_built 1
read_constraints [input CHECK_SDC]
set_propagated_clock [all_clocks]
apply_case
puts "corner $corner, [dict get $rc_corners $corner] RC, mode $mode, lanes [join $lanes { }], constraints [join $::env(CHECK_SDC) {, }]"

# WHOLE DESIGN
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        judge 0 $check "no $check slack at $corner in $mode"
        continue
    }
    judge [expr {$worst >= 0.0}] $check [format "%s %s: worst slack %.3f ns, TNS %.3f ns" $mode $corner $worst $total]
}

# LANE BOUNDARY
# The paths through any pin of a lane, which the lane's timing view and the
# top's own run each see only in part.
set boundary [get_pins -quiet [lmap lane $lanes {string cat $lane /*}]]
puts "lane pins: [llength $boundary]"
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1]
    if {![llength $paths]} {
        judge 0 boundary "no $check path crosses a lane pin"
        continue
    }
    set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry slack path
        puts [format "boundary %-5s %8.3f ns  %s -> %s" $check $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set worst [lindex $ranked 0 0]
    judge [expr {$worst >= 0.0}] boundary [format "%s %s %s: worst slack %.3f ns across a lane pin" $mode $corner $check $worst]
}

# Full reports of the worst boundary paths go beside the log.
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    report_checks -through $boundary -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 3 > $::env(CHECK_REPORT)
    report_checks -through $boundary -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 3 >> $::env(CHECK_REPORT)
}

verdict "FLAT TIMING CHECK"
