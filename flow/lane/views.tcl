set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
set folder $::env(FLOW_OUT)

# TIMING VIEW
# One corner a session, so that each view keeps its own clock-to-output
# times. The extraction is nominal, so the slow and fast views scale its
# capacitance by 1.12 and 0.88, as the top's views and sign-off do.
set nominal [file dirname $::env(FLOW_IN)]/final.spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set parasitics $folder/${level}_$corner.spef
set channel [open $nominal]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    puts "ERROR: $nominal has no nominal capacitance unit"
    exit 1
}
set channel [open $parasitics w]
puts -nonewline $channel $text
close $channel
read_spef $parasitics
file delete $parasitics
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib

# LEF
# Metal1 to Metal5 are closed over the whole lane. On TopMetal1 the supply
# straps are pins and the rest stays open, so the top's router can use the
# corridor between them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.full.lef
    set input [open $folder/$level.full.lef]
    set output [open $folder/$level.lef w]
    set in_obstruction 0
    set skip 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq $supply_pin_layer}]
        }
        if {!($in_obstruction && $skip)} {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $folder/$level.full.lef
}
