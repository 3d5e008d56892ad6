source $::env(FLOW_ROOT)/flow/common/setup.tcl
set block [ord::get_db_block]
set folder [file dirname $::env(FLOW_OUT)]
set count $::env(FLOW_COUNT)

# DECAP TRIAL
# Decaps go into fill places of the routed 1.3 lane. In the wired trial each
# takes the place of a fill_8 cell that has a signal or clock wire, via or
# patch on Metal1 or Via1 within the Metal1 spacing of its box, spread evenly
# over all such cells. In the chosen trial they take the first places that
# the 1.4 plan gives its decaps.
set places {}
if {$::env(FLOW_TRIAL) eq "wired"} {
    set wired [dict create]
    set channel [open $::env(FLOW_PLACES)/blocked.tsv]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] y low high kind
        if {$kind eq "wire"} {
            dict lappend wired $y [list $low $high]
        }
    }
    close $channel
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_fill_8"} continue
        set box [$inst getBBox]
        if {![dict exists $wired [$box yMin]]} continue
        foreach range [dict get $wired [$box yMin]] {
            lassign $range low high
            if {$low < [$box xMax] && $high > [$box xMin]} {
                lappend found [list [$box xMin] [$box yMin] [$inst getOrient]]
                break
            }
        }
    }
    set found [lsort -integer -index 0 [lsort -integer -index 1 $found]]
    set step [expr {max(1, [llength $found] / $count)}]
    for {set index 0} {$index < [llength $found] && [llength $places] < $count} {incr index $step} {
        lappend places [lindex $found $index]
    }
    puts "decap trial: [llength $found] fill_8 cells with Metal1 or Via1 wiring within spacing"
} else {
    set channel [open $::env(FLOW_DECAPS)]
    while {[gets $channel line] >= 0 && [llength $places] < $count} {
        lassign [split $line \t] name master x y orient
        if {$master eq "sg13g2_decap_8"} {
            lappend places [list $x $y $orient]
        }
    }
    close $channel
}

set master [[ord::get_db] findMaster sg13g2_decap_8]
set number 0
foreach place $places {
    lassign $place x y orient
    set right [expr {$x + [$master getWidth]}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] != $y || [$box xMax] <= $x || [$box xMin] >= $right} continue
        if {![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
            puts "ERROR decap trial: ($x, $y) covers [$inst getName]"
            exit 1
        }
        odb::dbInst_destroy $inst
    }
    set inst [odb::dbInst_create $block $master decap_trial_[incr number]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "decap trial: decap_trial_%d at (%.2f, %.2f)" $number [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
puts "decap trial: $number decaps in $::env(FLOW_TRIAL) places"

# ROUTER'S CHECK
drt::check_drc -output_file $folder/router_drc.rpt

write_db $::env(FLOW_OUT)
write_def $folder/final.def
write_verilog $folder/final.v
