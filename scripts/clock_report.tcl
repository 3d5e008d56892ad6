source [file join [file dirname [info script]] check_common.tcl]

# BUDGETS
# Nominal propagated arrivals, from the clock port, at every flip-flop and
# SRAM clock pin. The lane alone is held to its share of the core budget.
set budgets(lane) {
    core_clk  {insertion 2.3 skew 0.3}
    lane_clk  {insertion 2.3 skew 0.5}
}
set budgets(flat) {
    core_clk  {insertion 5.1 skew 0.8 lane_pin 2.6 lane_pin_match 0.2 lane_inside 2.3 lane_skew 0.3}
    ctl_clk   {insertion 5.1 balance 0.8}
    lane*_clk {insertion 2.7 skew 0.5}
}

# DESIGN
set corner [check_corner]
set scope [input_value CHECK_SCOPE]
set lanes [read_levels $corner $scope]
read_constraints [input CHECK_SDC]
apply_case
nominal_clocks
puts "corner $corner, [dict get $rc_corners $corner] RC, scope $scope, nominal arrivals"

# SINKS
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [late_arrival $pin]
        if {$arrival eq ""} {
            judge 0 arrival "[get_full_name $pin] has no arrival of $clock"
            continue
        }
        dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
}

proc window {arrivals} {
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {$high - $low}]
}

proc in_lane {arrivals lane} {
    dict filter $arrivals key $lane/*
}

# CLOCKS
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set judged {}
foreach clock $clocks {
    set budget {}
    foreach {pattern limits} $budgets($scope) {
        if {[string match $pattern $clock]} {
            set budget $limits
            break
        }
    }
    if {![dict size $budget]} {
        puts "NOTE $clock: no budget in $scope scope"
        continue
    }
    lappend judged $clock
    set arrivals [sink_arrivals $clock]
    dict set all_arrivals $clock $arrivals
    if {![dict size $arrivals]} {
        judge 0 sinks "$clock reaches no flip-flop or SRAM clock pin"
        continue
    }
    lassign [window $arrivals] low high skew
    set memories 0
    foreach pin [dict keys $arrivals] {
        if {[get_property [get_cells -of_objects [get_pins $pin]] is_memory]} {
            incr memories
        }
    }
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    puts [format "clock %-10s %6d sinks (%d SRAM pins), arrivals %.3f ns at %s to %.3f ns at %s" \
        $clock [dict size $arrivals] $memories $low [lindex $ranked 0] $high [lindex $ranked end-1]]
    judge [expr {$high <= [dict get $budget insertion]}] insertion \
        [format "%s at %s: %.3f ns, limit %.2f ns" $clock $corner $high [dict get $budget insertion]]
    if {[dict exists $budget skew]} {
        judge [expr {$skew <= [dict get $budget skew]}] skew \
            [format "%s at %s: %.3f ns over every sink, limit %.2f ns" $clock $corner $skew [dict get $budget skew]]
    }

    # Each lane's own sinks, and the clock's arrival at its pin.
    if {$scope eq "flat" && [dict exists $budget lane_pin]} {
        set pin_arrivals {}
        foreach lane $lanes {
            set pin [get_pins -quiet $lane/$clock]
            set pin_arrival [expr {[llength $pin] ? [late_arrival $pin] : ""}]
            set own [in_lane $arrivals $lane]
            if {$pin_arrival eq "" || ![dict size $own]} {
                judge 0 pin "$lane/$clock has no arrival or no sinks"
                continue
            }
            lappend pin_arrivals $pin_arrival
            lassign [window $own] lane_low lane_high lane_skew
            puts [format "lane  %-10s %-8s pin %.3f ns, %5d sinks %.3f to %.3f ns" $clock $lane $pin_arrival [dict size $own] $lane_low $lane_high]
            judge [expr {$pin_arrival <= [dict get $budget lane_pin]}] pin \
                [format "%s/%s at %s: %.3f ns from the port, limit %.2f ns" $lane $clock $corner $pin_arrival [dict get $budget lane_pin]]
            judge [expr {$lane_high - $pin_arrival <= [dict get $budget lane_inside]}] inside \
                [format "%s %s at %s: %.3f ns from the pin, limit %.2f ns" $lane $clock $corner [expr {$lane_high - $pin_arrival}] [dict get $budget lane_inside]]
            judge [expr {$lane_skew <= [dict get $budget lane_skew]}] skew \
                [format "%s %s at %s: %.3f ns, limit %.2f ns" $lane $clock $corner $lane_skew [dict get $budget lane_skew]]
        }
        if {[llength $pin_arrivals]} {
            set match [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
            judge [expr {[llength $pin_arrivals] == [llength $lanes] && $match <= [dict get $budget lane_pin_match]}] match \
                [format "%s at the pins of %d lanes at %s: within %.3f ns, limit %.2f ns" $clock [llength $pin_arrivals] $corner $match [dict get $budget lane_pin_match]]
        }
        set own [dict filter $arrivals script {pin arrival} {
            expr {![string match u_lane*/* $pin]}
        }]
        if {[dict size $own]} {
            lassign [window $own] top_low top_high top_skew
            puts [format "top   %-10s %5d own sinks %.3f to %.3f ns" $clock [dict size $own] $top_low $top_high]
        }
    }
}

# The divided clock's paths to core_clk are timed as synchronous, so its
# sinks must fall inside the core window.
set divided [expr {[dict exists $budgets($scope) ctl_clk] ? [dict get $budgets($scope) ctl_clk] : {}}]
if {[dict exists $divided balance] && [dict exists $all_arrivals ctl_clk] && [dict exists $all_arrivals core_clk]} {
    set both [dict merge [dict get $all_arrivals core_clk] [dict get $all_arrivals ctl_clk]]
    lassign [window $both] low high spread
    judge [expr {$spread <= [dict get $divided balance]}] balance \
        [format "ctl_clk with core_clk at %s: %.3f ns over the sinks of both, limit %.2f ns" $corner $spread [dict get $divided balance]]
}

foreach {pattern limits} $budgets($scope) {
    if {![llength [lsearch -all -glob $judged $pattern]]} {
        judge 0 clocks "no clock of the constraints matches $pattern"
    }
}
verdict "CLOCK CHECK"
