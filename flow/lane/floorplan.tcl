source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/common/scan.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_y}]
initialize_floorplan -site CoreSite -rows $core_rows -sites $core_sites \
    -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]

# TRACKS
# The platform's tracks miss the cells' grid, so the tracks follow the sites
# (0.48 um) across and a ninth of a row (0.42 um) along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# SCAN FLIP-FLOPS
# Done before the power grid, which the swap must not see.
puts "scan flip-flops: [scan_replace scan_en]"

# MACROS
set halo [expr {round($macro_halo * $dbu)}]
set sram_cells {}
foreach {master pattern corner orient} $macro_plan {
    set found [get_cells -quiet -filter "ref_name =~ $master" $pattern]
    if {[llength $found] != 1} {
        error "macro plan: $pattern of $master matches [llength $found] instances"
    }
    set inst [$block findInst [get_full_name $found]]
    lappend sram_cells [[$inst getMaster] getName]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    switch $corner {
        north_west {set x $core_llx; set y [expr {$core_ury - $height}]}
        north_east {set x [expr {$core_urx - $width}]; set y [expr {$core_ury - $height}]}
        south_west {set x $core_llx; set y $core_lly}
        south_east {set x [expr {$core_urx - $width}]; set y $core_lly}
    }
    # Snap into the core on the site grid.
    set x [expr {$core_llx + $site_width * ($corner in {north_east south_east} ? floor(($x - $core_llx) / $site_width) : ceil(($x - $core_llx) / $site_width))}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# West: the lane clock, reset and samples, centred on the logic band.
# North: every core pin, grouped by prefix between the snapshot macros and
# inside the TopMetal1 corridor.
set south_top [expr {$core_lly}]
set north_bottom $core_ury
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set top [expr {[$box yMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    if {$bottom > ($core_lly + $core_ury) / 2} {
        set north_bottom [expr {min($north_bottom, $bottom)}]
    } else {
        set south_top [expr {max($south_top, $top)}]
    }
}
set band_middle [expr {($south_top + $north_bottom) / 2}]
set west_low [expr {$band_middle - $west_pin_span / 2}]
set west_high [expr {$band_middle + $west_pin_span / 2}]
set_io_pin_constraint -region left:$west_low-$west_high -group -order -pin_names [get_ports $west_pins]

set north_ports {}
foreach group $north_pin_groups {
    lappend north_ports {*}[lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
}
set gap_low $core_urx
set gap_high $core_llx
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) < $band_middle} continue
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$left < ($core_llx + $core_urx) / 2} {
        set gap_low [expr {$right + $macro_halo}]
    } else {
        set gap_high [expr {$left - $macro_halo}]
    }
}
set corridor_low [expr {round(($die_urx - $corridor_width) / 2 * 100) / 100.0}]
set corridor_high [expr {round(($die_urx + $corridor_width) / 2 * 100) / 100.0}]
set north_low [expr {max($gap_low, $corridor_low)}]
set north_high [expr {min($gap_high, $corridor_high)}]
set_io_pin_constraint -region top:$north_low-$north_high -group -order -pin_names [get_ports $north_ports]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance $north_pin_pitch

# LANE CLOCK REGION
# The lane clock registers and every synchronizer stage are kept in a region
# at the west pins, so that the lane clock tree stays short and each Gray bus
# has one short path per bit.
set members {}
foreach cell [all_registers -clock lane_clk -cells] {
    lappend members [$block findInst [get_full_name $cell]]
}
foreach cell [get_cells -quiet *sync_stage*] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ni $members} {
        lappend members $inst
    }
}
set area 0.0
foreach inst $members {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
set region_width [expr {$site_width * ceil($area / $lane_clock_density / $lane_clock_height / $site_width)}]
set region [odb::dbRegion_create $block lane_clock]
odb::dbBox_create $region \
    [expr {round($core_llx * $dbu)}] [expr {round(($band_middle - $lane_clock_height / 2) * $dbu)}] \
    [expr {round(($core_llx + $region_width) * $dbu)}] [expr {round(($band_middle + $lane_clock_height / 2) * $dbu)}]
set group [odb::dbGroup_create $region lane_clock]
foreach inst $members {
    $group addInst $inst
}
puts [format "lane clock region: %d registers, %.0f um2, %.1f x %.1f um" [llength $members] $area $region_width $lane_clock_height]

# POWER GRID
# Rails on Metal1, Metal4 and Metal5 straps, and TopMetal1 straps on both
# sides of the corridor that the top keeps for its own buses. The Metal4
# straps join the rails to Metal5, which runs parallel to them, and carry the
# corridor's supply. Over the SRAMs, Metal5 straps cross their supply pins,
# which stand upright on Metal4.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_width -pitch $metal4_pitch -offset [expr {$metal4_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]

# Each side's VSS and VDD pairs start at the corridor's edge and run outwards
# for as many pitches as fit in the core.
set pair_span [expr {$topmetal1_pitch / 2 + $topmetal1_width}]
set west_pairs [expr {int(($corridor_low - $core_llx - $pair_span) / $topmetal1_pitch) + 1}]
set west_offset [expr {floor(($corridor_low - $core_llx - ($west_pairs - 1) * $topmetal1_pitch - $pair_span
    + $topmetal1_width / 2) * 100) / 100}]
set east_pairs [expr {int(($core_urx - $corridor_high - $pair_span) / $topmetal1_pitch) + 1}]
set east_offset [expr {ceil(($corridor_high - $core_llx + $topmetal1_width / 2) * 100) / 100}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $west_offset -number_of_straps $west_pairs
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $east_offset -number_of_straps $east_pairs
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram -cells [lsort -unique $sram_cells] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
# A blockage over the corridor keeps pdngen from filling the channels between
# the SRAMs with TopMetal1 straps; Metal4 and Metal5 join those channels. It
# stands a track inside the corridor, since pdngen drops a strap that comes
# within a spacing or so of it.
set supply_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
set keep [expr {round($top_track_pitch * $dbu)}]
set corridor_block [odb::dbObstruction_create $block $supply_layer \
    [expr {round($corridor_low * $dbu) + $keep}] 0 [expr {round($corridor_high * $dbu) - $keep}] [expr {round($die_ury * $dbu)}]]
pdngen
odb::dbObstruction_destroy $corridor_block
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# RESULTS
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
