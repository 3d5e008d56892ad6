source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set_routing_layers -signal [join $signal_layers -]
set stem [file rootname $::env(FLOW_OUT)]

# TIMING OF THE ROUTED TOP
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.before.spef
read_spef $stem.before.spef
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# REPAIR
# Hold is padded to 0.1 ns, which covers the fast corner's smaller wire
# capacitance at sign-off and the SRAM inputs there. Only the nets whose
# cells were added, resized or moved are routed again.
global_route -start_incremental

# test_mode is held by case analysis in both modes, so repair would leave its
# long wires to the lane clock multiplexers as they are. The case analysis is
# lifted for repair_design, and the constraints are read again afterwards.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
}
set_mode func

# Sign-off extracts 12% more capacitance at the slow corner than these
# rules, so slew and load keep that much in hand. Repair may now buffer the
# long lane wires too, where they still miss a limit once routed.
foreach net [[ord::get_db_block] getNets] {
    if {[string match lane_* [$net getName]] && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
repair_design -slew_margin 10 -cap_margin 15
read_modes
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# RESULTS
write_db $::env(FLOW_OUT)
write_def $stem.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
source $::env(FLOW_ROOT)/flow/common/summary.tcl
