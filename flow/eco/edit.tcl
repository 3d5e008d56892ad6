# NETLIST EDITS
# Procedures shared by both levels' ECOs. They edit the database by odb
# calls, and stop the run on anything that the patch does not expect.

proc eco_fail {message} {
    puts "ERROR eco: $message"
    exit 1
}

# The database keeps hierarchy dividers and brackets escaped.
proc eco_plain {name} {
    return [string map {\\ ""} $name]
}

# Every instance by its plain name, read once.
proc eco_instances {} {
    if {![info exists ::eco_names]} {
        set ::eco_names [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set ::eco_names [eco_plain [$inst getName]] $inst
        }
    }
    return $::eco_names
}

# The one instance whose plain name matches a pattern.
proc eco_inst {pattern} {
    set found [dict values [dict filter [eco_instances] key $pattern]]
    if {[llength $found] != 1} {
        eco_fail "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Follows a net back through buffers and inverter pairs to the port or cell
# that drives it: "port NAME", "high", "low", "inverted ..." or "cell NAME".
proc eco_source {net} {
    set inverted 0
    for {set step 0} {$step < 40} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found "port [$bterm getName]"
                return [expr {$inverted ? "inverted $found" : $found}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {$master in {sg13g2_tiehi sg13g2_tielo}} {
            return [expr {($master eq "sg13g2_tiehi") != $inverted ? "high" : "low"}]
        }
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            set ::eco_driver [$driver getInst]
            return "cell $master"
        }
        set net [eco_pin_net [$driver getInst] A]
    }
    return "none"
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "eco: [eco_plain [$inst getName]]/$pin -> [$net getName]"
}

# A reset chain loses its clear and samples its port: the port's net moves
# from both stages' RESET_B pins to the first stage's D pin, and the tie-high
# net that held that D pin holds both RESET_B pins.
proc resynchronize_chain {prefix} {
    set first [eco_inst "$prefix/sync_stage\\\[0\\\]*"]
    set second [eco_inst "$prefix/sync_stage\\\[1\\\]*"]

    set tie [eco_pin_net $first D]
    set port [eco_pin_net $first RESET_B]
    if {[eco_source $tie] ne "high"} {
        eco_fail "$prefix: the first stage's D is driven by [eco_source $tie]"
    }
    if {![string match "port *" [eco_source $port]]} {
        eco_fail "$prefix: the clear comes from [eco_source $port]"
    }
    if {[eco_pin_net $second RESET_B] ne $port} {
        eco_fail "$prefix: the stages have different clears"
    }

    eco_connect $first D $port
    eco_connect $first RESET_B $tie
    eco_connect $second RESET_B $tie
    return [list $port $tie]
}

# ROUTING
proc eco_reroute {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: reroute [$net getName]"
    }
}

# TIMING OF THE TOUCHED PATHS
# Every path through a touched net, setup and hold, at each corner of the
# session. A negative slack stops the run.
proc eco_touched_timing {nets report} {
    set channel [open $report w]
    set worst 1e9
    foreach net [lsort -unique $nets] {
        set name [$net getName]
        foreach delay {max min} {
            foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 5] {
                set slack [get_property $path slack]
                set end [get_full_name [get_property $path endpoint]]
                puts $channel [format "%s %s %s %.3f" $name $delay $end $slack]
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    close $channel
    puts [format "touched paths: worst slack %.3f ns" $worst]
    if {$worst < 0} {
        eco_fail "a touched path misses timing, see $report"
    }
}

# REGISTER CLEARS
# A register that had no clear takes one from the net that clears its
# nearest neighbour of a named set, on a net with room under the fanout
# limit, after the neighbour's clear is checked to come from the reset
# chain's multiplexer.
proc eco_add_clear {name neighbours chain} {
    set inst [eco_inst "$name\$*"]
    if {[eco_source [eco_pin_net $inst RESET_B]] ne "high"} {
        eco_fail "$name already has a clear"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach pattern $neighbours {
        dict for {other_name other} [dict filter [eco_instances] key $pattern] {
            if {$other eq $inst} continue
            set net [eco_pin_net $other RESET_B]
            if {[llength [$net getITerms]] > 8} continue
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        eco_fail "no clear net for $name"
    }
    set source [eco_source $best]
    if {![string match "cell sg13g2_mux2*" $source]} {
        eco_fail "$name: the neighbour's clear comes from $source"
    }
    set multiplexer $::eco_driver
    set stage [eco_inst "$chain/sync_stage\\\[1\\\]*"]
    eco_source [eco_pin_net $multiplexer A0]
    if {$::eco_driver ne $stage} {
        eco_fail "$name: the neighbour's clear does not come from $chain"
    }
    set old [eco_pin_net $inst RESET_B]
    eco_connect $inst RESET_B $best
    return [list $old $best]
}

# GATED OUTPUTS AND PINS
# A new AND gate takes the net that drove a pin, and its second input is the
# buffered net of a reset port. It takes the place of the nearest fill cell
# that is wide enough, in that cell's row and orientation.

proc eco_reset_net {reset} {
    set bterm [[ord::get_db_block] findBTerm $reset]
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [$master getName]]} {
            return [eco_pin_net [$iterm getInst] X]
        }
    }
    eco_fail "$reset has no input buffer"
}

proc eco_gate_pin {inst pin reset cell name} {
    set block [ord::get_db_block]
    set data [eco_pin_net $inst $pin]
    set reset_net [eco_reset_net $reset]
    set master [[ord::get_db] findMaster $cell]

    set near $inst
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
            set near [$iterm getInst]
        }
    }
    lassign [$near getLocation] x y
    set spot ""
    set best_distance 1e12
    foreach fill [$block getInsts] {
        set fill_master [$fill getMaster]
        if {![regexp {^sg13g2_fill_} [$fill_master getName]] || [$fill_master getWidth] < [$master getWidth]} continue
        lassign [$fill getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set spot $fill
            set best_distance $distance
        }
    }
    if {$spot eq ""} {
        eco_fail "no room for the gate $name"
    }
    lassign [$spot getLocation] fx fy
    set orient [$spot getOrient]
    puts [format "eco: %s takes the place of %s at (%.2f, %.2f)" $cell [$spot getName] [expr {$fx / 1000.0}] [expr {$fy / 1000.0}]]
    odb::dbInst_destroy $spot

    set gate [odb::dbInst_create $block $master $name]
    $gate setOrient $orient
    $gate setLocation $fx $fy
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block ${name}_out]
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $gated
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $reset_net
    [$gate findITerm X] connect $gated
    puts "eco: [eco_plain [$inst getName]]/$pin = [$data getName] & [$reset_net getName]"
    return [list $data $reset_net $gated]
}

# An output port, gated ahead of its buffer.
proc eco_gate_output {port reset cell} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
        eco_fail "$port has no output buffer"
    }
    return [eco_gate_pin $buffer A $reset $cell eco_${port}_gate]
}

# REPEATERS
# The gates' reset inputs are taken off a reset port's net onto a new buffer
# that stands in the place of the fill cell nearest to that net's driver, so
# that the long wire to the gates hangs on a stronger cell.
proc eco_buffer_gate_inputs {net cell name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match "eco_*_gate" [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        eco_fail "[$net getName] has no driver or no gate inputs"
    }
    lassign [$driver getLocation] x y
    set spot ""
    set best_distance 1e12
    foreach fill [$block getInsts] {
        set fill_master [$fill getMaster]
        if {![regexp {^sg13g2_fill_} [$fill_master getName]] || [$fill_master getWidth] < [$master getWidth]} continue
        lassign [$fill getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set spot $fill
            set best_distance $distance
        }
    }
    if {$spot eq ""} {
        eco_fail "no room for $name"
    }
    lassign [$spot getLocation] fx fy
    set orient [$spot getOrient]
    puts [format "eco: %s takes the place of %s at (%.2f, %.2f)" $cell [$spot getName] [expr {$fx / 1000.0}] [expr {$fy / 1000.0}]]
    odb::dbInst_destroy $spot
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setOrient $orient
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
        puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> ${name}_out"
    }
    return [list $net $buffered]
}
