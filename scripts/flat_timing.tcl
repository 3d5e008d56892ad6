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

# WORST PATHS
# The worst setup and hold path of the whole design in a few lines that a run
# record can take as they are: the ends and their clocks, the clock arrival
# at each end, and the stages that take most of the delay.
proc clock_pin_arrival {pin side} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
        return ""
    }
    return [list [get_full_name $clock_pin] [get_property $clock_pin arrival_${side}_rise]]
}

foreach {check side launch_side capture_side} {setup max max min hold min min max} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        judge 0 $check "no $check path at $corner in $mode"
        continue
    }
    set clocks [lmap end {startpoint_clock endpoint_clock} {
        set clock [get_property $path $end]
        expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
    }]
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set launch [clock_pin_arrival $start $launch_side]
    set capture_pin [get_property $path endpoint_clock_pin]
    set capture [expr {$capture_pin eq "" || $capture_pin eq "NULL" ? "" : [get_property $capture_pin arrival_${capture_side}_rise]}]

    # Each point's share of the arrival: the cell or wire into that pin, and
    # clock-to-output for the first.
    set previous [expr {$launch eq "" ? [get_property [lindex $points 0] arrival] : [lindex $launch 1]}]
    set stages {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        lappend stages [list [expr {$arrival - $previous}] [get_full_name $pin] [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]]
        set previous $arrival
    }

    puts [format "worst %s, %s %s: slack %+.3f ns, %s to %s" $check $mode $corner [get_property $path slack] {*}$clocks]
    puts [format "  from %s, clock arrival %s" [get_full_name $start] \
        [expr {$launch eq "" ? "none" : [format "%.3f ns at %s" [lindex $launch 1] [lindex $launch 0]]}]]
    puts [format "  to   %s, clock arrival %s" [get_full_name [get_property $path endpoint]] \
        [expr {$capture eq "" ? "none" : [format "%.3f ns at %s" $capture [get_full_name $capture_pin]]}]]
    puts [format "  arrival %.3f ns, required %.3f ns, %d points, the largest:" \
        [get_property $path arrival] [get_property $path required] [llength $points]]
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
        puts [format "  %.3f ns into %s (%s)" {*}$stage]
    }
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

# Full reports of the worst paths, with their clock paths, and of the worst
# boundary paths go beside the log.
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance input_pins} -digits 3 > $::env(CHECK_REPORT)
    report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance input_pins} -digits 3 >> $::env(CHECK_REPORT)
    report_checks -through $boundary -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 3 >> $::env(CHECK_REPORT)
    report_checks -through $boundary -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 3 >> $::env(CHECK_REPORT)
}

verdict "FLAT TIMING CHECK"
