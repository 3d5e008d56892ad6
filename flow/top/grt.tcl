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

# LANE HOPS
# Left to itself, the router takes some hops between the lane repeaters round
# a lane through the margins, on lower layers. Each hop is held to TopMetal1
# and Metal5 and to a length little over its pins' span, so that it stays on
# its corridor track.
# The clock tree's wires that cross a lane are held in the same way, so that
# none is taken round a lane on the lower layers, where a hop of 800 um would
# have many times the resistance and its buffer's input far more slew.
set held_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] lane_hop_*]
foreach lane [lmap cell [get_cells -filter "ref_name == $lane_cell" *] {$block findInst [get_full_name $cell]}] {
    foreach net [crossing_nets $lane] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend held_nets [$net getName]
        }
    }
}
foreach name [lsort -unique $held_nets] {
    set box [[$block findNet $name] getTermBBox]
    set_net_routing -layers $lane_hop_layers \
        -max_length [expr {$lane_hop_stretch * ([$box dx] + [$box dy]) / $dbu + 20}] [get_nets $name]
}

# GLOBAL ROUTE
# The router writes its congestion report only where there is congestion, so
# an earlier run's report is removed first.
set congestion $::env(FLOW_REPORTS)/grt_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion

# LANE CLOCK PINS
# The tree builder reaches lane 0 through the strip, and it times its wires
# over the lanes from the placement estimate, about 2.5 ohm a micron, where
# the router puts them on TopMetal1 at a small fraction of that. The other
# lanes, reached mainly through such wires, then come early once routed, and
# the lanes' core_clk pins ended 0.24 ns apart, over the 0.2 ns budget. The
# pins are therefore matched on the global route.
estimate_parasitics -global_routing
set spread_before [lane_clock_spread]
set pads 0
for {set round 0} {$round < $lane_clock_rounds} {incr round} {
    set early [early_lane_clock_pins]
    if {![llength $early]} break
    global_route -start_incremental
    incr pads [pad_lane_clock_pins $early]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set spread_after [lane_clock_spread]
puts [format "lane core_clk pins: %.3f ns apart, %d buffers added, then %.3f ns" $spread_before $pads $spread_after]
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

# A net that crosses a lane and has a guide in the west or east margin beside
# the lanes, where it has no terminal, was routed round a lane.
set lane_insts [lmap cell [get_cells -filter "ref_name == $lane_cell" *] {$block findInst [get_full_name $cell]}]
set stack_x0 [[lindex $lanes 0] xMin]
set stack_x1 [[lindex $lanes 0] xMax]
set stack_y0 [tcl::mathfunc::min {*}[lmap box $lanes {$box yMin}]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $lanes {$box yMax}]]
proc beside_lanes {box} {
    global stack_x0 stack_x1 stack_y0 stack_y1
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {($x < $stack_x0 || $x > $stack_x1) && $y > $stack_y0 && $y < $stack_y1}
}
set crossing {}
foreach lane $lane_insts {
    foreach net [crossing_nets $lane] {
        dict set crossing $net 1
    }
}
set detoured {}
foreach net [dict keys $crossing] {
    set terminals [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength [lmap box $terminals {if {[beside_lanes $box]} {set box} else continue}]]} continue
    foreach guide [$net getGuides] {
        if {[beside_lanes [$guide getBox]]} {
            lappend detoured [$net getName]
            break
        }
    }
}
puts "nets crossing a lane routed round one: [llength $detoured] [lrange $detoured 0 9]"

set lines {}
lappend lines "stage grt"
lappend lines "gcells_over_capacity_over_lanes $over_lanes"
lappend lines "gcells_over_capacity_elsewhere $elsewhere"
lappend lines "nets_crossing_lanes [dict size $crossing]"
lappend lines "nets_routed_round_a_lane [llength $detoured]"
lappend lines [format "lane_clock_pins_apart_before_ns %.3f" $spread_before]
lappend lines "lane_clock_pads $pads"
lappend lines [format "lane_clock_pins_apart_ns %.3f" $spread_after]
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
