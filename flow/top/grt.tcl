source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl

# The port budgets follow the clock tree once it is built, so the constraints
# are read again then. The tree builder names its buffers clkbuf_*.
if {[llength [get_cells -quiet clkbuf_*]]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
}

# PINS CLEAR OF THE GRID
# The grid's via stacks from the top row's rail to each TopMetal1 strap land
# on Metal4 at the north edge, where some ports stand. Each such port moves
# along the edge to the nearest free track clear of the strap, so that the
# router does not short it to the supply.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set clearance [expr {round(1.0 * $dbu)}]
set pin_step [expr {round(0.48 * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
}
set north_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == $die_top} {
                lappend north_pins [list [$bterm getName] $box]
            }
        }
    }
}
set taken [lmap entry $north_pins {expr {([[lindex $entry 1] xMin] + [[lindex $entry 1] xMax]) / 2}}]
set moved 0
foreach entry $north_pins {
    lassign $entry name box
    set low [$box xMin]
    set high [$box xMax]
    set centre [expr {($low + $high) / 2}]
    set blocked 0
    foreach strap $straps {
        if {$high > [lindex $strap 0] && $low < [lindex $strap 1]} { set blocked 1 }
    }
    if {!$blocked} continue
    for {set step 1} {$step < 200} {incr step} {
        foreach sign {-1 1} {
            set shift [expr {$sign * $step * $pin_step}]
            set free 1
            foreach strap $straps {
                if {$high + $shift > [lindex $strap 0] && $low + $shift < [lindex $strap 1]} { set free 0 }
            }
            foreach other $taken {
                if {abs($other - ($centre + $shift)) < $pin_step} { set free 0 }
            }
            if {$free} break
        }
        if {$free} break
    }
    if {!$free} {
        error "no free place for the port at x [expr {double($centre) / $dbu}] um"
    }
    set width [expr {double($high - $low) / $dbu}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    place_pin -pin_name $name -layer [[$box getTechLayer] getName] -pin_size [list $width $height] \
        -location [list [expr {double($centre + $shift) / $dbu}] [expr {double([$box yMax] + [$box yMin]) / 2 / $dbu}]]
    lset taken [lsearch -exact $taken $centre] [expr {$centre + $shift}]
    incr moved
}
puts "north ports moved clear of the straps: $moved"

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set congestion $::env(FLOW_REPORTS)/grt_congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion
write_guides [file rootname $::env(FLOW_OUT)].guide

# ANTENNAS
# The lane's view gives a gate area for each of its inputs, so the repair
# sees the wires into the lanes too. Diodes go in now, so that the detailed
# route finds them placed.
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
detailed_placement
check_placement
estimate_parasitics -global_routing

# RESULTS
# Gcells over their capacity are counted over the lanes, where the top has
# only TopMetal1, and elsewhere (strip, channels and margins).
set block [ord::get_db_block]
set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_cell" *] {
    lappend lanes [[$block findInst [get_full_name $cell]] getBBox]
}
set dbu [$block getDbUnitsPerMicron]
set over_lanes 0
set elsewhere 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    foreach line [split [read $channel] \n] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        if {$usage <= $capacity} continue
        set inside 0
        foreach box $lanes {
            if {$x0 * $dbu >= [$box xMin] && $x1 * $dbu <= [$box xMax] && $y0 * $dbu >= [$box yMin] && $y1 * $dbu <= [$box yMax]} {
                set inside 1
            }
        }
        if {$inside} { incr over_lanes } else { incr elsewhere }
    }
    close $channel
}

set lines {}
lappend lines "stage grt"
lappend lines "gcells_over_capacity_over_lanes $over_lanes"
lappend lines "gcells_over_capacity_elsewhere $elsewhere"
set worst [worst_slack -max]
lappend lines [format "wns_ns %.3f" [expr {min(0.0, $worst)}]]
lappend lines [format "tns_ns %.3f" [total_negative_slack -max]]
lappend lines [format "worst_slack_ns %.3f" $worst]
lappend lines [format "worst_hold_slack_ns %.3f" [worst_slack -min]]
set report [join $lines \n]
puts $report
set channel [open $::env(FLOW_REPORTS)/grt.txt w]
puts $channel $report
close $channel
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 > $::env(FLOW_REPORTS)/grt_path.txt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
