# Writes a copy of a netlist changed by one case of tests/cases/scan_shift.
# tclsh scan_case.tcl CASE NETLIST COPY

lassign $argv case_file netlist_file copy_file

# Pins are counted in the order of the netlist, from 1.
proc scan_location {text pin ordinal} {
    set matches [regexp -all -inline -indices "\\.$pin\\((\[^()\]*)\\)" $text]
    if {[llength $matches] < 2 * $ordinal} {
        puts stderr "only [expr {[llength $matches] / 2}] $pin pins"
        exit 1
    }
    return [lindex $matches [expr {2 * $ordinal - 1}]]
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
