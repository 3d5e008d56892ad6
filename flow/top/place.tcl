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

# LANE WIRES
# A net between the strip and a lane's north pins runs up to 3.4 mm over the
# lanes on TopMetal1, which the placement estimate takes round the lanes
# through the margins, where timing-driven placement and repair would string
# buffers along it. Each such wire gets one strong buffer at its source and is
# held from repair in this and later stages.

# Lane outputs: the lanes' pin drivers are sized for a short load, so the
# buffer stands in the channel above the pin, held there while the rest is
# placed.
set wire_buffer [[ord::get_db] findMaster $lane_wire_buffer]
set repeaters {}
foreach cell [get_cells -filter "ref_name == $lane_cell" *] {
    set lane [$block findInst [get_full_name $cell]]
    set lane_top [[$lane getBBox] yMax]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getBBox] yMax] < $lane_top} continue
        set repeater [odb::dbInst_create $block $wire_buffer lane_repeater_[llength $repeaters]]
        set stub [odb::dbNet_create $block lane_repeater_net_[llength $repeaters]]
        $iterm disconnect
        $iterm connect $stub
        [$repeater findITerm A] connect $stub
        [$repeater findITerm X] connect $net
        $repeater setLocation [[$iterm getBBox] xMin] [expr {$lane_top + round($row_height * $dbu)}]
        $repeater setPlacementStatus PLACED
        $net setDoNotTouch 1
        lappend repeaters $repeater
    }
}
global_connect
detailed_placement
foreach repeater $repeaters {
    $repeater setPlacementStatus FIRM
}
puts "lane output buffers: [llength $repeaters]"

# Port buffers: scan_en and test_mode are constant by case analysis, so repair
# would leave them unbuffered, though they reach every scan flip-flop and every
# lane. The case analysis is lifted for port buffers and repair, and the
# constraints are read again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# Lane inputs: the buffer starts where the strip's driver stands. Nets of many
# loads (scan_en, test_mode) are left to repair.
set drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] > $lane_wire_terminals} continue
    set lane_loads {}
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        } elseif {[[[$iterm getInst] getMaster] getName] eq $lane_cell && [[$iterm getMTerm] getName] ni $lane_clock_pins
                  && [[$iterm getBBox] yMax] == [[[$iterm getInst] getBBox] yMax]} {
            lappend lane_loads $iterm
        }
    }
    if {![llength $lane_loads] || $source eq ""} continue
    set driver [odb::dbInst_create $block $wire_buffer lane_driver_$drivers]
    set wire [odb::dbNet_create $block lane_driver_net_$drivers]
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $wire
    foreach iterm $lane_loads {
        $iterm disconnect
        $iterm connect $wire
    }
    $driver setLocation {*}[[$source getInst] getLocation]
    $driver setPlacementStatus PLACED
    $wire setDoNotTouch 1
    incr drivers
}
global_connect
puts "lane input buffers: $drivers"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# REPAIR
estimate_parasitics -placement
repair_design
read_sdc $::env(FLOW_SDC)
repair_timing -setup
foreach repeater $repeaters {
    $repeater setPlacementStatus PLACED
}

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
set strip_bottom [[$block getDieArea] yMax]
set kept_out 0.0
foreach {master pattern place orient} $macro_plan {
    if {$place eq "stack"} continue
    foreach cell [get_cells -filter "ref_name =~ $master" $pattern] {
        set box [[$block findInst [get_full_name $cell]] getBBox]
        set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
        set kept_out [expr {$kept_out + ([$box dx] + 2 * $macro_halo * $dbu) * ([$box dy] + 2 * $macro_halo * $dbu)}]
    }
}
set strip_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [lindex [$inst getLocation] 1] < $strip_bottom} continue
    set strip_cells [expr {$strip_cells + double([$master getWidth]) * [$master getHeight]}]
}
set die [$block getDieArea]
set strip_free [expr {double([$die dx]) * ([$die yMax] - $strip_bottom) - $kept_out}]
set line [format "strip_utilization_pct %.1f" [expr {100.0 * $strip_cells / $strip_free}]]
puts $line
set channel [open $::env(FLOW_REPORTS)/place.txt a]
puts $channel $line
close $channel
