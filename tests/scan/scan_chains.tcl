# Traces the scan chains of a netlist from each scan_in bit to its scan_out
# bit and writes one line a chain: index, flip-flops and inversions.
# tclsh scan_chains.tcl TABLE TOP NETLIST...

lassign $argv table_file top_module
set netlist_files [lrange $argv 2 end]

# PARSING
# Escaped names lose their backslash and keep the space that ends them, so
# every name is one word.

proc expand {module expression} {
    global widths
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach item [split [string range $expression 1 end-1] ,] {
            lappend bits {*}[expand $module $item]
        }
        return $bits
    }
    if {[regexp {^[0-9]+'[bhd]} $expression]} {
        return [list const]
    }
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
        set bits {}
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index $msb} {$index != $lsb + $step} {incr index $step} {
            lappend bits "$name\[$index\]"
        }
        return $bits
    }
    if {[dict exists $widths $module $expression]} {
        lassign [dict get $widths $module $expression] msb lsb
        return [expand $module "$expression\[$msb:$lsb\]"]
    }
    return [list $expression]
}

proc bit {module connections pin} {
    if {![dict exists $connections $pin]} {
        return unconnected
    }
    return [lindex [expand $module [dict get $connections $pin]] 0]
}

set instances {}
set assigns {}
set widths {}
foreach file $netlist_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {\\(\S+)} $text {\1} text
    foreach body [regexp -all -inline {module\s.*?endmodule} $text] {
        regexp {^module\s+(\S+)} $body -> module
        dict set instances $module {}
        dict set assigns $module {}
        set body [string range $body [string first ";" $body]+1 end-9]
        foreach statement [split $body ";"] {
            set statement [string trim [string map {\n " "} $statement]]
            if {$statement eq ""} continue
            if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> kind msb lsb name]} {
                if {$msb ne ""} {
                    dict set widths $module $name [list $msb $lsb]
                }
                continue
            }
            if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
                dict lappend assigns $module [list $left $right]
                continue
            }
            if {[regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell name pins]} {
                set connections {}
                foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
                    dict set connections $pin $expression
                }
                dict lappend instances $module [list $cell $name $connections]
            }
        }
    }
}
if {![dict exists $instances $top_module]} {
    puts "FAIL scan trace: module $top_module not found"
    exit 1
}

# TRACING
# From a net, pass-through cells (buffers, inverters, assigns) are followed
# to the one scan sink that it must reach: a flip-flop's SCD, a scan_in pin of
# an instance of a traced module, or a scan_out port bit.

set chains {}

proc trace_module {module} {
    global instances assigns widths chains
    set sinks {}
    set through {}
    set scan_flops 0
    foreach instance [dict get $instances $module] {
        lassign $instance cell name connections
        if {[dict exists $connections SCD]} {
            incr scan_flops
            set output [bit $module $connections Q]
            dict lappend sinks [bit $module $connections SCD] [list flop $name $output 1 0]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
            dict lappend through [bit $module $connections A] [list [bit $module $connections X] 0]
        } elseif {[regexp {^sg13g2_inv_} $cell]} {
            dict lappend through [bit $module $connections A] [list [bit $module $connections Y] 1]
        } elseif {[dict exists $chains $cell] && [dict exists $connections scan_in]} {
            set inputs [lreverse [expand $module [dict get $connections scan_in]]]
            set outputs [lreverse [expand $module [dict get $connections scan_out]]]
            foreach input $inputs output $outputs index [lsearch -all $inputs *] {
                lassign [dict get $chains $cell $index] length parity
                dict lappend sinks $input [list instance "$name/scan_in\[$index\]" $output $length $parity]
            }
        }
    }
    foreach assign [dict get $assigns $module] {
        lassign $assign left right
        dict lappend through [string trim $right] [list [string trim $left] 0]
    }

    lassign [dict get $widths $module scan_in] msb lsb
    set on_chains 0
    for {set index $lsb} {$index <= $msb} {incr index} {
        set net "scan_in\[$index\]"
        set length 0
        set parity 0
        set visited {}
        while {$net ne "scan_out\[$index\]"} {
            if {[dict exists $visited $net]} {
                puts "FAIL scan trace: $module chain $index loops at $net"
                exit 1
            }
            dict set visited $net 1
            set found {}
            set frontier [list [list $net 0]]
            while {[llength $frontier]} {
                set frontier [lassign $frontier entry]
                lassign $entry reached inverted
                if {[dict exists $sinks $reached]} {
                    foreach sink [dict get $sinks $reached] {
                        lappend found [list $sink $inverted]
                    }
                }
                if {[string match {scan_out\[*\]} $reached] && $reached ne $net} {
                    lappend found [list [list port $reached {} 0 0] $inverted]
                }
                if {[dict exists $through $reached]} {
                    foreach next [dict get $through $reached] {
                        lassign $next output flips
                        lappend frontier [list $output [expr {$inverted ^ $flips}]]
                    }
                }
            }
            if {[llength $found] != 1} {
                puts "FAIL scan trace: $module chain $index, net $net after $length flip-flops reaches [llength $found] scan sinks"
                exit 1
            }
            lassign [lindex $found 0] sink inverted
            lassign $sink kind name output count flips
            set parity [expr {$parity ^ $inverted ^ $flips}]
            if {$kind eq "port"} {
                if {$name ne "scan_out\[$index\]"} {
                    puts "FAIL scan trace: $module chain $index ends at $name"
                    exit 1
                }
                break
            }
            incr length $count
            if {$kind eq "flop"} {
                incr on_chains
            }
            set net $output
        }
        dict set chains $module $index [list $length $parity]
    }
    if {$on_chains != $scan_flops} {
        puts "FAIL scan trace: $module has $scan_flops scan flip-flops, $on_chains of them on its chains"
        exit 1
    }
    puts "$module: $scan_flops scan flip-flops, all on its [dict size [dict get $chains $module]] chains"
}

# Modules with scan ports are traced bottom-up, so that an instance's chains
# are known before its parent is traced.
set pending [lsearch -all -inline -not [dict keys $instances] $top_module]
lappend pending $top_module
foreach module $pending {
    if {[dict exists $widths $module scan_in]} {
        trace_module $module
    }
}

set channel [open $table_file w]
dict for {index entry} [dict get $chains $top_module] {
    lassign $entry length parity
    puts $channel "$index $length $parity"
    puts "scan chain $index: $length flip-flops[expr {$parity ? ", inverting" : ""}]"
}
close $channel
