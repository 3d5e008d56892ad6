# SCAN FLIP-FLOPS
# Every flip-flop of the kit has a reset pin and a scan twin of the same
# drive (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1 and so on). The twin takes the
# old instance's name and nets, its enable goes to the scan enable port, and
# its scan input is left for stitching.
proc scan_replace {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set plain {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName]]} {
            lappend plain $inst
        }
    }
    foreach inst $plain {
        regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] -> q drive
        set scan_master [$db findMaster sg13g2_sdfrbp${q}_$drive]
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        $inst rename ${name}_plain
        set twin [odb::dbInst_create $block $scan_master $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$twin findITerm SCE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $twin setLocation {*}$location
            $twin setOrient $orient
            $twin setPlacementStatus $status
        }
        odb::dbInst_destroy $inst
    }

    # Synthesis ties the clock gates' test enable low. It goes to the scan
    # enable port too, so that every gate is open in shift mode.
    set gates 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_slgcp_\d$} [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SCE]
        set tie [$test_enable getNet]
        $test_enable disconnect
        $test_enable connect $enable_net
        if {$tie ne "NULL" && ![llength [$tie getBTerms]]} {
            remove_unread_tie $tie
        }
        incr gates
    }
    puts "clock gates with the test enable on $scan_enable_port: $gates"
    return [llength $plain]
}

# A tie net that no input reads any more goes, and its tie cell with it.
proc remove_unread_tie {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# STITCHING
# Chains stay in one clock domain and are ordered by place: the domain's
# flip-flops are split into vertical slices of equal count, one a chain, and
# each slice is walked in rows of 20 um from the north edge, where the scan
# ports are. A synchronizer's first stage never ends a chain.
proc scan_stitch {chains} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {20 * $dbu}]
    set index 0
    set report {}
    set first_stages {}
    foreach cell [get_cells -quiet {*sync_stage[0]*}] {
        lappend first_stages [$block findInst [get_full_name $cell]]
    }
    foreach {clock count} $chains {
        set flops {}
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[$inst findITerm SCD] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
        set flops [lsort -integer -index 1 $flops]
        set size [expr {([llength $flops] + $count - 1) / $count}]
        for {set slice 0} {$slice < $count} {incr slice} {
            set members [lrange $flops [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
            set ordered {}
            foreach member $members {
                lassign $member inst x y
                set row [expr {-$y / $band}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend ordered [list $inst $row $key]
            }
            set ordered [lsort -integer -index 2 $ordered]
            set ordered [lsort -integer -index 1 $ordered]
            set chain [lmap entry $ordered {lindex $entry 0}]
            set last [llength $chain]
            while {$last > 1 && [lindex $chain $last-1] in $first_stages} {
                incr last -1
            }
            if {$last < [llength $chain]} {
                set moved [lindex $chain $last-1]
                set chain [concat [lreplace $chain $last-1 $last-1] [list $moved]]
            }
            scan_connect $chain scan_in\[$index\] scan_out\[$index\]
            lappend report [list $index $clock [llength $chain]]
            incr index
        }
    }
    return $report
}

proc scan_connect {chain in_port out_port} {
    set block [ord::get_db_block]
    set source [[$block findBTerm $in_port] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $source
        }
    }

    # The scan output port moves to the last Q, and the constant that drove
    # it is removed as far back as nothing else reads it.
    set port [$block findBTerm $out_port]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    set nets [list $old]
    set removed {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || $net in $removed || [llength [$net getBTerms]]} {
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set drivers {}
                break
            }
            lappend drivers [$iterm getInst]
        }
        if {![llength $drivers]} {
            continue
        }
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        lappend removed $net
        odb::dbNet_destroy $net
    }
}
