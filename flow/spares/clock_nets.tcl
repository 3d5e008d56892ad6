source $::env(FLOW_ROOT)/flow/common/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef [file dirname $::env(FLOW_IN)]/final.spef
set_propagated_clock [all_clocks]

# CLOCK NETS FOR A LATER ECO
# A spare flip-flop that a metal-only change puts to use is clocked from a
# leaf net of its domain's tree: driven by a tree buffer or inverter with no
# clock gate between it and the root, with at most seven sinks so that the
# spare makes eight, all of them registers of the domain. The nearest such
# net is listed for every group and domain, with its latency against the
# domain's band and its slew margin at the slow corner.
set slew_limit $::env(FLOW_CLOCK_SLEW)

proc ungated {net} {
    for {set step 0} {$step < 40} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {lgcp} $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# DOMAIN BANDS
# Domains of the level's own flip-flops; a hardened block's clock pins are
# its own level's concern.
set bands [dict create]
foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} continue
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max]
    }
    set arrivals [lsort -real $arrivals]
    dict set bands [get_name $clock] [list [lindex $arrivals 0] [lindex $arrivals end] [llength $pins]]
}

# CANDIDATE NETS
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
            if {$iterm ne $driver} {
                lappend sinks $iterm
            }
        }
    }
    if {![llength $sinks] || [llength $sinks] > 7 || ![ungated $net]} continue
    set domain ""
    set latency 0
    set slew 0
    set xs {}
    set ys {}
    set registers 1
    foreach iterm $sinks {
        set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock]} {
            set registers 0
            break
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            set registers 0
            break
        }
        set domain [get_name [lindex $clocks 0]]
        set latency [expr {max($latency, [get_property $pin arrival_max])}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {!$registers || ![dict exists $bands $domain]} continue
    lassign [dict get $bands $domain] low high
    if {$latency < $low || $latency > $high} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend candidates [list [$net getName] $domain [llength $sinks] $latency $slew \
        [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}
puts "clock nets: [llength $candidates] ungated leaf nets with room for a spare"

# NEAREST NET OF EACH GROUP
set groups [dict create]
set channel [open $::env(FLOW_SPARES)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master group x y
    dict lappend groups $group $x $y
}
close $channel

set out [open $::env(FLOW_OUT) w]
puts $out "group\tdomain\tnet\tsinks\tdistance_um\tlatency_ns\tband_ns\tslew_ns\tmargin_ns"
dict for {group points} $groups {
    set xs {}
    set ys {}
    foreach {x y} $points {
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    dict for {domain band} $bands {
        set best ""
        set best_distance 1e18
        foreach candidate $candidates {
            lassign $candidate net net_domain sinks latency slew xlo ylo xhi yhi
            if {$net_domain ne $domain} continue
            set dx [expr {$cx < $xlo ? $xlo - $cx : ($cx > $xhi ? $cx - $xhi : 0)}]
            set dy [expr {$cy < $ylo ? $ylo - $cy : ($cy > $yhi ? $cy - $yhi : 0)}]
            if {$dx + $dy < $best_distance} {
                set best $candidate
                set best_distance [expr {$dx + $dy}]
            }
        }
        lassign $band low high
        if {$best eq ""} {
            puts $out "$group\t$domain\tnone\t-\t-\t-\t[format %.3f-%.3f $low $high]\t-\t-"
            continue
        }
        lassign $best net net_domain sinks latency slew
        puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.3f\t%.3f-%.3f\t%.3f\t%.3f" $group $domain $net $sinks \
            [expr {double($best_distance) / $dbu}] $latency $low $high $slew [expr {$slew_limit - $slew}]]
    }
}
close $out
