source [file join [file dirname [info script]] check_common.tcl]

# LIMITS
# A pointer bit must reach its first synchronizer stage within 0.8 of the
# capturing clock's period, and the bits of one bus within 1.0 ns of each other.
set bit_limits {core_clk 6.95 lane*_clk 24.4}
if {[info exists ::env(CHECK_BIT_LIMITS)]} {
    set bit_limits $::env(CHECK_BIT_LIMITS)
}
set spread_limit 1.0
set bus_width 6

# THE CHIP
# Scope chip reads the chip's routed netlist and parasitics (CHECK_CHIP_NETLIST,
# CHECK_CHIP_TOP, CHECK_CHIP_SPEF), with the block's final netlist and
# parasitics under CHECK_CHIP_PATH, the hierarchical name of its reacq_top
# instance, and each lane's under its lane instances. An empty path takes the
# block itself as the chip. CHECK_CHIP_CLOCKS renames the block's clocks
# (core_clk=NAME lane0_clk=NAME ...) where the chip's constraints name them
# otherwise; the limits stay as they are.
proc read_chip {corner} {
    read_timing_views $corner
    if {[info exists ::env(CHECK_CHIP_LIBERTY)] && [string trim $::env(CHECK_CHIP_LIBERTY)] ne ""} {
        foreach library [input CHECK_CHIP_LIBERTY] {
            read_liberty $library
        }
    }
    if {![info exists ::env(CHECK_CHIP_PATH)]} {
        puts "FAIL input: CHECK_CHIP_PATH is not set (empty for the block itself)"
        exit 1
    }
    set path [string trim $::env(CHECK_CHIP_PATH) "/ "]
    read_verilog [input CHECK_LANE_NETLIST]
    if {$path ne ""} {
        read_verilog [input CHECK_TOP_NETLIST]
    }
    foreach netlist [input CHECK_CHIP_NETLIST] {
        read_verilog $netlist
    }
    link_design [input_value CHECK_CHIP_TOP]
    read_spef [input CHECK_CHIP_SPEF]
    set prefix ""
    if {$path ne ""} {
        set block [get_cells -quiet $path]
        if {[llength $block] != 1 || [get_property $block ref_name] ne "reacq_top"} {
            puts "FAIL input: $path is no reacq_top instance of [input_value CHECK_CHIP_TOP]"
            exit 1
        }
        read_spef -path $path [input CHECK_TOP_SPEF]
        set prefix $path/
    }
    set lanes [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == reacq_lane" ${prefix}*] {get_full_name $cell}]]
    if {![llength $lanes]} {
        puts "FAIL input: no reacq_lane under [expr {$path eq "" ? "the top" : $path}]"
        exit 1
    }
    foreach lane $lanes {
        read_spef -path $lane [input CHECK_LANE_SPEF]
    }
    return [list $prefix $lanes]
}

# DESIGN
set corner [check_corner]
set scope [input_value CHECK_SCOPE]
set prefix ""
if {$scope eq "chip"} {
    lassign [read_chip $corner] prefix lanes
    if {[info exists ::env(CHECK_CHIP_CLOCKS)]} {
        foreach pair $::env(CHECK_CHIP_CLOCKS) {
            if {![regexp {^([^=]+)=([^=]+)$} $pair -> block_clock chip_clock]} {
                puts "FAIL input: CHECK_CHIP_CLOCKS entry $pair is not BLOCK_CLOCK=CHIP_CLOCK"
                exit 1
            }
            set limit ""
            foreach {pattern value} $bit_limits {
                if {[string match $pattern $block_clock]} {
                    set limit $value
                }
            }
            if {$limit eq ""} {
                puts "FAIL input: CHECK_CHIP_CLOCKS names $block_clock, which captures no Gray bus"
                exit 1
            }
            lappend bit_limits $chip_clock $limit
        }
    }
} else {
    set lanes [read_levels $corner $scope]
}
read_constraints [input CHECK_SDC]
apply_case
set_propagated_clock [all_clocks]

# The sign-off's 5% OCV, set here so that no constraint file can leave it out.
# Late arrivals are derated by 1.05 and early ones by 0.95, on clock and data.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
puts "corner $corner, [dict get $rc_corners $corner] RC, scope $scope, 5% OCV, constraints [join $::env(CHECK_SDC) {, }]"

# Rising-edge arrival at a pin, late or early, or an empty string.
proc clock_arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Pins of the rising clock path into a register's clock pin, from the clock
# source on.
proc clock_path {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    return [lreverse [lmap step [$path pins] {get_full_name $step}]]
}

# Late minus early arrival at the last pin that two clock paths share: the
# derate on that common part applies to both bits alike, so it is given back
# as the timer's reconvergence credit would be.
proc common_credit {first second} {
    set shared ""
    foreach one $first other $second {
        if {$one ne $other} {
            break
        }
        set shared $one
    }
    if {$shared eq ""} {
        return 0.0
    }
    set pin [get_pins $shared]
    return [expr {[clock_arrival $pin max] - [clock_arrival $pin min]}]
}

# GRAY BUSES
# Every first stage of a synchronizer is traced back to the registers that
# feed it. A source named as a Gray pointer bit makes the stage part of a bus,
# which is that name without its index.
set buses {}
set stages 0
set logic {}
foreach stage [get_cells -quiet -hierarchical {*sync_stage[0]*}] {
    set stage_name [get_full_name $stage]
    if {$prefix ne "" && [string first $prefix $stage_name] != 0} continue
    incr stages
    set data [get_pins -of_objects $stage -filter "name == D"]
    set starts [get_fanin -to $data -startpoints_only -flat]
    set gray {}
    foreach start $starts {
        set source [get_cells -of_objects $start]
        if {[regexp {^(.*_gray)\[(\d+)\]} [get_full_name $source] -> bus bit]} {
            lappend gray [list $bus $bit $start]
        }
    }
    if {![llength $gray]} continue
    if {[llength $starts] != 1} {
        lappend logic "$stage_name has [llength $starts] sources"
    }
    lassign [lindex $gray 0] bus bit start
    set capture [get_pins -of_objects $stage -filter "is_register_clock == 1"]
    set clocks [lmap clock [get_property $capture clocks] {get_name $clock}]
    dict lappend buses $bus [list $bit $start $data $capture $clocks $stage_name]
}
set bus_count [expr {$scope eq "lane" ? 2 : 2 * [llength $lanes]}]
puts "first synchronizer stages: $stages"
judge [expr {[dict size $buses] == $bus_count}] buses "[dict size $buses] Gray buses found ([join [dict keys $buses] {, }]), expected $bus_count"

# DELAY AND SPREAD
# A bit counts from the launch clock edge at its source port to the capture
# clock edge at its own source port: the launch clock's arrival at the source
# register, clock-to-output and the way to the first stage's D pin, less the
# capture clock's arrival at that stage. Its delay takes the late launch and
# data and the early capture. The spread of a bus is the largest difference
# between the late figure of one bit and the early figure of another, less the
# derate on the clock paths that the two bits share. Only buffers may stand on
# the way.
foreach {bus bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    set indices [lmap entry $bits {lindex $entry 0}]
    set expected {}
    for {set index 0} {$index < $bus_width} {incr index} {
        lappend expected $index
    }
    judge [expr {$indices eq $expected}] bits "$bus has bits [join $indices { }], expected $bus_width bits from 0"

    set capture_clocks [lsort -unique [concat {*}[lmap entry $bits {lindex $entry 4}]]]
    set limit ""
    if {[llength $capture_clocks] == 1} {
        foreach {pattern value} $bit_limits {
            if {[string match $pattern [lindex $capture_clocks 0]]} {
                set limit $value
            }
        }
    }
    if {$limit eq ""} {
        judge 0 clocks "$bus is captured by [llength $capture_clocks] clocks ($capture_clocks), expected one that matches [dict keys $bit_limits]"
        continue
    }
    set clock [lindex $capture_clocks 0]

    set figures {}
    foreach entry $bits {
        lassign $entry bit start data capture clocks stage_name
        set launch [clock_arrival $start max]
        set capture_early [clock_arrival $capture min]
        set capture_late [clock_arrival $capture max]
        set arrival_late [get_property $data arrival_max]
        set arrival_early [get_property $data arrival_min]
        set launch_path [clock_path $start]
        set capture_path [clock_path $capture]
        if {"" in [list $launch $capture_early $capture_late] || ![string is double -strict $arrival_late]
            || ![string is double -strict $arrival_early] || ![llength $launch_path] || ![llength $capture_path]} {
            judge 0 delay "$bus\[$bit\] has no clock or data arrival at [get_full_name $start], [get_full_name $data] or [get_full_name $capture]"
            continue
        }
        set delay [expr {$arrival_late - $capture_early}]
        set shortest [expr {$arrival_early - $capture_late}]

        set others {}
        foreach path [find_timing_paths -from $start -to $data -path_delay max -unconstrained] {
            foreach point [get_property $path points] {
                set cell [get_cells -of_objects [get_property $point pin]]
                if {[get_full_name $cell] ni [list [get_full_name [get_cells -of_objects $start]] $stage_name]
                    && ![get_property $cell is_buffer]} {
                    lappend others [get_full_name $cell]
                }
            }
        }
        if {[llength $others]} {
            lappend logic "$bus\[$bit\] passes [join [lrange [lsort -unique $others] 0 2] {, }]"
        }
        puts [format "bit %-34s %2d launch %6.3f + to D %6.3f - capture %6.3f = %6.3f ns (early %6.3f) into %s" \
            $bus $bit $launch [expr {$arrival_late - $launch}] $capture_early $delay $shortest $stage_name]
        dict set figures $bit [list $delay $shortest $launch_path $capture_path]
    }
    if {![dict size $figures]} continue

    set longest [tcl::mathfunc::max {*}[lmap {bit entry} $figures {lindex $entry 0}]]
    set spread 0.0
    set pair ""
    dict for {late_bit late} $figures {
        dict for {early_bit early} $figures {
            if {$late_bit == $early_bit} continue
            set credit [expr {[common_credit [lindex $late 2] [lindex $early 2]] + [common_credit [lindex $late 3] [lindex $early 3]]}]
            set gap [expr {[lindex $late 0] - [lindex $early 1] - $credit}]
            if {$gap > $spread} {
                set spread $gap
                set pair [format "bit %d late %.3f, bit %d early %.3f, shared clock paths %.3f" \
                    $late_bit [lindex $late 0] $early_bit [lindex $early 1] $credit]
            }
        }
    }
    judge [expr {$longest <= $limit}] delay [format "%s into %s at %s: longest bit %.3f ns, limit %.2f ns" $bus $clock $corner $longest $limit]
    judge [expr {$spread <= $spread_limit}] spread [format "%s at %s: %.3f ns (%s), limit %.2f ns" $bus $corner $spread $pair $spread_limit]
}

judge [expr {![llength $logic]}] logic "[llength $logic] Gray bits with more than one source or a cell other than a buffer on the way [join $logic {; }]"

verdict "GRAY CHECK"
