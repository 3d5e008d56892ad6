# FREE PLACES IN A ROUTED DATABASE
# A place is a run of sites under fill cells only. It qualifies for a new
# cell where no signal or clock wire, via or patch on Metal1 or Via1 lies
# within the cell's box grown by the Metal1 spacing, and where no clock net
# or Gray pointer bit lies within the metal fill's clearance on Metal1 or
# Metal2. Metal2 over the pins of a spare is judged per master from the
# Metal2 shapes written beside the places.

set metal1_spacing 180                   ;# M1.b, in database units
set fill_clearance 1000                  ;# metal fill's keep-out from clock nets and Gray bits

proc place_fail {message} {
    puts "ERROR places: $message"
    exit 1
}

# Every wire shape of a net as {layer xlo ylo xhi yhi}, vias split into
# their boxes.
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] vx vy
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                set boxes [$via getBoxes]
            } else {
                set boxes [[$shape getVia] getBoxes]
            }
            foreach box $boxes {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                    [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Nets into the first stage of a Gray pointer synchronizer, back through
# buffers to the register that drives the bit.
proc gray_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {_gray\[\d+\]\.u_sync/sync_stage\[0\]|_gray\[\d+\]/u_sync/sync_stage\[0\]} $name]} continue
        set net [[$inst findITerm D] getNet]
        for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
            lappend nets $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set master [[[$driver getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf|dlygate)} $master]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    return [lsort -unique $nets]
}

# Rows as {y orient xlo xhi} and the fill runs of each row as
# {row xlo xhi}, in database units.
proc fill_runs {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
    }
    set occupants [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        set box [$inst getBBox]
        set fill [regexp {^sg13g2_fill_} [$master getName]]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y 3780} {
            dict lappend occupants $y [list [$box xMin] [$box xMax] $fill]
        }
    }
    set runs {}
    dict for {y cells} $occupants {
        set start ""
        set end ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell xlo xhi fill
            if {$fill && $start ne "" && $xlo == $end} {
                set end $xhi
            } elseif {$fill} {
                if {$start ne ""} { lappend runs [list $y $start $end] }
                set start $xlo
                set end $xhi
            } else {
                if {$start ne ""} { lappend runs [list $y $start $end] }
                set start ""
            }
        }
        if {$start ne ""} { lappend runs [list $y $start $end] }
    }
    return [list $rows $runs]
}
