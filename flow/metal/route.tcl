source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/spares/places.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc eco_fail {message} {
    puts "ERROR metal eco: $message"
    exit 1
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# PLAN
# Shapes are {layer xlo ylo xhi yhi} in database units, as net_shapes gives
# them, so that the plan's wiring can be matched to the database exactly.
set removed [dict create]
set expected [dict create]
set taps [dict create]
set connects {}
set channel [open $::env(FLOW_PLAN)]
while {[gets $channel line] >= 0} {
    set kind [lindex $line 0]
    set net [plain [lindex $line 1]]
    switch -- $kind {
        remove { dict lappend removed $net [lrange $line 2 6] }
        shape { dict lappend expected $net [lrange $line 2 6] }
        tap { dict lappend taps $net [lrange $line 2 6] }
        connect { lappend connects [lrange $line 1 4] }
        default { eco_fail "plan line not read: $line" }
    }
}
close $channel

set nets_by_name [dict create]
foreach net [$block getNets] {
    dict set nets_by_name [plain [$net getName]] $net
}

# SCRATCH NETS
# A new load of a routed net goes on a branch net of its own, whose block pin
# is the net's kept wiring on the tap layers, so that the router joins it to
# that wiring and leaves the rest alone. A new net is routed whole.
set routed {}
foreach connect $connects {
    lassign $connect instance_name pin kind net_name
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
        set instance [$block findInst [plain $instance_name]]
    }
    if {$instance eq "NULL"} {
        eco_fail "no instance $instance_name"
    }
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "$instance_name has no pin $pin"
    }
    set name [expr {$kind eq "branch" ? "${net_name}__branch" : $net_name}]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        lappend routed $net
        if {$kind eq "branch"} {
            if {![dict exists $taps $net_name]} {
                eco_fail "$net_name has no tap"
            }
            set bterm [odb::dbBTerm_create $net ${name}_tap]
            $bterm setIoType INPUT
            $bterm setSigType SIGNAL
            set bpin [odb::dbBPin_create $bterm]
            foreach shape [dict get $taps $net_name] {
                lassign $shape layer_name xlo ylo xhi yhi
                odb::dbBox_create $bpin [$tech findLayer $layer_name] $xlo $ylo $xhi $yhi
            }
            $bpin setPlacementStatus FIRM
        }
    }
    $iterm disconnect
    $iterm connect $net
}

# HELD NETS
# Every other net becomes special with the shapes it keeps, so the router
# sees them as fixed. Each changed net's wiring must be what the plan read
# from the DEF, shape for shape.
proc remove_shapes {shapes drop} {
    foreach shape $drop {
        set index [lsearch -exact $shapes $shape]
        if {$index < 0} {
            return -code error "shape $shape is not in the wiring"
        }
        set shapes [lreplace $shapes $index $index]
    }
    return $shapes
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {$net in $routed || [$net isSpecial]} continue
    set name [plain [$net getName]]
    set shapes [net_shapes $net]
    if {[dict exists $expected $name]} {
        if {[lsort $shapes] ne [lsort [dict get $expected $name]]} {
            eco_fail "the wiring of $name differs from the plan's reading of the DEF"
        }
    }
    if {[dict exists $removed $name]} {
        if {[catch {set shapes [remove_shapes $shapes [dict get $removed $name]]} message]} {
            eco_fail "$name: $message"
        }
    }
    if {[dict exists $taps $name]} {
        foreach tap [dict get $taps $name] {
            if {$tap ni $shapes} {
                eco_fail "$name: tap $tap is not in the wiring"
            }
            set shapes [lsearch -all -inline -not -exact $shapes $tap]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $shapes]} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            lassign $shape layer_name xlo ylo xhi yhi
            odb::dbSBox_create $swire [$tech findLayer $layer_name] $xlo $ylo $xhi $yhi NONE
        }
    }
    $net setSpecial
    incr held
    incr held_shapes [llength $shapes]
}
puts "metal eco: $held nets held with $held_shapes shapes, [llength $routed] nets to route"

# ROUTING
set_routing_layers -signal $::env(FLOW_LAYERS)
global_route -verbose
lassign [split $::env(FLOW_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/metal_eco_drc.rpt -verbose 1

foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        eco_fail "[$net getName] was not routed"
    }
    set layers [lsort -unique [lmap shape [net_shapes $net] {lindex $shape 0}]]
    puts "metal eco: [$net getName] routed on $layers"
}

# The held shapes are left out of the scratch DEF, which gives only the
# routed nets' wiring to the splice.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $::env(FLOW_OUT)
