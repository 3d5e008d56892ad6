source [file join [file dirname [info script]] check_common.tcl]

# LAYOUT
set level [input_value CHECK_LEVEL]
set layout [input CHECK_LAYOUT]
set fill_boxes [input CHECK_FILL]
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

# NETLIST
# Written before the fill goes in, so that it is the netlist of the unfilled views.
write_verilog $folder/$level.v

# FILL
# Each fill box becomes a wire of one ground net of its own. The extraction
# passes over fill objects (DEF FILLS, dbFill) or counts only some of them,
# while it counts the wires of a ground net in full, beside and above and
# below. Fill floats in silicon, so a grounded fill bounds its effect on
# delay from above. A box that touches a signal wire stops the extraction.
if {[$block findNet fill_ground] ne "NULL"} {
    puts "FAIL input: $layout already has a net fill_ground"
    exit 1
}
set ground [odb::dbNet_create $block fill_ground]
$ground setSpecial
$ground setSigType GROUND
set swire [odb::dbSWire_create $ground ROUTED]

set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel [open $fill_boxes]
set line_number 0
set outside 0
set boxes {}
set area {}
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 5 || 0 in [lmap value [lrange $line 1 end] {string is double -strict $value}]} {
        puts "FAIL input: line $line_number of $fill_boxes is not LAYER x1 y1 x2 y2: $line"
        exit 1
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        puts "FAIL input: line $line_number of $fill_boxes names $name, no routing layer"
        exit 1
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] left bottom right top
    if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]} {
        incr outside
        continue
    }
    odb::dbSBox_create $swire $layer $left $bottom $right $top FILLWIRE
    dict incr boxes $name
    dict incr area $name [expr {($right - $left) * ($top - $bottom)}]
}
close $channel

# A box off the die means that the fill was taken from another layout.
if {$outside} {
    puts "FAIL outside: $outside fill boxes of $fill_boxes lie outside the die of $layout"
    exit 1
}
dict for {name count} $boxes {
    puts [format "fill %-10s %8d boxes %12.1f um2" $name $count [expr {double([dict get $area $name]) / $dbu / $dbu}]]
}
set added [tcl::mathop::+ 0 {*}[dict values $boxes]]
judge [expr {$added > 0}] fill "$added fill boxes of $fill_boxes added to $level"
if {$failures} {
    verdict "FILL VIEWS CHECK"
}

# PARASITICS
# The same rules and corner scaling as the unfilled views: 12% more
# capacitance at slow (max RC) and 12% less at fast (min RC).
extract_parasitics -ext_model_file $extraction_rules
write_spef $folder/${level}_nominal.spef
set channel [open $folder/${level}_nominal.spef]
set text [read $channel]
close $channel
set nets [regexp -all -line {^\*D_NET } $text]
judge [expr {[regexp {\*C_UNIT 1 PF} $text] && $nets > 0}] nets "$nets nets in the filled parasitics of $level, in picofarads"
if {$failures} {
    verdict "FILL VIEWS CHECK"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $folder/${level}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
}
file delete $folder/${level}_nominal.spef

puts "filled views of $level written to $folder"
verdict "FILL VIEWS CHECK"
