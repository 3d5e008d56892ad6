source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/spares/places.tcl
set block [ord::get_db_block]
set folder $::env(FLOW_OUT)
file mkdir $folder

# FILL RUNS
lassign [fill_runs $block] rows runs
set channel [open $folder/runs.tsv w]
foreach run $runs {
    lassign $run y xlo xhi
    puts $channel "$y\t[lindex [dict get $rows $y] 0]\t$xlo\t$xhi"
}
close $channel
puts "places: [llength $runs] fill runs in [dict size $rows] rows"

# BLOCKING WIRES
# Metal1 and Via1 of every signal and clock net, grown by the Metal1
# spacing; Metal1, Via1 and Metal2 of clock nets and Gray bits, grown by the
# fill's clearance. Metal2 of every net, special wiring included, for the
# pins of spares.
set gray [gray_nets $block]
# The lane's elastic buffers hold every Gray pointer of the block.
if {$level eq "reacq_lane" && ![llength $gray]} {
    place_fail "no Gray pointer net found"
}
set blocked [open $folder/blocked.tsv w]
set metal2 [open $folder/metal2.tsv w]
set counts [dict create signal 0 keep 0 metal2 0]
proc rows_of {ylo yhi} {
    set first [expr {int(floor(double($ylo) / 3780))}]
    set last [expr {int(floor(double($yhi - 1) / 3780))}]
    set found {}
    for {set row $first} {$row <= $last} {incr row} {
        lappend found [expr {$row * 3780}]
    }
    return $found
}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set keep [expr {$type eq "CLOCK" || $net in $gray}]
    foreach shape [net_shapes $net] {
        lassign $shape layer xlo ylo xhi yhi
        if {$layer in {Metal1 Via1}} {
            set grow $::metal1_spacing
            foreach y [rows_of [expr {$ylo - $grow}] [expr {$yhi + $grow}]] {
                puts $blocked "$y\t[expr {$xlo - $grow}]\t[expr {$xhi + $grow}]\twire\t[$net getName]"
            }
            dict incr counts signal
        }
        if {$keep && $layer in {Metal1 Via1 Metal2}} {
            set grow $::fill_clearance
            foreach y [rows_of [expr {$ylo - $grow}] [expr {$yhi + $grow}]] {
                puts $blocked "$y\t[expr {$xlo - $grow}]\t[expr {$xhi + $grow}]\tkeep\t[$net getName]"
            }
            dict incr counts keep
        }
        if {$layer eq "Metal2"} {
            foreach y [rows_of $ylo $yhi] {
                puts $metal2 "$y\t$xlo\t$ylo\t$xhi\t$yhi"
            }
            dict incr counts metal2
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] vx vy
                foreach part [$via getBoxes] {
                    if {[[$part getTechLayer] getName] ne "Metal2"} continue
                    set xlo [expr {[$part xMin] + $vx}]; set xhi [expr {[$part xMax] + $vx}]
                    set ylo [expr {[$part yMin] + $vy}]; set yhi [expr {[$part yMax] + $vy}]
                    foreach y [rows_of $ylo $yhi] { puts $metal2 "$y\t$xlo\t$ylo\t$xhi\t$yhi" }
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal2"} {
                foreach y [rows_of [$box yMin] [$box yMax]] {
                    puts $metal2 "$y\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
                }
            }
        }
    }
}
close $blocked
close $metal2
puts "places: [dict get $counts signal] Metal1 and Via1 shapes, [dict get $counts keep] clock and Gray shapes, [dict get $counts metal2] Metal2 shapes, [llength $gray] Gray nets"

# STANDARD CELLS
set channel [open $folder/cells.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set box [$inst getBBox]
    puts $channel "[$inst getName]\t[$master getName]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]"
}
close $channel
