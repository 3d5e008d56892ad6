set ::clock_tree_built 1
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set ::env(FLOW_LANE_LIB) [string map [list _slow.lib _$corner.lib] $::env(FLOW_LANE_LIB)]
source $::env(FLOW_ROOT)/flow/common/setup.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set folder $::env(FLOW_OUT)
set final [file dirname $::env(FLOW_IN)]/final

# TIMING VIEW
# One corner a session, with that corner's parasitics, so that each view
# keeps its own clock-to-output times.
read_spef [dict get [list slow ${final}_slow.spef typ $final.spef fast ${final}_fast.spef] $corner]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib

# LEF
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
