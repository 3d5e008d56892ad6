source [file join [file dirname [info script]] check_common.tcl]

# LIMITS
# A pointer bit must reach its first synchronizer stage within 0.8 of the
# capturing clock's period, and the bits of one bus within 1.0 ns of each other.
set bit_limits {core_clk 6.95 lane_clk 24.4}
set spread_limit 1.0
set bus_width 6
set bus_count 2

# DESIGN
set corner [check_corner]
read_cell_views
read_timing_views $corner
read_layout [input CHECK_LAYOUT]
read_constraints [input CHECK_SDC]
apply_case
read_spef [input CHECK_SPEF]
nominal_clocks
puts "corner $corner, [dict get $rc_corners $corner] RC, nominal delays"

# GRAY BUSES
# Every first stage of a synchronizer is traced back to the registers that
# feed it. A source named as a Gray pointer bit makes the stage part of a bus,
# which is that name without its index.
set buses {}
set stages 0
set logic {}
foreach stage [get_cells -quiet {*sync_stage[0]*}] {
    incr stages
    set stage_name [get_full_name $stage]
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
    dict lappend buses $bus [list $bit $start $data $clocks $stage_name]
}
puts "first synchronizer stages: $stages"
judge [expr {[dict size $buses] == $bus_count}] buses "[dict size $buses] Gray buses found ([join [dict keys $buses] {, }]), expected $bus_count"

# DELAY AND SPREAD
# A bit's delay runs from its source's clock pin to the stage's data pin, so
# neither clock tree counts in it. Only buffers may stand on the way.
foreach {bus bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    set indices [lmap entry $bits {lindex $entry 0}]
    set expected {}
    for {set index 0} {$index < $bus_width} {incr index} {
        lappend expected $index
    }
    judge [expr {$indices eq $expected}] bits "$bus has bits [join $indices { }], expected $bus_width bits from 0"

    set capture_clocks [lsort -unique [concat {*}[lmap entry $bits {lindex $entry 3}]]]
    if {[llength $capture_clocks] != 1 || ![dict exists $bit_limits [lindex $capture_clocks 0]]} {
        judge 0 clocks "$bus is captured by [llength $capture_clocks] clocks ($capture_clocks), expected one of [dict keys $bit_limits]"
        continue
    }
    set clock [lindex $capture_clocks 0]
    set limit [dict get $bit_limits $clock]

    set delays {}
    foreach entry $bits {
        lassign $entry bit start data clocks stage_name
        set launch [late_arrival $start]
        set arrival [get_property $data arrival_max]
        if {$launch eq "" || ![string is double -strict $arrival]} {
            judge 0 delay "$bus\[$bit\] has no arrival at [get_full_name $start] or [get_full_name $data]"
            continue
        }
        set delay [expr {$arrival - $launch}]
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
        puts [format "bit %-24s %2d %-60s %-8s %6.3f ns" $bus $bit $stage_name $clock $delay]
        lappend delays $bit $delay
    }
    if {![llength $delays]} continue

    set worst [tcl::mathfunc::max {*}[dict values $delays]]
    set best [tcl::mathfunc::min {*}[dict values $delays]]
    set spread [expr {$worst - $best}]
    judge [expr {$worst <= $limit}] delay [format "%s into %s at %s: longest bit %.3f ns, limit %.2f ns" $bus $clock $corner $worst $limit]
    judge [expr {$spread <= $spread_limit}] spread [format "%s at %s: %.3f ns (%.3f to %.3f), limit %.2f ns" $bus $corner $spread $best $worst $spread_limit]
    dict set summary $bus [format "%.3f %.3f" $worst $spread]
}

judge [expr {![llength $logic]}] logic "[llength $logic] Gray bits with more than one source or a cell other than a buffer on the way [join $logic {; }]"

# LANE COPIES
# Every lane of the top is an instance of this one layout, so the figures
# above hold for each copy. The copies are listed from the top's netlist.
if {[info exists ::env(CHECK_TOP_NETLIST)] && [file isfile $::env(CHECK_TOP_NETLIST)]} {
    set channel [open $::env(CHECK_TOP_NETLIST)]
    set found [regexp -all -inline -line {^\s*reacq_lane\s+\\?(\S+)} [read $channel]]
    close $channel
    set copies [lsort -dictionary [lmap {line name} $found {set name}]]
    foreach copy $copies {
        if {[info exists summary]} {
            dict for {bus figures} $summary {
                puts [format "copy %-8s %-24s longest %s ns, spread %s ns" $copy $bus {*}$figures]
            }
        }
    }
    judge [expr {[llength $copies] == 4}] copies "[llength $copies] lane copies in $::env(CHECK_TOP_NETLIST) ([join $copies { }]), all of one layout"
} else {
    puts "NOTE copies: no top netlist given, lane copies not listed"
}

verdict "GRAY CHECK"
