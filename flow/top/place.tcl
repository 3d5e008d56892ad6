source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/scan.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SCAN CHAINS
# A first placement by wire length alone gives the places that the chains are
# ordered by. Each clock's flip-flops are split into vertical slices, one a
# chain, and each slice is walked in rows of 20 um from the north edge, where
# the scan ports are. A synchronizer's first stage never ends a chain.
global_placement -density $placement_density
set band [expr {20 * $dbu}]
set first_stages [lmap cell [get_cells -quiet {*sync_stage[0]*}] {$block findInst [get_full_name $cell]}]
set domains {}
foreach {clock count} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lappend flops [list $inst {*}[$inst getLocation]]
    }
    lappend domains $clock $count [lsort -integer -index 1 $flops]
}
set port $first_scan_port
foreach {clock count flops} $domains {
    set size [expr {([llength $flops] + $count - 1) / $count}]
    for {set slice 0} {$slice < $count} {incr slice} {
        set ordered {}
        foreach flop [lrange $flops [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]] {
            lassign $flop inst x y
            set row [expr {-$y / $band}]
            lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {lindex $entry 0}]
        foreach inst [lreverse $chain] {
            if {$inst ni $first_stages} break
            set chain [concat [list $inst] [lrange $chain 0 end-1]]
        }
        scan_connect $chain scan_in\[$port\] scan_out\[$port\]
        puts "scan chain $port: $clock, [llength $chain] flip-flops"
        incr port
    }
}

# PORT BUFFERS
# scan_en and test_mode are constant by case analysis, so repair would leave
# them unbuffered, though they reach every scan flip-flop and every lane. The
# case analysis is lifted for port buffers and repair, and the constraints are
# read again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# LANE WIRES
# A net between the strip and a lane's north pins runs up to 3.4 mm over the
# lanes on TopMetal1, which the placement estimate takes round the lanes
# through the margins. Each net that crosses a lane gets a corridor track of
# its own and a repeater under that track in every channel that it passes, so
# that a repeater drives one hop over one lane. The repeaters are held where
# they stand, and the hops are held from repair until the ECO stage. A lane
# output's first buffer stands in the channel above its pin, because the
# lanes' pin drivers are sized for a short load.
set lanes [lmap name [lsort [lmap cell [get_cells -filter "ref_name == $lane_cell" *] {get_full_name $cell}]] {
    $block findInst $name
}]
set tracks [[odb::dbStringProperty_find $block corridor_tracks] getValue]

# The clock tree reaches every lane at its core_clk pin, so its wires over
# the lanes run near that pin's x, and the hops leave the tracks nearest to
# it free. With hops on those tracks the clock wires went 180 to 460 um
# along the channels to a free one, and the hops that they pushed aside
# went round a lane.
set clock_box [[[lindex $lanes 0] findITerm core_clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set by_distance [lsort -real -index 0 [lmap x $tracks {list [expr {abs($x - $clock_x)}] $x}]]
set clock_tracks [lmap pair [lrange $by_distance 0 [expr {$clock_corridor_tracks - 1}]] {lindex $pair 1}]
set hop_tracks {}
foreach x $tracks {
    if {$x ni $clock_tracks} {
        lappend hop_tracks $x
    }
}
puts [format "lane wires: %d tracks at %.2f to %.2f um kept for the clock tree" \
    [llength $clock_tracks] [tcl::mathfunc::min {*}$clock_tracks] [tcl::mathfunc::max {*}$clock_tracks]]
set repeater_master [[ord::get_db] findMaster $lane_repeater]
set site [expr {round($site_width * $dbu)}]

# Whole rows of each channel, channel c lying above lane c
set channel_height [expr {[[[lindex $lanes 0] getBBox] yMin] - [[[lindex $lanes 1] getBBox] yMax]}]
set channel_rows {}
foreach lane $lanes {
    set lane_box [$lane getBBox]
    set low [$lane_box yMax]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $low + $channel_height
            && [$box xMin] <= [$lane_box xMin] && [$box xMax] >= [$lane_box xMax]} {
            lappend rows [list [$box yMin] [$row getOrient]]
        }
    }
    lappend channel_rows [lsort -unique -integer -index 0 $rows]
}

# Puts a repeater into channel c at the free place nearest to x, trying the
# row that slot picks first, and fixes it there. Global placement then puts
# the other cells round the repeaters.
set taken {}
proc place_repeater {inst channel x slot} {
    global block channel_rows site taken
    set rows [lindex $channel_rows $channel]
    set width [[$inst getMaster] getWidth]
    set core_x [[$block getCoreArea] xMin]
    set want [expr {$core_x + $site * round(($x - $width / 2.0 - $core_x) / $site)}]
    for {set shift 0} {$shift < 1000} {incr shift} {
        foreach left [lsort -unique [list [expr {$want - $shift * $site}] [expr {$want + $shift * $site}]]] {
            for {set turn 0} {$turn < [llength $rows]} {incr turn} {
                lassign [lindex $rows [expr {($slot + $turn) % [llength $rows]}]] y orient
                set free 1
                foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    dict lappend taken $y [list $left [expr {$left + $width}]]
                    $inst setOrient $orient
                    $inst setLocation $left $y
                    $inst setPlacementStatus FIRM
                    return
                }
            }
        }
    }
    error "no room for [$inst getName] in channel $channel"
}

# Nets on the lanes' north pins, with the lane and pin of each
set lane_pins {}
foreach lane $lanes {
    set top [[$lane getBBox] yMax]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $lane_clock_pins
            || [[$iterm getBBox] yMax] < $top} continue
        dict lappend lane_pins $net [list [lsearch -exact $lanes $lane] $iterm]
    }
}

# Inputs run down from the strip to their deepest lane, and outputs up from
# their lane. A net that joins two lanes, or carries a constant, is left to
# placement and repair.
set crossing {}
set outputs_local {}
set left_alone 0
dict for {net pins} $lane_pins {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set deepest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0}]]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $lane_cell} {
        if {[llength $pins] != 1} {
            incr left_alone
        } elseif {$deepest == 0} {
            lappend outputs_local [lindex $pins 0]
        } else {
            lappend crossing [list output $net $pins [[lindex $pins 0 1] getBBox]]
        }
    } elseif {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr left_alone
    } elseif {$deepest > 0} {
        set deepest_pin [lindex [lsearch -inline -exact -index 0 $pins $deepest] 1]
        lappend crossing [list input $net $pins [$deepest_pin getBBox]]
    }
}

# Tracks: the crossing nets in the order of their pins take every step-th
# track of a block centred on the pins. The step spreads them over the free
# tracks, but at most 1.3 tracks apart, so that the jogs in the channels stay
# short.
set count [llength $crossing]
if {$count > [llength $hop_tracks]} {
    error "lane wires: $count nets cross lane 0, the corridor has [llength $hop_tracks] free tracks beside the clock's"
}
set crossing [lsort -real -index 0 [lmap entry $crossing {
    set box [lindex $entry 3]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $entry
}]]
set step [expr {$count > 1 ? min(double([llength $hop_tracks] - 1) / ($count - 1), 1.0 + 2 * $corridor_spare) : 1.0}]
set pin_middle [expr {([lindex $crossing 0 0] + [lindex $crossing end 0]) / 2.0}]
set middle_track 0
foreach x $hop_tracks {
    if {$x < $pin_middle} { incr middle_track }
}
set first [expr {min(max($middle_track - $step * ($count - 1) / 2.0, 0), [llength $hop_tracks] - 1 - $step * ($count - 1))}]
set index 0
set crossing [lmap item $crossing {
    set track [expr {round($first + $step * $index)}]
    incr index
    concat [lindex $item 1] [list [lindex $hop_tracks $track] $track]
}]

set repeaters {}
proc add_repeater {name} {
    global block repeater_master repeaters
    set inst [odb::dbInst_create $block $repeater_master $name]
    lappend repeaters $inst
    return $inst
}
set hops 0
set hop_nets {}
foreach entry $crossing {
    lassign $entry direction net pins box track_x slot
    set x [expr {round($track_x * $dbu)}]
    if {$direction eq "input"} {
        set deepest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0}]]
        set previous $net
        for {set channel 0} {$channel < $deepest} {incr channel} {
            set repeater [add_repeater lane_repeater_[llength $repeaters]]
            set hop [odb::dbNet_create $block lane_hop_$hops]
            incr hops
            [$repeater findITerm A] connect $previous
            [$repeater findITerm X] connect $hop
            place_repeater $repeater $channel $x $slot
            lappend hop_nets $hop
            foreach pin $pins {
                lassign $pin lane iterm
                if {$lane == $channel || ($lane == $deepest && $channel == $deepest - 1)} {
                    $iterm disconnect
                    $iterm connect $hop
                }
            }
            set previous $hop
        }
    } else {
        lassign [lindex $pins 0] lane iterm
        set stub [odb::dbNet_create $block lane_pin_net_[llength $repeaters]]
        $iterm disconnect
        $iterm connect $stub
        set previous $stub
        for {set channel $lane} {$channel >= 0} {incr channel -1} {
            set repeater [add_repeater lane_repeater_[llength $repeaters]]
            [$repeater findITerm A] connect $previous
            if {$channel == 0} {
                [$repeater findITerm X] connect $net
            } else {
                set hop [odb::dbNet_create $block lane_hop_$hops]
                incr hops
                [$repeater findITerm X] connect $hop
                lappend hop_nets $hop
                set previous $hop
            }
            if {$channel == $lane} {
                set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
                place_repeater $repeater $channel $pin_x $slot
            } else {
                place_repeater $repeater $channel $x $slot
            }
        }
    }
}
foreach pin $outputs_local {
    lassign $pin lane iterm
    set net [$iterm getNet]
    set stub [odb::dbNet_create $block lane_pin_net_[llength $repeaters]]
    $iterm disconnect
    $iterm connect $stub
    set repeater [add_repeater lane_repeater_[llength $repeaters]]
    [$repeater findITerm A] connect $stub
    [$repeater findITerm X] connect $net
    place_repeater $repeater 0 [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] [llength $repeaters]
}
foreach hop $hop_nets {
    $hop setDoNotTouch 1
}
global_connect
set track_xs [lmap entry $crossing {lindex $entry 4}]
puts [format "lane wires: %d nets cross lane 0 on tracks %.2f to %.2f um; %d repeaters, %d lane 0 outputs buffered, %d nets left to repair" \
    $count [tcl::mathfunc::min {*}$track_xs] [tcl::mathfunc::max {*}$track_xs] [llength $repeaters] [llength $outputs_local] $left_alone]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# REPAIR
estimate_parasitics -placement
repair_design
read_sdc $::env(FLOW_SDC)
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# RESULTS
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
source $::env(FLOW_ROOT)/flow/common/report.tcl

# Strip utilization: cells above lane 0's channel over the strip less its
# SRAMs and their halos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {[[[lindex $lanes 0] getBBox] yMax] + $channel_height}]
set kept_out 0.0
foreach {master pattern place orient} $macro_plan {
    if {$place eq "stack"} continue
    foreach cell [get_cells -filter "ref_name =~ $master" $pattern] {
        set box [[$block findInst [get_full_name $cell]] getBBox]
        set kept_out [expr {$kept_out + ([$box dx] + 2 * $macro_halo * $dbu) * ([$box dy] + 2 * $macro_halo * $dbu)}]
    }
}
set strip_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [lindex [$inst getLocation] 1] < $strip_bottom} continue
    set strip_cells [expr {$strip_cells + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set strip_free [expr {double([$core dx]) * ([$core yMax] - $strip_bottom) - $kept_out}]
set line [format "strip_utilization_pct %.1f" [expr {100.0 * $strip_cells / $strip_free}]]
puts $line
set channel [open $::env(FLOW_REPORTS)/place.txt a]
puts $channel $line
close $channel

# Corridor: the nets that cross each lane in the placed design, against the
# free tracks, in place of any earlier count of this stage in the floorplan
# report
set path $::env(FLOW_REPORTS)/floorplan_top.txt
set channel [open $path]
set kept [lsearch -all -inline -not -regexp [split [string trimright [read $channel] \n] \n] {^corridor over .*, placed:}]
close $channel
set report [open $path w]
puts $report [join $kept \n]
set short [corridor_report $report placed $lanes [llength $tracks]]
close $report
if {$short ne ""} {
    error "corridor spare under [expr {round(100 * $corridor_spare)}]% over $short"
}
