# OUTLINE
set site_width 0.48
set row_height 3.78
set west_margin 24.96                ;# lane clock multiplexers and port buffers
set edge_margin 10.0
set channel_limit 20.0
set strip_utilization 0.56
set placement_growth 1.13            ;# port buffers, repair, clock trees and hold buffers to the final layout
set logic_band_least 60.0            ;# between the strip's two SRAMs
set core_inset_x 0.48                ;# the wells of a row's end cells reach 0.24 um past it
set core_inset_north 0.84            ;# the grid's vias on the edge rails reach 0.63 um past them
set core_inset_south 3.78            ;# one row, since the core's corner stands on the row grid

# MACROS
# Each entry: master pattern, instance pattern, place and orientation. The
# lanes are stacked with u_lane0 at the north. The SRAM pins are on the bottom
# edge of the LEF, so the north SRAM stays R0 (N) and the south one is mirrored
# (MX, FS) to face the strip's logic band.
set macro_plan {
    reacq_lane             u_lane*            stack       R0
    RM_IHPSG13_1P_256x64_* u_satellite_ram/*  strip_north R0
    RM_IHPSG13_1P_64x64_*  u_result_ram/*     strip_south MX
}
set lane_cell reacq_lane
set macro_halo 10.0
set lane_halo 0.5                    ;# channels keep their rows for repeaters

# PINS
set east_ports {ho_* trk_epoch}
set lane_port_reach 30.0             ;# around the lane's west pins
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4

# CORRIDOR
# Every net that crosses a lane needs a TopMetal1 track of its own over it.
# A wire is 1.64 um wide and keeps 1.64 um from its neighbours, but at that
# pitch a via pad (1.9 um) has no room beside the next wire and the global
# router leaves the tracks, so they are laid 4.0 um apart.
set topmetal1_wire 1.64
set topmetal1_track_pitch 4.0
set topmetal1_track_offset 2.0
set corridor_spare 0.15
set clock_corridor_tracks 16         ;# kept from the hops around the lanes' core_clk pin, 64 um

# A net crosses a lane where it has a terminal north of the lane and another
# south of it within the lane's width. A cell not yet placed counts as part
# of the strip.
proc crossing_nets {lane} {
    set box [$lane getBBox]
    set nets {}
    foreach net [[$lane getBlock] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set north 0
        set south 0
        set terminals [lmap bterm [$net getBTerms] {$bterm getBBox}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getPlacementStatus] in {NONE UNPLACED}} {
                set north 1
            } else {
                lappend terminals [$iterm getBBox]
            }
        }
        foreach terminal $terminals {
            set x [expr {([$terminal xMin] + [$terminal xMax]) / 2}]
            set y [expr {([$terminal yMin] + [$terminal yMax]) / 2}]
            if {$y >= [$box yMax]} {
                set north 1
            } elseif {$y <= [$box yMin] && $x > [$box xMin] && $x < [$box xMax]} {
                set south 1
            }
        }
        if {$north && $south} {
            lappend nets $net
        }
    }
    return $nets
}

# Writes each lane's count against the free tracks and returns the lanes
# whose spare is short.
proc corridor_report {channel design lanes free} {
    set short {}
    foreach lane $lanes {
        set count [llength [crossing_nets $lane]]
        if {$count == 0} {
            puts "corridor over [$lane getName], $design: no net crosses"
            puts $channel "corridor over [$lane getName], $design: no net crosses"
            continue
        }
        set spare [expr {double($free) / $count - 1}]
        set line [format "corridor over %s, %s: %d nets cross, %d free tracks, spare %.1f%%" \
            [$lane getName] $design $count $free [expr {100 * $spare}]]
        puts $line
        puts $channel $line
        if {$spare < $::corridor_spare} {
            lappend short [$lane getName]
        }
    }
    return $short
}

# ROUTING
# The corridor over the lanes needs every TopMetal1 track, and the channels
# every Metal3 and Metal5 track for the jogs to the lanes' pins, so global
# routing keeps nearly all of their capacity.
set signal_layers {Metal2 TopMetal1}
set supply_pin_layer TopMetal2
set layer_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set lane_hop_layers Metal5-TopMetal1 ;# TopMetal1 over the lanes, Metal5 in the channels
set lane_hop_stretch 1.2             ;# longest route of a hop over its pins' span

# LANE CLOCK PINS
# The lanes' core_clk pins are matched after the tree. A pin that lies more
# than the tolerance ahead of the latest one gets a buffer in the channel
# above it. The tolerance is about half the buffer's delay at the slow corner,
# so that a buffer never makes its pin the latest by more than the tolerance.
set lane_clock_pad sg13g2_buf_2
set lane_clock_tolerance 0.06
set lane_clock_rounds 4

proc lane_clock_arrivals {} {
    set arrivals {}
    foreach cell [lsort [lmap cell [get_cells -filter "ref_name == $::lane_cell" *] {get_full_name $cell}]] {
        dict set arrivals $cell/core_clk [get_property [get_pins $cell/core_clk] arrival_max_rise]
    }
    return $arrivals
}

proc lane_clock_spread {} {
    set values [dict values [lane_clock_arrivals]]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc early_lane_clock_pins {} {
    set arrivals [lane_clock_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict keys [dict filter $arrivals script {pin arrival} {
        expr {$latest - $arrival > $::lane_clock_tolerance}
    }]
}

proc pad_lane_clock_pins {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {[[[$iterm getInst] getBBox] yMax] / double($dbu) + 2 * $::row_height}]]
        insert_buffer -buffer_cell $::lane_clock_pad -load_pins [get_pins $pin] -location $location \
            -buffer_name core_clk_pad -net_name core_clk_pad_net
    }
    llength $pins
}

# POWER GRID
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_spacing 6.0
set topmetal1_pitch 75.6
set topmetal1_offset 13.6            ;# puts one pair in the west margin
set topmetal2_width 4.0              ;# under 5 um, so TM2.bR never binds
set topmetal2_spacing 4.0
set sram_metal5_width 2.2
set sram_metal5_pitch 15.12          ;# a VDD strap crosses every VDDARRAY! pin

# SCAN
# The lanes' chains run straight to scan ports 0 to 15; the top's own take the
# ports from 16 up.
set scan_chains {core_clk 2 ctl_clk 1}
set first_scan_port 16

# PLACEMENT
set placement_density 0.62
set lane_repeater sg13g2_buf_4       ;# one TopMetal1 hop over a lane, about 0.2 ns of transition
set lane_wire_buffer sg13g2_buf_16   ;# repair buffers on wires longer than a lane's height
set lane_clock_pins {lane_clk core_clk}

# PIN PLACES
# Commands that place every pin as an earlier release has it; empty for none.
# Their outline's height, that of release 1.5.
set pin_places ""
set pin_places_height 3743.04

# CLOCK TREE
set clock_leaf_sinks 8               ;# the kit's fanout limit

# REPAIR
# Options of the layout tool's own for hold repair come from its hook file.
set hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_ROOT)/$::env(FLOW_HOOKS)
}

# SPEED GRADE
# A grade's own settings follow the common ones and may change any of them.
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_ROOT)/flow/$::env(FLOW_GRADE)/settings.tcl
}
