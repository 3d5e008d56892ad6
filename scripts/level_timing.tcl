source [file join [file dirname [info script]] check_common.tcl]

# DESIGN
# One level alone. The top sees each lane through the lane's timing view at
# the same corner, as the top's own sign-off does.
set corner [check_corner]
set scope [input_value CHECK_SCOPE]
set mode [input_value CHECK_MODE]
read_timing_views $corner
if {$scope eq "lane"} {
    read_verilog [input CHECK_LANE_NETLIST]
    link_design reacq_lane
    read_spef [input CHECK_LANE_SPEF]
} elseif {$scope eq "top"} {
    read_liberty [input CHECK_LANE_LIBERTY]
    read_verilog [input CHECK_TOP_NETLIST]
    link_design reacq_top
    read_spef [input CHECK_TOP_SPEF]
} else {
    puts "FAIL input: scope $scope is neither lane nor top"
    exit 1
}
set ::clock_tree_built 1
read_constraints [input CHECK_SDC]
set_propagated_clock [all_clocks]
apply_case
puts "corner $corner, [dict get $rc_corners $corner] RC, scope $scope, mode $mode, constraints [join $::env(CHECK_SDC) {, }]"

# SLACK
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        judge 0 $check "no $check slack at $corner in $mode"
        continue
    }
    judge [expr {$worst >= 0.0}] $check [format "%s %s: worst slack %.3f ns, TNS %.3f ns" $mode $corner $worst $total]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
        puts [format "worst %s, %s %s: %s to %s" $check $mode $corner \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

verdict "LEVEL TIMING CHECK"
