source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/scan.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# MACROS
set planned {}
set orientation {}
foreach {master pattern place orient} $macro_plan {
    set found {}
    foreach cell [get_cells -quiet -filter "ref_name =~ $master" $pattern] {
        lappend found [$block findInst [get_full_name $cell]]
    }
    if {[llength $found] == 0 || ($place ne "stack" && [llength $found] != 1)} {
        error "macro plan: $pattern of $master matches [llength $found] instances"
    }
    dict set planned $place [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    dict set orientation $place $orient
}
set lanes [dict get $planned stack]
set satellite_ram [dict get $planned strip_north]
set result_ram [dict get $planned strip_south]
if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# SCAN FLIP-FLOPS
# Swapped before the strip is sized, since they are larger.
puts "scan flip-flops: [scan_replace scan_en]"

# OUTLINE
set die_width [snap_up [expr {$west_margin + $lane_width + $edge_margin}] $site_width]

# Strip
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set sram_area 0.0
set sram_stack $logic_band_least
foreach sram [list $satellite_ram $result_ram] {
    set width [microns [[$sram getMaster] getWidth]]
    set height [microns [[$sram getMaster] getHeight]]
    set sram_area [expr {$sram_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    set sram_stack [expr {$sram_stack + $height + 2 * $macro_halo}]
}
set strip_height [expr {max(($cell_area * $placement_growth / $strip_utilization + $sram_area) / $die_width, $sram_stack)}]
set strip_height [snap_up $strip_height $row_height]

# Lane stack
# Each lane starts on a row boundary, so that a channel is at most 20 um and
# holds whole rows.
set lane_bottom {}
set bottom [snap_up $edge_margin $row_height]
foreach lane [lreverse $lanes] {
    dict set lane_bottom $lane $bottom
    set bottom [snap_down [expr {$bottom + $lane_height + $channel_limit}] $row_height]
}
set strip_bottom $bottom

# The core is inset from the die, so that the edge rails, the grid's vias on
# them and the end cells' wells stay inside the outline. The south inset lies
# in the south margin, and the die grows by the north one.
set die_height [expr {$strip_bottom + $strip_height + $core_inset_north}]

# A top that takes an earlier release's pin places keeps that release's
# height, since the north pins stand on its edge. The strip takes what the
# lanes leave, and the utilization check judges it.
if {$pin_places ne ""} {
    set kept_strip [expr {$pin_places_height - $core_inset_north - $strip_bottom}]
    puts [format "strip: %.2f um for the cells, %.2f um kept under the pinned outline" $strip_height $kept_strip]
    set strip_height $kept_strip
    set die_height $pin_places_height
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $core_inset_south [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_north}]]

# TRACKS
# TopMetal1 takes the corridor's pitch from the settings, so that the global
# router sees the capacity that the detailed router can use.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset $topmetal1_track_offset -x_pitch $topmetal1_track_pitch \
    -y_offset $topmetal1_track_offset -y_pitch $topmetal1_track_pitch
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# PLACING THE MACROS
# Corridor: the gap in the lane's TopMetal1 that holds its north pins
set north_low $lane_width
set north_high 0.0
set supply_boxes {}
foreach box [$lane_master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend supply_boxes $box
    }
}
foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set box [$mterm getBBox]
        if {[$box yMax] == [$lane_master getHeight]} {
            set north_low [expr {min($north_low, [microns [$box xMin]])}]
            set north_high [expr {max($north_high, [microns [$box xMax]])}]
        }
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend supply_boxes $box
            }
        }
    }
}
set corridor_low 0.0
set corridor_high $lane_width
foreach box $supply_boxes {
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    if {$right > $north_low && $left < $north_high} {
        error "the lane's TopMetal1 covers its north pins"
    }
    if {$right <= $north_low} { set corridor_low [expr {max($corridor_low, $right)}] }
    if {$left >= $north_high} { set corridor_high [expr {min($corridor_high, $left)}] }
}
set corridor_low [expr {$west_margin + $corridor_low}]
set corridor_high [expr {$west_margin + $corridor_high}]

# The strip's SRAMs go to the side away from the corridor, so that the strip's
# lane logic sits over it.
set sram_width [microns [[$satellite_ram getMaster] getWidth]]
if {$corridor_low + $corridor_high > $die_width} {
    set sram_x [snap_up $edge_margin $site_width]
} else {
    set sram_x [snap_down [expr {$die_width - $edge_margin - $sram_width}] $site_width]
}
set satellite_y [expr {floor(($die_height - $edge_margin - [microns [[$satellite_ram getMaster] getHeight]]) * 200) / 200}]

place_macro -macro_name [$satellite_ram getName] -location [list $sram_x $satellite_y] \
    -orientation [dict get $orientation strip_north] -exact
# The result queue stands its halo above the strip's south edge, so that lane
# 0's channel keeps its rows under the corridor for the lane wires' repeaters.
set result_y [snap_up [expr {$strip_bottom + $macro_halo}] $row_height]
place_macro -macro_name [$result_ram getName] -location [list $sram_x $result_y] \
    -orientation [dict get $orientation strip_south] -exact
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $west_margin [dict get $lane_bottom $lane]] \
        -orientation [dict get $orientation stack] -exact
}

# Halos and blockages
foreach {master pattern place orient} $macro_plan {
    foreach inst [dict get $planned $place] {
        set halo [expr {round(($place eq "stack" ? $lane_halo : $macro_halo) * $dbu)}]
        $inst setHalo $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
    }
}
cut_rows

# The top's registers belong in the strip. The west margin and the channels
# are left to port buffers, repeaters and clock buffers, which legalization
# may put under the soft blockage. The east and south margins take no cells.
create_blockage -soft -region [list 0 0 $die_width $strip_bottom]
set lane_east [microns [[[lindex $lanes 0] getBBox] xMax]]
create_blockage -region [list $lane_east 0 $die_width $strip_bottom]
create_blockage -region [list 0 0 $die_width [dict get $lane_bottom [lindex $lanes 3]]]

# LANE CLOCK MULTIPLEXERS
# Each test multiplexer stands in the west margin level with its lane's
# lane_clk pin, so the lane clock crosses only the margin.
foreach lane $lanes {
    set driver ""
    foreach iterm [[[$lane findITerm lane_clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "no driver on [$lane getName]/lane_clk" }
    set pin_y [expr {[dict get $lane_bottom $lane] + [microns [[[$lane_master findMTerm lane_clk] getBBox] yMin]]}]
    set x [snap_down [expr {$west_margin - [microns [[$driver getMaster] getWidth]] - 2 * $site_width}] $site_width]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box yMin]] <= $pin_y && $pin_y < [microns [$box yMax]] && [microns [$box xMin]] <= $x} {
            $driver setOrient [$row getOrient]
            $driver setLocation [expr {round($x * $dbu)}] [$box yMin]
            $driver setPlacementStatus FIRM
        }
    }
}

# PINS
# West
set lane_ports {}
foreach lane $lanes {
    regexp {(\d+)$} [$lane getName] -> index
    set ports [lmap port [get_ports [list lane${index}_*]] {get_full_name $port}]
    set low $die_height
    set high 0.0
    foreach mterm [$lane_master getMTerms] {
        set box [$mterm getBBox]
        if {[$box xMin] == 0 && [$mterm getSigType] eq "SIGNAL"} {
            set low [expr {min($low, [dict get $lane_bottom $lane] + [microns [$box yMin]] - $lane_port_reach)}]
            set high [expr {max($high, [dict get $lane_bottom $lane] + [microns [$box yMax]] + $lane_port_reach)}]
        }
    }
    set_io_pin_constraint -region left:$low-$high -group -order -pin_names $ports
    lappend lane_ports {*}$ports
}

# East
set east_names [lmap port [get_ports $east_ports] {get_full_name $port}]
set_io_pin_constraint -region right:[expr {$strip_bottom + $macro_halo}]-[expr {$die_height - $edge_margin}] \
    -pin_names $east_names

# North, clear of the satellite RAM
set north_names {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $lane_ports && $name ni $east_names} { lappend north_names $name }
}
if {$sram_x < $die_width / 2} {
    set north_region [expr {$sram_x + $sram_width + $macro_halo}]-[expr {$die_width - $edge_margin}]
} else {
    set north_region $edge_margin-[expr {$sram_x - $macro_halo}]
}
set_io_pin_constraint -region top:$north_region -pin_names $north_names
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# A speed grade takes every pin where release 1.5 has it.
if {$pin_places ne ""} {
    source $::env(FLOW_ROOT)/$pin_places
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal2 pitch divides the lane pitch, so that one pair runs along every
# channel and feeds the channel rows.
set lane_pitch [expr {[dict get $lane_bottom [lindex $lanes 2]] - [dict get $lane_bottom [lindex $lanes 3]]}]
set topmetal2_pitch [expr {round($lane_pitch / round($lane_pitch / $topmetal1_pitch) * 200) / 200.0}]
set channel_middle [expr {([dict get $lane_bottom [lindex $lanes 3]] + $lane_height + [dict get $lane_bottom [lindex $lanes 2]]) / 2}]
set topmetal2_offset [expr {round(fmod($channel_middle - $topmetal2_width - $topmetal2_spacing / 2, $topmetal2_pitch) * 200) / 200.0}]

define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
    -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
    -pitch $topmetal2_pitch -offset $topmetal2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lanes and SRAMs
define_pdn_grid -macro -name lanes -cells [$lane_master getName] -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

set sram_cells [lsort -unique [lmap sram [list $satellite_ram $result_ram] {[$sram getMaster] getName}]]
define_pdn_grid -macro -name sram -cells $sram_cells -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset [expr {$sram_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The strip's TopMetal1 straps would run on over the lanes, which own that
# layer, and through the corridor. Obstructions hold them off while pdngen
# runs and are then removed, so the router keeps the corridor. The channel
# rows inside the corridor take their supply along the rails from the pairs
# beside it.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set held {}
foreach lane $lanes {
    set box [$lane getBBox]
    lappend held [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strip_base [expr {round($strip_bottom * $dbu)}]
lappend held [odb::dbObstruction_create $block $top_metal1 \
    [expr {round($corridor_low * $dbu)}] 0 [expr {round($corridor_high * $dbu)}] $strip_base]
pdngen
foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# A bad-input case of the corridor count may change the grid here.
if {[info exists ::env(FLOW_CASE)]} {
    source $::env(FLOW_CASE)
}

# CORRIDOR TRACKS
# A track is free where its wire keeps its spacing from the lanes' straps and
# from every TopMetal1 shape of the top's grid beside the lanes.
set clearance [expr {1.5 * $topmetal1_wire}]
set stack_low [dict get $lane_bottom [lindex $lanes 3]]
set stack_high [expr {[dict get $lane_bottom [lindex $lanes 0]] + $lane_height}]
set grid_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set on_layer [expr {"TopMetal1" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
            } else {
                set on_layer [expr {[[$box getTechLayer] getName] eq "TopMetal1"}]
            }
            if {$on_layer && [microns [$box yMax]] > $stack_low && [microns [$box yMin]] < $stack_high} {
                lappend grid_boxes [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        }
    }
}
set corridor_tracks {}
set blocked 0
set first [expr {int(ceil(($corridor_low + $clearance - $topmetal1_track_offset) / $topmetal1_track_pitch - 1e-6))}]
set last [expr {int(floor(($corridor_high - $clearance - $topmetal1_track_offset) / $topmetal1_track_pitch + 1e-6))}]
for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$topmetal1_track_offset + $track * $topmetal1_track_pitch}]
    set free 1
    foreach box $grid_boxes {
        if {[lindex $box 0] < $x + $clearance && [lindex $box 1] > $x - $clearance} { set free 0 }
    }
    if {$free} {
        lappend corridor_tracks [format %.2f $x]
    } else {
        incr blocked
    }
}
odb::dbStringProperty_create $block corridor_tracks $corridor_tracks

# The east margin beside the lanes would draw vertical wires that belong in
# the corridor over the lanes, so its routing layers below TopMetal1 are closed.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($lane_east * $dbu)}] 0 [expr {round($die_width * $dbu)}] $strip_base
}

# RESULTS
set report [open $::env(FLOW_REPORTS)/floorplan_top.txt w]
puts $report [format "die %.2f x %.2f um (%.0f um2), core inset %.2f um east and west, %.2f um north, %.2f um south" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_inset_x $core_inset_north $core_inset_south]
puts $report [format "strip %.2f um from y %.2f, top cells %.0f um2, TopMetal2 pitch %.3f um" \
    $strip_height $strip_bottom $cell_area $topmetal2_pitch]
puts $report [format "corridor %.2f to %.2f um: %d TopMetal1 tracks from %s to %s um, %d blocked by the top's grid, %d free" \
    $corridor_low $corridor_high [expr {[llength $corridor_tracks] + $blocked}] [lindex $corridor_tracks 0] \
    [lindex $corridor_tracks end] $blocked [llength $corridor_tracks]]
foreach inst [concat $lanes [list $satellite_ram $result_ram]] {
    set box [$inst getBBox]
    puts $report [format "%-28s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set short [corridor_report $report floorplan $lanes [llength $corridor_tracks]]
close $report
if {$short ne ""} {
    error "corridor spare under [expr {round(100 * $corridor_spare)}]% over $short"
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
