# One clock gate takes its enable from the Q of a flip-flop whose reset is
# tied off, so that a gated bank's enable starts and stays unknown. A
# flip-flop in the gate's own bank is taken where there is one, since it then
# holds its unknown value for good.

# NETLIST
set statement_pattern {(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\)\s*;}
set constants {1'b1 1 1'b0 0}
set drivers {}
set buffers {}
set gates {}
set flops {}
foreach {range cell_range name_range pins_range} [regexp -all -indices -inline $statement_pattern $text] {
    set cell [string range $text {*}$cell_range]
    set name [string trim [string range $text {*}$name_range]]
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} [string range $text {*}$pins_range]] {
        dict set connections $pin [string trim $net]
    }
    if {[regexp {^sg13g2_tiehi} $cell]} {
        dict set constants [dict get $connections L_HI] 1
    } elseif {[regexp {^sg13g2_tielo} $cell]} {
        dict set constants [dict get $connections L_LO] 0
    } elseif {[regexp {^sg13g2_buf_} $cell]} {
        dict lappend buffers [dict get $connections A] [dict get $connections X]
        dict set drivers [dict get $connections X] [list [dict get $connections A] 0]
    } elseif {[regexp {^sg13g2_inv_} $cell]} {
        dict set drivers [dict get $connections Y] [list [dict get $connections A] 1]
    } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
        lappend gates [list $name [dict get $connections GCLK] $range]
    } elseif {[dict exists $connections RESET_B] && [dict exists $connections Q]} {
        lappend flops [list $name [dict get $connections RESET_B] [dict get $connections CLK] [dict get $connections Q]]
    }
}
if {![llength $gates]} {
    puts stderr "gated_reset case: no clock gate in the netlist"
    exit 1
}
# A reset pin is tied off when buffers and inverters lead it back to a tie
# cell or a constant, and it ends high.
proc constant {net} {
    global constants drivers
    set inverted 0
    while {![dict exists $constants $net]} {
        if {![dict exists $drivers $net]} {
            return ""
        }
        lassign [dict get $drivers $net] net flips
        set inverted [expr {$inverted ^ $flips}]
    }
    return [expr {[dict get $constants $net] ^ $inverted}]
}

set unreset [lmap flop $flops {expr {[constant [lindex $flop 1]] eq "1" ? $flop : [continue]}}]
if {![llength $unreset]} {
    puts stderr "gated_reset case: no flip-flop with its reset tied off"
    exit 1
}

# CHOICE
# The bank of a gate is every net that its output reaches through buffers.
proc bank {net} {
    global buffers
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        if {[dict exists $buffers $current]} {
            lappend nets {*}[dict get $buffers $current]
        }
    }
    return $nets
}

set choice {}
foreach gate $gates {
    set nets [bank [lindex $gate 1]]
    foreach flop $unreset {
        if {[lindex $flop 2] in $nets} {
            set choice [list $gate $flop]
            break
        }
    }
    if {[llength $choice]} break
}
if {![llength $choice]} {
    set choice [list [lindex $gates 0] [lindex $unreset 0]]
}
lassign $choice gate flop

# EDIT
lassign [lindex $gate 2] first last
set statement [string range $text $first $last]
if {![regexp -indices {\.GATE\s*\(([^()]*)\)} $statement -> net_range]} {
    puts stderr "gated_reset case: gate [lindex $gate 0] has no GATE pin"
    exit 1
}
# An escaped name ends at white space, so it keeps one before the bracket.
set enable [lindex $flop 3]
if {[string index $enable 0] eq "\\"} {
    append enable " "
}
set statement [string replace $statement {*}$net_range $enable]
set text [string replace $text $first $last $statement]
puts "gated_reset case: gate [lindex $gate 0] takes GATE from $enable, the Q of [lindex $flop 0]"
