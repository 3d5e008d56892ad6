source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/$::env(FLOW_FOLDER)/settings.tcl
source $::env(FLOW_ROOT)/flow/spares/places.tcl
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set final [file dirname $::env(FLOW_OUT)]/final

# The extraction rules of each level's 1.3 results.
set rules [dict get {reacq_lane rcx_patterns.rules reacq_top IHP_rcx_patterns.rules} $level]

proc insert_fail {message} {
    puts "ERROR spares: $message"
    exit 1
}

proc read_table {path} {
    set rows {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {$line ne ""} {
            lappend rows [split $line \t]
        }
    }
    close $channel
    return $rows
}

# A new cell takes the place of the fill cells under its box, in the row's
# orientation. Anything else under it stops the run.
set ::row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        dict lappend ::row_cells [[$inst getBBox] yMin] $inst
    }
}

proc place_cell {name master_name x y orient} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        insert_fail "no master $master_name"
    }
    set right [expr {$x + [$master getWidth]}]
    set kept {}
    foreach inst [expr {[dict exists $::row_cells $y] ? [dict get $::row_cells $y] : {}}] {
        set box [$inst getBBox]
        if {[$box xMax] <= $x || [$box xMin] >= $right} {
            lappend kept $inst
            continue
        }
        if {![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
            insert_fail "$name at ($x, $y) would cover [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::row_cells $y [linsert $kept end $inst]
    return $inst
}

# TIMING BEFORE
extract_parasitics -ext_model_file $platform/$rules
write_spef $final.before.spef
read_spef $final.before.spef
puts [format "before the insertion: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# SPARE CELLS
# Every input of a group is held by the group's own tie-low cell, so every
# output is a known constant and every flip-flop is held in reset.
set groups [dict create]
foreach row [read_table $::env(FLOW_SPARES)] {
    lassign $row name master group x y orient
    set inst [place_cell $name $master $x $y $orient]
    dict lappend groups $group $inst
}
set tie_nets {}
dict for {group members} $groups {
    set tie ""
    foreach inst $members {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
            set tie $inst
        }
    }
    if {$tie eq ""} {
        insert_fail "group $group has no tie cell"
    }
    set net [odb::dbNet_create $block spare_${group}_tie_low]
    [$tie findITerm L_LO] connect $net
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT")} {
                $iterm connect $net
            }
        }
    }
    lappend tie_nets $net
}
puts "spares: [dict size $groups] groups, [llength $tie_nets] tie nets"

# DECAPS
set decaps 0
if {[info exists ::env(FLOW_DECAPS)]} {
    foreach row [read_table $::env(FLOW_DECAPS)] {
        lassign $row name master x y orient
        place_cell $name $master $x $y $orient
        incr decaps
    }
}
puts "spares: $decaps decaps"

# Fill cells close the gaps, and nothing placed moves.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ROUTING
# Only the tie nets are routed. Where the router moved another net to reach
# a group's pins, the places of that group's cells next to the change are
# written out, and the run stops so that the plan can leave them.
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && $net ni $tie_nets} {
        dict set before [$net getName] [lsort [net_shapes $net]]
    }
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/spares_drc.rpt -verbose 1
check_antennas -report_file $reports/spares_antennas.rpt

set changed {}
foreach net [$block getNets] {
    if {![dict exists $before [$net getName]]} continue
    set old [dict get $before [$net getName]]
    set new [lsort [net_shapes $net]]
    if {$old eq $new} continue
    foreach shape $new {
        if {$shape ni $old} { lappend changed [list [$net getName] {*}[lrange $shape 1 4]] }
    }
    foreach shape $old {
        if {$shape ni $new} { lappend changed [list [$net getName] {*}[lrange $shape 1 4]] }
    }
}
if {[llength $changed]} {
    set conflicts [open $::env(FLOW_CONFLICTS) a]
    set blocked {}
    dict for {group members} $groups {
        set near {}
        foreach inst $members {
            set box [$inst getBBox]
            foreach change $changed {
                lassign $change name xlo ylo xhi yhi
                if {$xlo < [$box xMax] + 3000 && $xhi > [$box xMin] - 3000 && $ylo < [$box yMax] + 3000 && $yhi > [$box yMin] - 3000} {
                    lappend near $inst
                    break
                }
            }
        }
        foreach inst [lsort -unique $near] {
            lappend blocked $inst
        }
    }
    # A change far from every spare blocks the whole group whose tie net
    # comes nearest to it.
    if {![llength $blocked]} {
        foreach change $changed {
            lassign $change name xlo ylo xhi yhi
            set best ""
            set best_distance 1e18
            foreach net $tie_nets {
                set box [[$net getWire] getBBox]
                set distance [expr {max(0, max([$box xMin] - $xhi, $xlo - [$box xMax])) + max(0, max([$box yMin] - $yhi, $ylo - [$box yMax]))}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            foreach iterm [$best getITerms] {
                lappend blocked [$iterm getInst]
            }
        }
    }
    foreach inst [lsort -unique $blocked] {
        set box [$inst getBBox]
        puts $conflicts "[$box yMin]\t[$box xMin]\t[$box xMax]\tmoved\t[$inst getName]"
        puts "spares: [$inst getName] is next to a net that the router moved"
    }
    close $conflicts
    foreach name [lsort -unique [lmap change $changed {lindex $change 0}]] {
        puts "spares: the router moved $name"
    }
    set moved [llength [lsort -unique [lmap change $changed {lindex $change 0}]]]
    if {![info exists ::env(FLOW_SPARES_REROUTE)]} {
        insert_fail "the router moved $moved nets besides the tie nets"
    }
    # A layout built afresh may let the router move other nets to reach the
    # groups, since sign-off judges every net of it again.
    puts "spares: the router moved $moved nets besides the tie nets, which this layout allows"
} else {
    puts "spares: no net but the tie nets was routed"
}

# PARASITICS
# As at the finish of 1.2: nominal rules, with the slow and fast files at
# 1.12 and 0.88 times the capacitance.
extract_parasitics -ext_model_file $platform/$rules
write_spef $final.spef
set channel [open $final.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open ${final}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $channel
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner ${final}_$corner.spef
    }
}
puts [format "after the insertion: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# RESULTS
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog $final.v
source $::env(FLOW_ROOT)/flow/common/summary.tcl
