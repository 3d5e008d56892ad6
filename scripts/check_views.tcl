source [file join [file dirname [info script]] check_common.tcl]

# LAYOUT
set level [input_value CHECK_LEVEL]
set layout [input CHECK_LAYOUT]
set folder [input_value CHECK_VIEWS]
file mkdir $folder
read_cell_views
set block [read_layout $layout]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    puts "FAIL input: $layout has no routed signal wires"
    exit 1
}
puts "routed nets: $routed"

# PARASITICS
# The kit's extraction rules are nominal. The slow corner (max RC) takes 12%
# more capacitance and the fast corner (min RC) 12% less, the spread of the
# kit's other rule sets, as sign-off does, so the checks read the same
# parasitics.
extract_parasitics -ext_model_file $extraction_rules
write_spef $folder/${level}_nominal.spef
set channel [open $folder/${level}_nominal.spef]
set text [read $channel]
close $channel
if {![regexp {\*C_UNIT 1 PF} $text] || ![regexp {\*D_NET} $text]} {
    puts "FAIL input: the extraction of $layout wrote no nets in picofarads"
    exit 1
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $folder/${level}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
}
file delete $folder/${level}_nominal.spef

# NETLIST
write_verilog $folder/$level.v
puts "views of $level written to $folder"
