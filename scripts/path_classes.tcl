source [file join [file dirname [info script]] check_common.tcl]

# DESIGN
# The lane alone under its own constraints, the top alone with each lane as
# its timing view, or both levels flat under the top's constraints and the
# lanes' exceptions.
set corner [check_corner]
set mode [input_value CHECK_MODE]
set scope [input_value CHECK_SCOPE]
if {$scope in {lane flat}} {
    set lanes [read_levels $corner $scope]
} elseif {$scope eq "top"} {
    read_timing_views $corner
    read_liberty [input CHECK_LANE_LIBERTY]
    read_verilog [input CHECK_TOP_NETLIST]
    link_design reacq_top
    read_spef [input CHECK_TOP_SPEF]
    set lanes [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == reacq_lane" *] {get_full_name $cell}]]
    if {![llength $lanes]} {
        puts "FAIL input: $::env(CHECK_TOP_NETLIST) places no reacq_lane"
        exit 1
    }
} else {
    puts "FAIL input: scope $scope is neither lane, top nor flat"
    exit 1
}
set ::clock_tree_built 1
read_constraints [input CHECK_SDC]
set_propagated_clock [all_clocks]
apply_case
puts "corner $corner, [dict get $rc_corners $corner] RC, scope $scope, mode $mode, constraints [join $::env(CHECK_SDC) {, }]"

# ENDPOINTS
# The worst late path of every endpoint. An endpoint that several path
# groups reach keeps only its worst path.
set found [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
set worst_of {}
foreach path $found {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst_of $endpoint]
        || [get_property $path slack] < [get_property [dict get $worst_of $endpoint] slack]} {
        dict set worst_of $endpoint $path
    }
}
if {![dict size $worst_of]} {
    judge 0 paths "no setup path at $corner in $mode in the $scope"
    verdict "PATH CLASSES REPORT"
}

set core_clock [get_clocks -quiet core_clk]
if {$core_clock eq ""} {
    judge 0 clock "no core_clk in the constraints"
    verdict "PATH CLASSES REPORT"
}
set period [get_property $core_clock period]
set margin [expr {0.05 * $period}]
puts [format "endpoints %d, core_clk %.3f ns, within 5%% means slack under %.3f ns" [dict size $worst_of] $period $margin]

# PIN AND CELL FACTS
# Path points are read through their own methods (pin, and arrival in
# seconds), because get_property refused some of them in the flat design.
set cell_of {}
proc cell_name {pin} {
    global cell_of
    set name [get_full_name $pin]
    if {![dict exists $cell_of $name]} {
        if {[get_property $pin is_port]} {
            dict set cell_of $name {}
        } else {
            set cell [get_cells -of_objects $pin]
            dict set cell_of $name [list [get_full_name $cell] [get_property $cell ref_name]]
        }
    }
    return [dict get $cell_of $name]
}

proc is_port {pin} {
    return [expr {![llength [cell_name $pin]]}]
}

proc reference {pin} {
    return [lindex [cell_name $pin] 1]
}

# The lane copy that holds a pin in the flat design, or top.
proc level_of {name} {
    global scope
    if {$scope eq "flat" && [regexp {^(u_lane[0-9]+)/} $name -> lane]} {
        return $lane
    }
    return top
}

# The unit is the u_* instance right below the level (a generate block's
# prefix dropped). Cells of the level's own glue count as the level.
proc unit_of {pin} {
    global scope
    set name [lindex [cell_name $pin] 0]
    set prefix ""
    set level [expr {$scope eq "lane" ? "reacq_lane" : "reacq_top"}]
    if {$scope eq "flat" && [regexp {^(u_lane[0-9]+)/(.*)$} $name -> lane name]} {
        set prefix "u_lane*/"
        set level "u_lane*"
    }
    if {$scope eq "top" && [reference $pin] eq "reacq_lane"} {
        return "u_lane*"
    }
    set first [regsub {^.*\.} [lindex [split $name /] 0] {}]
    if {[llength [split $name /]] > 1 && [string match u_* $first]} {
        return $prefix$first
    }
    return $level
}

proc clock_name {path side} {
    set clock [get_property $path ${side}_clock]
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

# CLASSES
# The first class that fits, in this order: paths under a delay bound,
# recovery checks, then SRAM reads and writes, the lanes' core pins, the
# ports, clock gate enables, ctl_clk against core_clk, and the units.
set sample_ports {lane_i lane_q lane_frame}
proc classify {path points} {
    global scope sample_ports
    set start [[lindex $points 0] pin]
    set end [get_property $path endpoint]
    set start_port [is_port $start]
    set end_port [is_port $end]
    set start_name [get_full_name $start]

    if {[$path is_path_delay]} {
        if {$start_port && [string match *rst_n* $start_name]} {
            return reset
        }
        if {$start_port || $end_port} {
            return port
        }
        return crossing
    }
    if {[$path path_group_name] eq "asynchronous"} {
        return recovery
    }
    if {[string match RM_IHPSG13_* [reference $start]]} {
        return sram_read
    }
    if {[string match RM_IHPSG13_* [reference $end]]} {
        return sram_write
    }

    if {$scope eq "lane"} {
        foreach pin [list $start $end] {
            if {[is_port $pin]} {
                set base [regsub {\[.*$} [get_full_name $pin] {}]
                return [expr {$base in $sample_ports ? "port" : "boundary"}]
            }
        }
    } else {
        if {$start_port || $end_port} {
            return port
        }
        if {$scope eq "top"} {
            if {[reference $start] eq "reacq_lane" || [reference $end] eq "reacq_lane"} {
                return boundary
            }
        } else {
            set levels {}
            foreach point $points {
                dict set levels [level_of [get_full_name [$point pin]]] 1
            }
            if {[dict size $levels] > 1} {
                return boundary
            }
        }
    }

    if {[$path path_group_name] eq "gated clock"
        || ([string match sg13g2_slgcp_* [reference $end]] && [get_name $end] eq "GATE")} {
        return clock_gate
    }
    set clocks [lsort [list [clock_name $path startpoint] [clock_name $path endpoint]]]
    if {$clocks eq {core_clk ctl_clk}} {
        return ctl_core
    }
    return unit
}

# Time at the launching register's clock pin, or at the start port: the
# start's arrival less its own clock-to-output time. The clock pin is the
# one that the path comes through, which tells the two ports of an SRAM
# apart, and a bound that ignores clock latency gets its own launch time.
proc launch_time {path points} {
    set first [lindex $points 0]
    set pin [$first pin]
    set arrival [expr {[$first arrival] * 1e9}]
    if {[is_port $pin]} {
        return $arrival
    }
    set trace [[$path path] pins]
    set names [lmap traced $trace {get_full_name $traced}]
    set position [lsearch -exact $names [get_full_name $pin]]
    set step [expr {[lindex $names 0] eq [get_full_name [get_property $path endpoint]] ? 1 : -1}]
    set clock_pin [lindex $trace [expr {$position + $step}]]
    if {$position < 0 || $clock_pin eq ""} {
        return $arrival
    }
    set edge [expr {[[[$path path] start_path] edge] eq "v" ? "fall" : "rise"}]
    set output_arrival [get_property $pin arrival_max_$edge]
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    foreach value [list $output_arrival $clock_arrival] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return $arrival
        }
    }
    return [expr {$arrival - ($output_arrival - $clock_arrival)}]
}

# Cell outputs along the path, the launching register's own included, and
# how many of them are buffers or inverters.
proc stages {points} {
    set count 0
    set repeaters 0
    foreach point $points {
        set pin [$point pin]
        if {![is_port $pin] && [get_property $pin direction] eq "output"} {
            incr count
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr repeaters
            }
        }
    }
    return [list $count $repeaters]
}

set summary {}
proc record {key path points} {
    global summary margin
    set slack [get_property $path slack]
    if {![dict exists $summary $key]} {
        dict set summary $key [dict create endpoints 0 failing 0 close 0 worst $path worst_points $points failing_paths {}]
    }
    dict update summary $key entry {
        dict incr entry endpoints
        if {$slack < 0.0} {
            dict incr entry failing
            dict lappend entry failing_paths $points
        }
        if {$slack < $margin} {
            dict incr entry close
        }
        if {$slack < [get_property [dict get $entry worst] slack]} {
            dict set entry worst $path
            dict set entry worst_points $points
        }
    }
}

foreach endpoint [dict keys $worst_of] {
    set path [dict get $worst_of $endpoint]
    set points [get_property $path points]
    set class [classify $path $points]
    record $class $path $points
    if {$class eq "unit"} {
        set end_unit [unit_of [get_property $path endpoint]]
        set start_unit [unit_of [[lindex $points 0] pin]]
        set key "unit $end_unit"
        if {$start_unit ne $end_unit} {
            append key " from $start_unit"
        }
        record $key $path $points
    }
}

# FIX AREA
# The area that sizing every standard cell on the failing paths one drive
# strength up would add. A cell at its largest drive adds nothing.
set drives {}
foreach lib_cell [get_lib_cells -quiet */sg13g2_*] {
    if {[regexp {^(sg13g2_.*)_([0-9]+)$} [get_name $lib_cell] -> base drive]} {
        dict lappend drives $base [list $drive [get_property $lib_cell area]]
    }
}
proc fix_area {failing_paths} {
    global drives
    set cells {}
    foreach points $failing_paths {
        foreach point $points {
            set pin [$point pin]
            if {![is_port $pin]} {
                lassign [cell_name $pin] name master
                dict set cells $name $master
            }
        }
    }
    set now 0.0
    set added 0.0
    set largest 0
    set counted 0
    foreach {name master} $cells {
        if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive] || ![dict exists $drives $base]} {
            continue
        }
        set sizes [lsort -integer -index 0 [dict get $drives $base]]
        set own [lindex [lsearch -inline -integer -index 0 $sizes $drive] 1]
        set next [lindex $sizes [expr {[lsearch -exact -index 0 $sizes $drive] + 1}]]
        incr counted
        set now [expr {$now + $own}]
        if {$next eq ""} {
            incr largest
        } else {
            set added [expr {$added + [lindex $next 1] - $own}]
        }
    }
    return [list $added $counted $now $largest]
}

# REPORT
proc describe {key} {
    global summary
    dict with summary $key {
        set slack [get_property $worst slack]
        set launch [launch_time $worst $worst_points]
        set data [expr {[get_property $worst arrival] - $launch}]
        set allowed [expr {[get_property $worst required] - $launch}]
        set start [get_full_name [[lindex $worst_points 0] pin]]
        set end [get_full_name [get_property $worst endpoint]]
        set word [switch -- [lindex $key 0] {
            port {string cat budget}
            crossing - reset {string cat bound}
            default {string cat allowed}
        }]
        puts [format "class %s: worst %+.3f ns, failing %d, within 5%% %d, endpoints %d, %d stages, data %.3f ns, %s %.3f ns, %s to %s, from %s to %s" \
            $key $slack $failing $close $endpoints [lindex [stages $worst_points] 0] $data $word $allowed \
            [clock_name $worst startpoint] [clock_name $worst endpoint] $start $end]
        if {$failing} {
            lassign [fix_area $failing_paths] added counted now largest
            puts [format "  fix area %s: +%.1f um2 to size the %d cells of its %d failing paths one drive up (%.1f um2 now, %d at their largest drive)" \
                $key $added $counted $failing $now $largest]
        }
    }
}

set class_order {sram_read sram_write boundary port clock_gate ctl_core crossing reset recovery unit}
set required [dict get {
    lane {sram_read sram_write boundary port clock_gate crossing reset unit}
    top {sram_read sram_write boundary port clock_gate ctl_core reset unit}
    flat {sram_read sram_write boundary port clock_gate ctl_core crossing reset unit}
} $scope]
foreach class $class_order {
    if {[dict exists $summary $class]} {
        describe $class
    } elseif {$class in $required} {
        judge 0 class "no endpoint of class $class in the $scope"
    } else {
        puts "class $class: no endpoint"
    }
}
set units [lsearch -all -inline [dict keys $summary] {unit *}]
set units [lsort -real -index 0 [lmap key $units {list [get_property [dict get $summary $key worst] slack] $key}]]
foreach entry $units {
    describe [lindex $entry 1]
}

# NAMED PATHS
# The two long carry chains of the specification's speed grade: the lane's
# carrier phase accumulator and the handover's propagation product.
set named {
    lane u_wipeoff step_1 {word_phase\[31\]}
    top u_handover product_carry {carrier\[31\]}
}
foreach {level unit from to} $named {
    if {$scope eq "lane" && $level ne "lane"} {
        continue
    }
    if {$scope eq "top" && $level ne "top"} {
        continue
    }
    set prefixes [expr {$scope eq "flat" && $level eq "lane" ? [lmap lane $lanes {string cat $lane /}] : [list ""]}]
    foreach prefix $prefixes {
        set starts [get_cells -quiet "$prefix$unit/${from}\\\[*"]
        set ends [get_cells -quiet "$prefix$unit/$to*"]
        set label "$prefix$unit [regsub -all {\\} $from {}] to [regsub -all {\\} $to {}]"
        if {![llength $starts] || ![llength $ends]} {
            judge 0 named "$label: [llength $starts] start and [llength $ends] end registers found"
            continue
        }
        set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            judge 0 named "$label: no timed path"
            continue
        }
        set points [get_property $path points]
        set launch [launch_time $path $points]
        puts [format "named %s: slack %+.3f ns, %d stages (%d buffers or inverters), data %.3f ns, from %s to %s" \
            $label [get_property $path slack] {*}[stages $points] [expr {[get_property $path arrival] - $launch}] \
            [get_full_name [[lindex $points 0] pin]] [get_full_name [get_property $path endpoint]]]
    }
}

# VERDICT
# Timing misses are the report's content, not its failure: the session
# fails only where it could not classify what it was given.
set classes [lmap class $class_order {expr {[dict exists $summary $class] ? $class : [continue]}}]
set failing_classes [lmap class $classes {expr {[dict get $summary $class failing] ? $class : [continue]}}]
set total_failing 0
foreach class $classes {
    incr total_failing [dict get $summary $class failing]
}
set worst_key [lindex [lsort -real -index 0 [lmap class $classes {list [get_property [dict get $summary $class worst] slack] $class}]] 0]
puts [format "verdict %s %s %s: %d of %d classes fail (%s), %d of %d endpoints below zero, worst %+.3f ns in %s" \
    $scope $corner $mode [llength $failing_classes] [llength $classes] \
    [expr {[llength $failing_classes] ? [join $failing_classes {, }] : "none"}] \
    $total_failing [dict size $worst_of] [lindex $worst_key 0] [lindex $worst_key 1]]
if {$failures} {
    verdict "PATH CLASSES REPORT"
}
puts "PATH CLASSES REPORT COMPLETE"
