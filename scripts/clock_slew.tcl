source [file join [file dirname [info script]] check_common.tcl]

# CLOCK PATH LIMITS
# The constraints are read through this wrapper, which notes every limit that
# set_max_transition puts on clock paths, with the clocks it names or, for
# the design, every clock.
set clock_path_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
    global clock_path_limits
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $args} {
        lassign $values limit objects
        if {![string is double -strict $limit]} {
            error "set_max_transition $args: no limit read"
        }
        if {[catch {lmap object $objects {get_name $object}} clocks] || ![llength $clocks] || [catch {get_clocks $clocks}]} {
            set clocks *
        }
        foreach clock $clocks {
            lappend clock_path_limits $clock $limit
        }
    }
    uplevel 1 [list check_set_max_transition {*}$args]
}

# DESIGN
set corner [check_corner]
set scope [input_value CHECK_SCOPE]
read_levels $corner $scope
read_constraints [input CHECK_SDC]
apply_case
nominal_clocks
puts "corner $corner, [dict get $rc_corners $corner] RC, scope $scope, constraints [join $::env(CHECK_SDC) {, }]"

if {![llength $clock_path_limits]} {
    puts "NOTE limit: the constraints set no set_max_transition -clock_path, so no clock slew is judged"
}

# CLOCK TREES
# Every pin from each clock's source to the register and SRAM clock pins:
# buffers, gates and multiplexers on the way, inputs and outputs alike.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit ""
    foreach {pattern value} $clock_path_limits {
        if {[string match $pattern $name] && ($limit eq "" || $value < $limit)} {
            set limit $value
        }
    }
    set pins {}
    foreach source [get_property $clock sources] {
        lappend pins {*}[get_fanout -from $source -flat -trace_arcs all]
    }
    set slews {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            judge 0 slew "[get_full_name $pin] of $name has no slew"
            continue
        }
        dict set slews [get_full_name $pin] $slew
    }
    if {![dict size $slews]} {
        judge 0 tree "$name reaches no pin"
        continue
    }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $slews]
    lassign $ranked worst_pin worst
    puts [format "clock %-10s %6d tree pins, largest slew %.1f ps at %s" $name [dict size $slews] [expr {$worst * 1000}] $worst_pin]
    if {$limit eq ""} continue
    set over [dict filter $slews script {pin slew} {expr {$slew > $limit}}]
    set shown [lmap {pin slew} [lrange [lsort -real -decreasing -stride 2 -index 1 $over] 0 9] {format "%s %.1f" $pin [expr {$slew * 1000}]}]
    judge [expr {![dict size $over]}] slew [format "%s at %s: %d of %d pins over %.1f ps, largest %.1f ps %s" \
        $name $corner [dict size $over] [dict size $slews] [expr {$limit * 1000}] [expr {$worst * 1000}] [join $shown {, }]]
}

if {![llength $clock_path_limits]} {
    if {$failures} {
        verdict "CLOCK SLEW CHECK"
    }
    puts "CLOCK SLEW CHECK NOT JUDGED"
    exit 0
}
verdict "CLOCK SLEW CHECK"
