lassign $argv netlist stand_in mux alternate select expected

set channel [open $netlist]
set text [read $channel]
close $channel

# PORTS OF THE MULTIPLEXERS
foreach net [list $alternate $select] {
    if {![regexp "\n\\s*input\\s+[string map {[ \\[ ] \\]} $net]\\s*;" $text]} {
        puts stderr "FAIL: $net is no input port of $netlist"
        exit 1
    }
}

# STAND-IN CELLS
# Every instance of the stand-in named u_cell is a multiplexer that synthesis
# read as a buffer. Its input was the multiplexer's first data input.
set pattern "\\m${stand_in}\\s+(\\\\\\S+/u_cell)\\s+\\((\[^;\]*)\\);"
set result {}
set start 0
set swapped {}
while {[regexp -indices -start $start $pattern $text whole name pins]} {
    set instance [string range $text {*}$name]
    set connections [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} [string range $text {*}$pins]]
    set pin_nets {}
    foreach {- pin net} $connections {
        dict set pin_nets $pin $net
    }
    if {[lsort [dict keys $pin_nets]] ne {A X}} {
        puts stderr "FAIL: $instance has pins [dict keys $pin_nets], not A and X"
        exit 1
    }
    append result [string range $text $start [lindex $whole 0]-1]
    append result "$mux $instance  (\n    .X([dict get $pin_nets X]),\n    .A0([dict get $pin_nets A]),\n"
    append result "    .A1($alternate),\n    .S($select)\n  );"
    lappend swapped $instance
    set start [expr {[lindex $whole 1] + 1}]
}
append result [string range $text $start end]

if {[llength $swapped] != $expected} {
    puts stderr "FAIL: [llength $swapped] instances of $stand_in named u_cell in $netlist, not $expected"
    exit 1
}

set channel [open $netlist.swap w]
puts -nonewline $channel $result
close $channel
file rename -force $netlist.swap $netlist
foreach instance $swapped {
    puts "$instance: $stand_in made $mux"
}
