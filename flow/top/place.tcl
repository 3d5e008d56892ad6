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
set port $first_scan_port
foreach {clock count} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lappend flops [list $inst {*}[$inst getLocation]]
    }
    set flops [lsort -integer -index 1 $flops]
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

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# REPAIR
# A net between the strip and a lane's north pins runs 1 to 3 mm over the
# lanes on TopMetal1, which the placement estimate takes round the lanes
# through the margins, where repair would string buffers along it. Such nets
# are wires between registers at both ends, so repair leaves them alone in this
# and later stages. Nets of many loads (scan_en, test_mode) are repaired.
buffer_ports
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $held_net_terminals} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $lane_cell} {
            $net setDoNotTouch 1
            incr held
            break
        }
    }
}
puts "nets between the strip and the lanes held from repair: $held"

# scan_en and test_mode are held by case analysis but still reach every scan
# flip-flop and every lane, so their nets are buffered too.
estimate_parasitics -placement
repair_design -case_ports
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

# The strip is held to its own utilization: cells above the channel of lane 0
# over the strip less its SRAMs and their halos.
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
