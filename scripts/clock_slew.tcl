source [file join [file dirname [info script]] check_common.tcl]

# CLOCK PATH LIMITS
# The constraints are read through this wrapper, which notes every limit that
# set_max_transition puts on clock paths: with -clock_path on the clocks that
# it names, and without -data_path on the design, which holds every pin.
set clock_path_limits {}
set clock_only_limits {}
set data_path_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
    global clock_path_limits clock_only_limits data_path_limits
    set values [lsearch -all -inline -not -glob $args -*]
    lassign $values limit objects
    if {![string is double -strict $limit]} {
        error "set_max_transition $args: no limit read"
    }
    if {"-clock_path" in $args || "-data_path" in $args} {
        set clocks [lmap clock [get_clocks $objects] {get_name $clock}]
        if {![llength $clocks]} {
            error "set_max_transition $args: names no clock"
        }
    } elseif {$objects eq [current_design]} {
        set clocks *
    } else {
        set clocks {}
    }
    foreach clock $clocks {
        if {"-data_path" ni $args} {
            lappend clock_path_limits $clock $limit
        }
        if {"-clock_path" in $args} {
            lappend clock_only_limits $clock $limit
        }
        if {"-clock_path" ni $args} {
            lappend data_path_limits $clock $limit
        }
    }
    uplevel 1 [list check_set_max_transition {*}$args]
}

# The lowest limit that names the clock, or an empty string.
proc clock_limit {limits name} {
    set found ""
    foreach {pattern value} $limits {
        if {[string match $pattern $name] && ($found eq "" || $value < $found)} {
            set found $value
        }
    }
    return $found
}

# DESIGN
set corner [check_corner]
set scope [input_value CHECK_SCOPE]
read_levels $corner $scope
read_constraints [input CHECK_SDC]
apply_case
nominal_clocks
puts "corner $corner, [dict get $rc_corners $corner] RC, scope $scope, constraints [join $::env(CHECK_SDC) {, }]"

# CLOCK TREES
# Every pin from each clock's source to the register and SRAM clock pins:
# buffers, gates and multiplexers on the way, inputs and outputs alike.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach source [get_property $clock sources] {
        lappend pins {*}[get_fanout -from $source -flat -trace_arcs all]
    }
    set slews {}
    set sinks {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            judge 0 slew "[get_full_name $pin] of $name has no slew"
            continue
        }
        dict set slews [get_full_name $pin] $slew
        if {[get_property $pin is_register_clock]} {
            dict set sinks [get_full_name $pin] $slew
        }
    }
    if {![dict size $slews]} {
        judge 0 tree "$name reaches no pin"
        continue
    }
    lassign [lsort -real -decreasing -stride 2 -index 1 $slews] worst_pin worst
    lassign [lsort -real -decreasing -stride 2 -index 1 $sinks] sink_pin sink
    puts [format "clock %-10s %6d tree pins, largest slew %.1f ps at %s, at a clock pin %.1f ps at %s" $name \
        [dict size $slews] [expr {$worst * 1000}] $worst_pin [expr {$sink * 1000}] $sink_pin]

    # A design-wide limit holds clock pins too, but each clock must have one
    # of its own.
    set limit [clock_limit $clock_path_limits $name]
    if {$limit eq "" || [clock_limit $clock_only_limits $name] eq ""} {
        judge 0 limit "the constraints set no set_max_transition -clock_path on $name"
        continue
    }
    set over [dict filter $slews script {pin slew} {expr {$slew > $limit}}]
    set shown [lmap {pin slew} [lrange [lsort -real -decreasing -stride 2 -index 1 $over] 0 9] {format "%s %.1f" $pin [expr {$slew * 1000}]}]
    judge [expr {![dict size $over]}] slew [format "%s at %s: %d of %d pins over %.1f ps, largest %.1f ps%s" \
        $name $corner [dict size $over] [dict size $slews] [expr {$limit * 1000}] [expr {$worst * 1000}] \
        [expr {[llength $shown] ? ": [join $shown {, }]" : ""}]]
}

# DATA PATHS
# Data pins are held to the constraints' data limit, and to each cell's own,
# by the sign-off's electrical check. Here only the limit is required to be
# set, so that the check has one to judge.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [clock_limit $data_path_limits $name]
    judge [expr {$limit ne ""}] limit [format "%s data path limit %s" $name [expr {$limit eq "" ? "missing" : "[expr {$limit * 1000}] ps"}]]
}

verdict "CLOCK SLEW CHECK"
