# Traces the scan chains of a netlist from each scan_in bit to its scan_out
# bit and writes one line a chain: index, flip-flops and inversions. With
# -list it also writes the chain list of the hand-off, with the functional
# clock of every chain's flip-flops.
# tclsh scan_chains.tcl ?-list LIST? TABLE TOP NETLIST...

set list_file ""
if {[lindex $argv 0] eq "-list"} {
    set argv [lassign $argv - list_file]
}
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
set directions {}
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
                if {$kind ne "wire"} {
                    dict set directions $module $name $kind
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

# CLOCK SOURCES
# A clock pin is followed back through buffers, inverters, assigns and clock
# gates, and through each clock multiplexer on the input that test_mode
# selects, to an input port of its module. Anything else that drives the
# clock fails.

set drivers {}
set sources {}
if {$list_file ne ""} {
    foreach module [dict keys $instances] {
        foreach instance [dict get $instances $module] {
            lassign $instance cell name connections
            dict for {pin expression} $connections {
                if {$pin in {X Y Q Q_N L_HI L_LO GCLK}
                    || ([dict exists $directions $cell $pin] && [dict get $directions $cell $pin] eq "output")} {
                    foreach net [expand $module $expression] {
                        dict set drivers $module $net [list $cell $name $connections]
                    }
                }
            }
        }
        foreach assign [dict get $assigns $module] {
            lassign $assign left right
            dict set sources $module [string trim $left] [string trim $right]
        }
    }
}

# Returns the port and whether the clock arrives inverted.
proc clock_source {module net test_mode} {
    global drivers sources directions
    set inverted 0
    set visited {}
    while {1} {
        if {$net eq "const"} {
            error "is tied to a constant"
        }
        if {![regexp {^[^\[]+} $net base]} {
            error "reaches a pin with no net"
        }
        if {[dict exists $directions $module $base] && [dict get $directions $module $base] eq "input"} {
            return [list $net $inverted]
        }
        if {[dict exists $visited $net]} {
            error "loops at $net"
        }
        dict set visited $net 1
        if {[dict exists $sources $module $net]} {
            set net [dict get $sources $module $net]
            continue
        }
        if {![dict exists $drivers $module $net]} {
            error "reaches $net, which no cell drives"
        }
        lassign [dict get $drivers $module $net] cell name connections
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
            set net [bit $module $connections A]
        } elseif {[regexp {^sg13g2_inv_} $cell]} {
            set net [bit $module $connections A]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
            # A clock gate passes CLK to GCLK. Its test enable must be
            # scan_en itself, so that every gated bank is clocked in shift.
            if {[catch {clock_source $module [bit $module $connections SCE] $test_mode} enable]} {
                error "reaches clock gate $name, whose test enable $enable"
            }
            lassign $enable port flips
            if {$port ne "scan_en" || $flips} {
                error "reaches clock gate $name, whose test enable comes from [expr {$flips ? "inverted " : ""}]$port, not scan_en"
            }
            set net [bit $module $connections CLK]
        } elseif {[regexp {^sg13g2_mux2_} $cell]} {
            if {[catch {clock_source $module [bit $module $connections S] $test_mode} select]} {
                error "reaches clock multiplexer $name, whose select $select"
            }
            lassign $select port flips
            if {$port ne "test_mode"} {
                error "reaches clock multiplexer $name, which $port selects in place of test_mode"
            }
            set net [bit $module $connections [expr {$test_mode ^ $flips ? "A1" : "A0"}]]
        } else {
            error "reaches the output of $cell $name"
        }
    }
}

# Adds count flip-flops to a chain's clocks. A key is a port and 1 where the
# flip-flops take its falling edge.
proc count_clock {module what net count inverted} {
    upvar clocks clocks
    global source_cache directions
    set key [list $module $net]
    if {![dict exists $source_cache $key]} {
        if {[catch {clock_source $module $net 0} functional]} {
            puts "FAIL scan clock: $module $what: the clock $functional"
            exit 1
        }
        # In shift mode every clock of a level with a scan_clk port must come
        # from it.
        if {[dict exists $directions $module scan_clk]} {
            if {[catch {clock_source $module $net 1} shift] || [lindex $shift 0] ne "scan_clk"} {
                puts "FAIL scan clock: $module $what: the shift clock is not scan_clk: $shift"
                exit 1
            }
        }
        dict set source_cache $key $functional
    }
    lassign [dict get $source_cache $key] port flips
    dict incr clocks [list $port [expr {$inverted ^ $flips}]] $count
}
set source_cache {}

# TRACING
# From a net, pass-through cells (buffers, inverters, assigns) are followed
# to the one scan sink that it must reach: a flip-flop's SCD, a scan_in pin of
# an instance of a traced module, or a scan_out port bit.

set chains {}

proc trace_module {module} {
    global instances assigns widths chains list_file chain_clocks
    set sinks {}
    set through {}
    set scan_flops 0
    foreach instance [dict get $instances $module] {
        lassign $instance cell name connections
        if {[dict exists $connections SCD]} {
            incr scan_flops
            set output [bit $module $connections Q]
            dict lappend sinks [bit $module $connections SCD] [list flop $name $output 1 0 [bit $module $connections CLK]]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
            dict lappend through [bit $module $connections A] [list [bit $module $connections X] 0]
        } elseif {[regexp {^sg13g2_inv_} $cell]} {
            dict lappend through [bit $module $connections A] [list [bit $module $connections Y] 1]
        } elseif {[dict exists $chains $cell] && [dict exists $connections scan_in]} {
            set inputs [lreverse [expand $module [dict get $connections scan_in]]]
            set outputs [lreverse [expand $module [dict get $connections scan_out]]]
            foreach input $inputs output $outputs index [lsearch -all $inputs *] {
                lassign [dict get $chains $cell $index] length parity
                dict lappend sinks $input [list instance "$name/scan_in\[$index\]" $output $length $parity \
                    [list $cell $index $connections $name]]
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
        set clocks {}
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
            lassign $sink kind name output count flips clock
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
            if {$list_file ne "" && $kind eq "flop"} {
                count_clock $module "flip-flop $name" $clock 1 0
            } elseif {$list_file ne ""} {
                lassign $clock cell inner connections instance
                dict for {key inner_count} [dict get $chain_clocks $cell $inner] {
                    lassign $key port inner_flips
                    count_clock $module "instance $instance, pin $port" [bit $module $connections $port] $inner_count $inner_flips
                }
            }
            set net $output
        }
        dict set chains $module $index [list $length $parity]
        dict set chain_clocks $module $index $clocks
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

# CHAIN LIST
# A chain whose flip-flops take more than one clock is listed as mixed, with
# the count of each.
if {$list_file eq ""} {
    exit 0
}
set channel [open $list_file w]
puts $channel [format "%-6s %-12s %-13s %-7s %s" chain scan_in scan_out length clock]
dict for {index entry} [dict get $chains $top_module] {
    set names {}
    dict for {key count} [dict get $chain_clocks $top_module $index] {
        lassign $key port falling
        lappend names [list [expr {$falling ? "$port falling" : $port}] $count]
    }
    set names [lsort -index 0 $names]
    if {[llength $names] == 1} {
        set clock [lindex $names 0 0]
    } else {
        set clock "mixed: [join [lmap item $names {join $item " "}] ", "]"
    }
    puts $channel [format "%-6s %-12s %-13s %-7s %s" $index "scan_in\[$index\]" "scan_out\[$index\]" [lindex $entry 0] $clock]
    puts "scan chain $index clock: $clock"
}
close $channel
