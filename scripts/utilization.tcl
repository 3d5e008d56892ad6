source [file join [file dirname [info script]] check_common.tcl]

# TARGET
# Standard cells over the placeable area, which is the core less the macros
# and their 10 um halos clipped to it. The top is counted in its strip alone.
set target 56.0
set tolerance 2.0
set halo 10.0

# LAYOUT
set level [input_value CHECK_LEVEL]
read_cell_views
set block [read_layout [input CHECK_LAYOUT]]
apply_case
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
    expr {max(0.0, double([lindex $box 2] - [lindex $box 0])) * max(0.0, double([lindex $box 3] - [lindex $box 1]))}
}
proc clip {box frame} {
    list [expr {max([lindex $box 0], [lindex $frame 0])}] [expr {max([lindex $box 1], [lindex $frame 1])}] \
         [expr {min([lindex $box 2], [lindex $frame 2])}] [expr {min([lindex $box 3], [lindex $frame 3])}]
}

# REGION
# The lane is counted over its core. The top's strip lies above the
# northmost lane and one channel, the least gap between stacked lanes.
set core [$block getCoreArea]
set frame [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "reacq_lane"} {
        lappend lanes [$inst getBBox]
    }
}
if {$level eq "reacq_top"} {
    if {[llength $lanes] < 2} {
        puts "FAIL input: the top layout places [llength $lanes] lanes, the strip needs at least two to find the channel"
        exit 1
    }
    set lanes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lanes]
    set channel ""
    foreach lower [lrange $lanes 0 end-1] upper [lrange $lanes 1 end] {
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {$channel eq "" || $gap < $channel} {
            set channel $gap
        }
    }
    set frame [list [$core xMin] [expr {[[lindex $lanes end] yMax] + $channel}] [$core xMax] [$core yMax]]
    puts [format "strip from %.2f to %.2f um, channel %.2f um" [expr {[lindex $frame 1] / double($dbu)}] [expr {[lindex $frame 3] / double($dbu)}] [expr {$channel / double($dbu)}]]
} elseif {[llength $lanes]} {
    puts "FAIL input: $level places lanes, only reacq_top may"
    exit 1
}

# AREAS
# Fill, decap and tap cells are left out by their LEF class, and a cell
# counts where its origin lies.
set cells 0
set cell_area 0.0
set kept_out 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        if {[$master getName] eq "reacq_lane"} continue
        set grown [expr {round($halo * $dbu)}]
        set outer [list [expr {[$box xMin] - $grown}] [expr {[$box yMin] - $grown}] [expr {[$box xMax] + $grown}] [expr {[$box yMax] + $grown}]]
        set inside [area [clip $outer $frame]]
        if {$inside > 0} {
            incr macros
            set kept_out [expr {$kept_out + $inside}]
        }
        continue
    }
    if {[$master getType] ni {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW} || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [$inst getLocation] x y
    if {$x < [lindex $frame 0] || $x >= [lindex $frame 2] || $y < [lindex $frame 1] || $y >= [lindex $frame 3]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set placeable [expr {[area $frame] - $kept_out}]
if {$placeable <= 0 || $cells == 0} {
    puts "FAIL input: no placeable area or no cells in the counted region"
    exit 1
}
set utilization [expr {100.0 * $cell_area / $placeable}]
set scale [expr {double($dbu) * $dbu}]
puts [format "region %.0f um2, %d macros with halos %.0f um2, placeable %.0f um2, %d cells %.0f um2" \
    [expr {[area $frame] / $scale}] $macros [expr {$kept_out / $scale}] [expr {$placeable / $scale}] $cells [expr {$cell_area / $scale}]]
judge [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%s %s: %.1f%%, target %.1f%% within %.1f points" $level [expr {$level eq "reacq_top" ? "strip" : "core"}] $utilization $target $tolerance]

verdict "UTILIZATION CHECK"
