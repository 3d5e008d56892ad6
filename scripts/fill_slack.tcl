source [file join [file dirname [info script]] check_common.tcl]

# DESIGN
# The sign-off extraction reads the database, which holds no fill. The fill's
# coupling is taken as a uniform rise of every net's capacitance in a level,
# the worst layer's rise that fill_coupling.py measured on its filled GDS,
# and setup is timed again with it.
set corner [check_corner]
set scope [input_value CHECK_SCOPE]
set lane_scale [input_value CHECK_LANE_FILL_SCALE]
set lanes [read_levels $corner $scope]
set ::clock_tree_built 1
read_constraints [input CHECK_SDC]
set_propagated_clock [all_clocks]

proc setup_figures {} {
    return [list [worst_slack -max] [total_negative_slack -max]]
}

# SCALED PARASITICS
proc scaled_spef {path scale folder} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\*C_UNIT ([0-9.eE+-]+) PF} $text -> unit]} {
        puts "FAIL input: $path gives no capacitance unit in picofarads"
        exit 1
    }
    set copy [file join $folder [file rootname [file tail $path]]_fill.spef]
    set channel [open $copy w]
    puts -nonewline $channel [regsub {\*C_UNIT [0-9.eE+-]+ PF} $text "*C_UNIT [expr {$unit * $scale}] PF"]
    close $channel
    return $copy
}

set before [setup_figures]
set folder [input_value CHECK_WORK]
file mkdir $folder
set lane_spef [scaled_spef [input CHECK_LANE_SPEF] $lane_scale $folder]
if {$scope eq "lane"} {
    read_spef $lane_spef
    set scales [format "lane x%.3f" $lane_scale]
} else {
    set top_scale [input_value CHECK_TOP_FILL_SCALE]
    read_spef [scaled_spef [input CHECK_TOP_SPEF] $top_scale $folder]
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
    set scales [format "lane x%.3f, top x%.3f" $lane_scale $top_scale]
}
set after [setup_figures]

puts "corner $corner, scope $scope, constraints [join [input CHECK_SDC] {, }], capacitance $scales"
puts [format "setup without fill: worst slack %.3f ns, TNS %.3f ns" {*}$before]
puts [format "setup with fill:    worst slack %.3f ns, TNS %.3f ns" {*}$after]
puts [format "fill costs %.3f ns of worst setup slack" [expr {[lindex $before 0] - [lindex $after 0]}]]
