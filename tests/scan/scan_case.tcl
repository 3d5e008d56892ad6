# Writes a copy of a netlist changed by one case file.
# tclsh scan_case.tcl CASE NETLIST COPY

lassign $argv case_file netlist_file copy_file

# Pins of scan flip-flops are counted in the order of the netlist, from 1.
# Clock gates, which also have an SCE pin, are passed over.
proc scan_location {text pin ordinal} {
    set count 0
    foreach {- net} [regexp -all -inline -indices "\\.$pin\\((\[^()\]*)\\)" $text] {
        set start [expr {[string last ";" $text [lindex $net 0]] + 1}]
        if {[regexp {^\s*(?:\S+\s+)?sg13g2_s?lgcp_} [string range $text $start $start+200]]} continue
        if {[incr count] == $ordinal} {
            return $net
        }
    }
    puts stderr "only $count $pin pins of scan flip-flops"
    exit 1
}

proc scan_pin {text pin ordinal} {
    lassign [scan_location $text $pin $ordinal] first last
    return [string range $text $first $last]
}

proc scan_edit {text pin ordinal net} {
    lassign [scan_location $text $pin $ordinal] first last
    return [string replace $text $first $last $net]
}

set channel [open $netlist_file]
set text [read $channel]
close $channel
source $case_file
set channel [open $copy_file w]
puts -nonewline $channel $text
close $channel
