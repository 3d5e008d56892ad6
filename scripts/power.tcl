source [file join [file dirname [info script]] check_common.tcl]

# INPUTS
set level [input_value POWER_LEVEL]
if {$level ni {lane top}} {
    puts "FAIL input: level $level is neither lane nor top"
    exit 1
}
set window [input_value POWER_WINDOW]
set activity_file [input POWER_ACTIVITY]
set activity_root [input_value POWER_SCOPE]

# TYPICAL CORNER
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# DESIGN
# The top is linked with the lane's netlist and parasitics under each of its
# instances, so that its figure holds the four lanes with their own activity.
read_verilog [input POWER_LANE_NETLIST]
if {$level eq "lane"} {
    link_design reacq_lane
    read_spef [input POWER_LANE_SPEF]
    set scopes [list ""]
} else {
    read_verilog [input POWER_TOP_NETLIST]
    link_design reacq_top
    read_spef [input POWER_TOP_SPEF]
    set lanes [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == reacq_lane" *] {get_full_name $cell}]]
    if {[llength $lanes] != 4} {
        puts "FAIL input: [input POWER_TOP_NETLIST] places [llength $lanes] reacq_lane instances, not 4"
        exit 1
    }
    foreach lane $lanes {
        read_spef -path $lane [input POWER_LANE_SPEF]
    }
    set scopes [list "" {*}$lanes]
}
read_constraints [input POWER_SDC]
set_cmd_units -time ns
apply_case
puts "level $level, window $window, corner typ_1p20V_25C, activity $activity_file from scope $activity_root"

# GROUPS
# Each leaf instance goes to one group as the timer's own report puts it:
# SRAMs as macros, a cell whose every output lies on a clock network as
# clock, then registers and logic. Clock networks are known only while the
# constraints' clocks exist.
set kinds {}
set group_of {}
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    if {![dict exists $kinds $cell]} {
        set lib_cell [get_lib_cells -quiet -of_objects $instance]
        if {$lib_cell eq ""} {
            dict set kinds $cell none
        } elseif {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
            dict set kinds $cell macro
        } elseif {[get_property $lib_cell is_sequential]} {
            dict set kinds $cell sequential
        } else {
            dict set kinds $cell combinational
        }
    }
    set group [dict get $kinds $cell]
    if {$group eq "none"} continue
    if {$group ne "macro"} {
        set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
        if {[llength $outputs] && [llength [lsearch -all -exact [lmap pin $outputs {llength [get_property $pin clocks]}] 0]] == 0} {
            set group clock
        }
    }
    dict set group_of [get_full_name $instance] $group
}

# A clock's own toggle rate would stand in for the simulated one at every pin
# of its network, and a gated clock would count as free-running. The clocks
# are removed once the groups are known, so that every pin takes the
# simulated activity.
delete_clock [all_clocks]

# ACTIVITY FILE
# The simulator writes each scope's nets with their time at 0, 1 and X and
# their toggle count, one net a line. Every line must be read, so that a cut
# or foreign file fails here and not as a low figure.
if {![file isfile $activity_file]} {
    puts "FAIL input: missing input $activity_file"
    exit 1
}
set channel [open $activity_file]
set path {}
set nets {}
set duration ""
set timescale ""
set line_number 0
set in_nets 0
set closed 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || $line in {(SAIFILE {(DIRECTION "backward")} {(DESIGN )} {(DIVIDER / )}}
        || [regexp {^\((SAIFVERSION|PROGRAM_NAME) "[^"]*"\)$} $line]} {
        continue
    }
    if {[regexp {^\(TIMESCALE (\d+) (ps|ns)\)$} $line -> value unit]} {
        set timescale [expr {$value * ($unit eq "ps" ? 1e-3 : 1.0)}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        set in_nets 1
    } elseif {$in_nets && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$} $line -> name low high unknown toggles]} {
        regsub -all {\\(.)} $name {\1} name
        dict set nets [join $path /] $name [list $low $high $unknown $toggles]
    } elseif {$line eq ")"} {
        if {$in_nets} {
            set in_nets 0
        } elseif {[llength $path]} {
            set path [lrange $path 0 end-1]
        } else {
            set closed 1
        }
    } else {
        puts "FAIL activity: line $line_number of $activity_file is not understood: [string range $line 0 80]"
        exit 1
    }
}
close $channel
if {!$closed || $duration eq "" || $timescale eq "" || $duration == 0} {
    puts "FAIL activity: $activity_file is cut short or has no duration"
    exit 1
}
set duration_ns [expr {$duration * $timescale}]
puts [format "activity: %.1f ns, %d scopes" $duration_ns [dict size $nets]]

# ANNOTATION
# The file holds nets alone, so each net's toggle rate and duty go to every
# leaf pin on it. A net that the file lacks keeps the timer's propagated
# activity and counts against the annotation.
foreach scope $scopes {
    set key [join [concat [split $activity_root /] [expr {$scope eq "" ? {} : [list $scope]}]] /]
    if {![dict exists $nets $key]} {
        puts "FAIL annotated: no scope $key in $activity_file"
        exit 1
    }
    set scope_nets [dict get $nets $key]
    set pattern [expr {$scope eq "" ? "*" : "$scope/*"}]
    foreach net [get_nets -quiet $pattern] {
        set name [get_name $net]
        if {![dict exists $scope_nets $name]} continue
        lassign [dict get $scope_nets $name] low high unknown toggles
        set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
        if {![llength $pins]} continue
        set known [expr {$low + $high}]
        set duty [expr {$known > 0 ? double($high) / $known : 0.0}]
        set_power_activity -pins $pins -density [expr {$toggles / $duration_ns}] -duty $duty
    }
}

set pins 0
set annotated 0
set unannotated {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        } elseif {[llength $unannotated] < 10} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
set minimum [input_value POWER_MIN_ANNOTATED]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
judge [expr {$pins > 0 && $share >= $minimum}] annotated [format "%.1f%% of %d pins from the activity (at least %s%%)" $share $pins $minimum]
if {[llength $unannotated]} {
    puts "NOTE annotated: unannotated pins include [join $unannotated {, }]"
}

# POWER
# Figures by group, and for the top by part: its own cells and each lane.
# Each instance's figures also go to a table.
set scene [sta::cmd_scene]
set figures [dict create total 0.0 internal 0.0 switching 0.0 leakage 0.0 \
    clock 0.0 sequential 0.0 combinational 0.0 macro 0.0]
set parts [dict create own 0.0]
if {$level eq "top"} {
    foreach lane $lanes {
        dict set parts $lane 0.0
    }
}
# Spare cells and decaps are also summed apart, by their name prefixes.
set added [dict create spare_leakage 0.0 spare_total 0.0 spare_clock 0.0 decap_leakage 0.0 decap_total 0.0 decap_clock 0.0]
set table [open [input_value POWER_INSTANCES] w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    if {![dict exists $group_of $name]} continue
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    puts $table [join [list $name [get_property $instance ref_name] [dict get $group_of $name] $internal $switching $leakage $total] \t]
    foreach {key value} [list internal $internal switching $switching leakage $leakage total $total [dict get $group_of $name] $total] {
        dict set figures $key [expr {[dict get $figures $key] + $value}]
    }
    set leaf [lindex [split $name /] end]
    foreach kind {spare decap} {
        if {[string match ${kind}_* $leaf]} {
            foreach {key value} [list leakage $leakage total $total clock [expr {[dict get $group_of $name] eq "clock" ? $total : 0.0}]] {
                dict set added "${kind}_$key" [expr {[dict get $added "${kind}_$key"] + $value}]
            }
        }
    }
    set part [lindex [split $name /] 0]
    if {![dict exists $parts $part]} {
        set part own
    }
    dict set parts $part [expr {[dict get $parts $part] + $total}]
}

close $table

# The sum over the instances must be the timer's own total.
set design_total [lindex [sta::design_power $scene] 3]
set total [dict get $figures total]
judge [expr {$total > 0.0 && abs($total - $design_total) <= 1e-3 * $design_total}] power [format \
    "%.3f mW total over the instances, %.3f mW from the timer" [expr {1e3 * $total}] [expr {1e3 * $design_total}]]
dict for {key watts} $figures {
    puts [format "POWER %s %s %s_mw %.3f" $level $window $key [expr {1e3 * $watts}]]
}
dict for {key watts} $added {
    puts [format "POWER %s %s %s_uw %.3f" $level $window $key [expr {1e6 * $watts}]]
}
if {$level eq "top"} {
    dict for {part watts} $parts {
        puts [format "POWER %s %s part_%s_mw %.3f" $level $window $part [expr {1e3 * $watts}]]
    }
}

verdict "POWER CHECK"
