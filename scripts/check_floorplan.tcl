# TARGETS
# The floorplan and scan targets of each level, as the specification's
# floorplan section gives them. Settings and layout are both held to these.
set targets(reacq_lane) {
    utilization 56.0
    tolerance 2.0
    halo 10.0
    orientations {R0 MX MY R180}
    west_pins {lane_clk lane_rst_n lane_i* lane_q* lane_frame}
    top_layer Metal5
    supply_layer TopMetal1
    corridor 700.0
    chains {core_clk 3 lane_clk 1}
}

set level $::env(FLOW_LEVEL)
if {![info exists targets($level)]} {
    puts "FAIL no floorplan targets for $level"
    exit 1
}
array set target $targets($level)
source $::env(FLOW_SETTINGS)

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lef [glob $sram_dir/lef/RM_IHPSG13_*_bm_bist.lef] {
    read_lef $lef
    read_liberty $sram_dir/lib/[file rootname [file tail $lef]]_slow_1p08V_125C.lib
}
read_def $::env(FLOW_DEF)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The layout escapes / and brackets in flat names, the timer does not.
proc layout_inst {cell} {
    set name [get_full_name $cell]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    }
    return $inst
}

# A test case changes the layout or the settings here.
if {[info exists ::env(FLOW_CASE)]} {
    source $::env(FLOW_CASE)
}

set failures 0
proc judge {ok item text} {
    global failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}
proc overlap {a b} {
    expr {max(0, min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])) *
          max(0, min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1]))}
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]

# MACROS AND HALOS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach orient [lmap {master pattern corner orient} $macro_plan {set orient}] {
    judge [expr {$orient in $target(orientations)}] settings "planned orientation $orient is one of $target(orientations)"
}
judge [expr {$macro_halo >= $target(halo)}] settings "macro halo $macro_halo um, target $target(halo) um"
set kept_out 0.0
set keep_outs {}
foreach inst $macros {
    set name [plain_name $inst]
    set planned ""
    foreach {master pattern corner orient} $macro_plan {
        if {[string match $master [[$inst getMaster] getName]] && [string match $pattern $name]} {
            set planned $orient
        }
    }
    set orient [$inst getOrient]
    judge [expr {$orient eq $planned && $orient in $target(orientations)}] macro "$name is $orient, planned $planned"
    set box [$inst getBBox]
    set halo [expr {round($target(halo) * $dbu)}]
    set outer [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set clipped [list [expr {max([lindex $outer 0], [$core xMin])}] [expr {max([lindex $outer 1], [$core yMin])}] \
                      [expr {min([lindex $outer 2], [$core xMax])}] [expr {min([lindex $outer 3], [$core yMax])}]]
    lappend keep_outs $outer
    set kept_out [expr {$kept_out + [overlap $clipped $core_box]}]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach outer $keep_outs {
        if {[overlap $cell $outer] > 0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
judge [expr {[llength $intruders] == 0}] halo "[llength $intruders] cells inside a macro keep-out of $target(halo) um [lrange $intruders 0 4]"

# UTILIZATION
# Standard cells, fill, decap and taps excluded, over the core less the
# macros and their halos.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free [expr {double([$core dx]) * [$core dy] - $kept_out}]
set utilization [expr {100.0 * $cell_area / $free}]
judge [expr {abs($utilization - $target(utilization)) <= $target(tolerance)}] utilization \
    [format "%.1f%% of %.0f um2 (cells %.0f um2), target %.1f +- %.1f" $utilization [expr {$free / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $target(utilization) $target(tolerance)]

# PIN SIDES
set west_bad {}
set north_bad {}
set corridor_low [expr {([$die xMin] + [$die xMax]) / 2.0 - $corridor_width * $dbu / 2}]
set corridor_high [expr {$corridor_low + $corridor_width * $dbu}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set west 0
    foreach pattern $target(west_pins) {
        if {[string match $pattern $name]} {
            set west 1
        }
    }
    if {$west} {
        if {[$box xMin] != [$die xMin]} {
            lappend west_bad $name
        }
    } elseif {[$box yMax] != [$die yMax] || [$box xMin] < $corridor_low || [$box xMax] > $corridor_high} {
        lappend north_bad $name
    }
}
judge [expr {[llength $west_bad] == 0}] pins "west pins off the west edge: [llength $west_bad] $west_bad"
judge [expr {[llength $north_bad] == 0}] pins "other pins off the north edge within the corridor: [llength $north_bad] [lrange $north_bad 0 9]"

# ROUTING LAYERS AND CORRIDOR
judge [expr {[lindex $signal_layers end] eq $target(top_layer)}] layers "signals up to [lindex $signal_layers end], target $target(top_layer)"
judge [expr {$supply_pin_layer eq $target(supply_layer)}] layers "supply pins on $supply_pin_layer, target $target(supply_layer)"
set top_level [[[ord::get_db_tech] findLayer $target(top_layer)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge [expr {[llength $high_pins] == 0}] layers "signal pins above $target(top_layer): [llength $high_pins]"
judge [expr {$corridor_width >= $target(corridor)}] corridor "corridor of $corridor_width um, target $target(corridor) um"
set in_corridor 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $target(supply_layer)} continue
            if {[$shape xMax] > $corridor_low && [$shape xMin] < $corridor_high} {
                incr in_corridor
            }
        }
    }
}
judge [expr {$in_corridor == 0}] corridor "$target(supply_layer) shapes inside the corridor: $in_corridor"

# SCAN CHAINS
# Each chain is traced from its scan input through scan inputs (SCD) and
# outputs (Q), across buffers, to its scan output.
judge [expr {$scan_chains eq $target(chains)}] chains "settings $scan_chains, target $target(chains)"
set domain {}
foreach {clock count} $target(chains) {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set domain [get_full_name $cell] $clock
    }
}
set first_stages [lmap cell [get_cells -quiet {*sync_stage[0]*}] {get_full_name $cell}]
# Repair may put buffers or pairs of inverters between a Q and the next SCD.
proc next_flops {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $inverted]
            } elseif {[string match {sg13g2_buf_*} $master]} {
                lappend nets [[$inst findITerm X] getNet] $inverted
            } elseif {[string match {sg13g2_inv_*} $master]} {
                lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[$port getNet] eq $net} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return 0
}
set index 0
set stitched 0
foreach {clock count} $target(chains) {
    for {set chain 0} {$chain < $count} {incr chain; incr index} {
        set net [[$block findBTerm scan_in\[$index\]] getNet]
        set clocks {}
        set length 0
        set last ""
        set seen {}
        set inversions 0
        while {1} {
            set flops [next_flops $net]
            if {[llength $flops] != 1} break
            lassign [lindex $flops 0] flop inverted
            if {$inverted} {
                incr inversions
            }
            if {$flop in $seen} break
            lappend seen $flop
            set name [plain_name $flop]
            lappend clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
            set last $name
            incr length
            set net [[$flop findITerm Q] getNet]
        }
        set out [$block findBTerm scan_out\[$index\]]
        set ends [expr {$net ne "NULL" && [reaches_port $net $out]}]
        set clocks [lsort -unique $clocks]
        incr stitched $length
        judge [expr {$ends && $length > 0 && $clocks eq [list $clock] && $last ni $first_stages && !$inversions}] chains \
            "chain $index: $length flip-flops on [join $clocks {, }], expected $clock, $inversions inversions, [expr {$ends ? "reaches" : "does not reach"}] scan_out\[$index\]"
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    }
}
judge [expr {$stitched == $flops}] chains "$stitched of $flops scan flip-flops on the chains"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
