source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set_routing_layers -signal [join $signal_layers -]
set stem [file rootname $::env(FLOW_OUT)]

# CUT RESISTANCE
# The technology LEF and the platform's wire values give every via 2 ohm,
# against the kit's 20 ohm for Via1 to Via4 (22 for Cont, 4 for TopVia1, 2.2
# for TopVia2). A routed lane wire that climbs between Metal4 and Metal5
# hundreds of times then reads 0.75 ns of wire delay at sign-off where the
# repair saw a fraction of it, so the ECO extracts and estimates with the
# kit's values.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

# TIMING OF THE ROUTED TOP
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.before.spef
read_spef $stem.before.spef
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# REPAIR
# Hold is padded to 0.1 ns, which covers the fast corner's smaller wire
# capacitance at sign-off and the SRAM inputs there; ends that already meet
# it get nothing more. Only the nets whose
# cells were added, resized or moved are routed again.
global_route -start_incremental

# LANE CLOCK PINS
# The global route's estimate of the clock wires to the lanes' core_clk pins
# differs from extraction by up to 0.07 ns, so the pins are matched again on
# the extracted wires. A new buffer's nets are a few microns long, so the
# arrivals are read again without a new extraction.
set pads 0
for {set round 0} {$round < $lane_clock_rounds} {incr round} {
    set early [early_lane_clock_pins]
    if {![llength $early]} break
    incr pads [pad_lane_clock_pins $early]
}
puts [format "lane core_clk pins: %d buffers added, then %.3f ns apart" $pads [lane_clock_spread]]

# test_mode is held by case analysis in both modes, so repair would leave its
# long wires to the lane clock multiplexers as they are. The case analysis is
# lifted for repair_design, and the constraints are read again afterwards.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
}
set_mode func

# Sign-off extracts 12% more capacitance at the slow corner than these
# rules, and on the 3 mm lane wires about 1.8 times the resistance, which
# gave 1.83 ns at sign-off where this session read 1.08 ns. Slew keeps 45%
# in hand and load 15%. Repair may now buffer the long lane wires too, those
# into the lanes and those from the lanes' output repeaters, where they still
# miss a limit once routed.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} continue
    set from_repeater 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match lane_repeater_* [[$iterm getInst] getName]]} {
            set from_repeater 1
        }
    }
    if {[string match lane_* [$net getName]] || $from_repeater} {
        $net setDoNotTouch 0
    }
}
repair_design -slew_margin 45 -cap_margin 15

# Repair places its buffers only in the channels and margins, so one may
# drive a wire across a whole lane (780 um), and it sizes that driver from
# this session's resistance. Every repair buffer whose wire spans more than
# 300 um gets the lane wire buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster $lane_wire_buffer]
set upsized 0
foreach inst [$block getInsts] {
    if {![string match load_slew* [$inst getName]] || [[$inst getMaster] getName] eq $lane_wire_buffer} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box getDX] + [$box getDY] > 300 * $dbu} {
        $inst swapMaster $strong
        incr upsized
    }
}
puts "repair buffers on long wires upsized: $upsized"
read_modes
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1 {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
# Wires that a call takes over from an earlier one keep their antenna
# violations through the router's own cure, so their nets get diodes here
# and are routed again.
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [check_antennas]
    if {$antenna_nets == 0} break
    puts "antennas: $antenna_nets nets, repair round $round"
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/eco_antennas.rpt

# RESULTS
write_db $::env(FLOW_OUT)
write_def $stem.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
source $::env(FLOW_ROOT)/flow/common/summary.tcl
