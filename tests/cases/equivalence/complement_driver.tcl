# Writes a copy of a netlist in which the gate that drives the D pin of one
# register is replaced by its complement, for example an XNOR2 by an XOR2.
# tclsh complement_driver.tcl NETLIST COPY REGISTER

lassign $argv netlist_file copy_file register

# Output pins follow the kit's naming: Y for an inverting cell, X otherwise.
set complements {
    xnor2 {xor2 Y X}   xor2 {xnor2 X Y}
    nand2 {and2 Y X}   and2 {nand2 X Y}
    nor2  {or2 Y X}    or2  {nor2 X Y}
    nand3 {and3 Y X}   and3 {nand3 X Y}
    nor3  {or3 Y X}    or3  {nor3 X Y}
    nand4 {and4 Y X}   and4 {nand4 X Y}
    nor4  {or4 Y X}    or4  {nor4 X Y}
    a21oi {a21o Y X}   a21o {a21oi X Y}
    inv   {buf Y X}    buf  {inv X Y}
}

set channel [open $netlist_file]
set text [read $channel]
close $channel

# REGISTER AND ITS D NET
set escaped [string map {\[ \\\[ \] \\\] . \\. / /} $register]
if {![regexp -indices "\\\\${escaped}\\\$\\S* +\\(\[^;\]*;" $text register_range]} {
    puts stderr "no register $register in $netlist_file"
    exit 1
}
set register_text [string range $text {*}$register_range]
if {![regexp {\.D\(([^()]*)\)} $register_text -> d_net]} {
    puts stderr "register $register has no D pin"
    exit 1
}
set d_net [string trim $d_net]

# DRIVING GATE
set net_pattern [string map {\[ \\\[ \] \\\] \\ \\\\ . \\. $ \\$} $d_net]
set drivers [regexp -all -inline -indices "sg13g2_(\\w+?)_(\\d+) +\[^ ;\]+ +\\(\[^;\]*\\.(?:X|Y)\\($net_pattern *\\)\[^;\]*;" $text]
if {[llength $drivers] != 3} {
    puts stderr "net $d_net of $register has [expr {[llength $drivers] / 3}] drivers"
    exit 1
}
lassign $drivers gate_range function_range strength_range
set function [string range $text {*}$function_range]
set strength [string range $text {*}$strength_range]
if {![dict exists $complements $function]} {
    puts stderr "no complement for sg13g2_${function}_$strength, the driver of $register"
    exit 1
}
lassign [dict get $complements $function] complement old_pin new_pin

set gate [string range $text {*}$gate_range]
regsub "^sg13g2_${function}_$strength" $gate "sg13g2_${complement}_$strength" changed
regsub "\\.$old_pin\\(" $changed ".$new_pin\(" changed
set text [string replace $text {*}$gate_range $changed]
puts "$register: D net $d_net, driver sg13g2_${function}_$strength replaced by sg13g2_${complement}_$strength"

set channel [open $copy_file w]
puts -nonewline $channel $text
close $channel
