set ::clock_tree_built 0
source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/lane/settings.tcl
set_routing_layers -signal [join $signal_layers -]

# PORT BUFFERS
# Every port that switches gets its own buffer. The test mode input is held
# by case analysis, which the port buffering skips, so it gets one by hand.
buffer_ports -inputs -outputs
insert_buffer -net [get_name [get_nets -of_objects [get_ports test_mode]]] -buffer_cell sg13g2_buf_2 \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
detailed_placement
estimate_parasitics -placement

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so the leaf clusters
# stay at clock_leaf_sinks.
# The builder aims each tree at the clock-path transition limit, with
# placement wires. Routing and sign-off extraction add up to 15%, and
# sign-off holds clock pins to 150 ps at the typical corner, so the trees are
# built against 0.15 ns and the constraints' limit is read again after them.
foreach mode {func shift} {
    set_mode $mode
    set_max_transition 0.15 -clock_path [all_clocks]
}
set_mode func
clock_tree_synthesis -sink_clustering_size $clock_leaf_sinks -max_skew 0.2
report_cts -out_file $reports/cts_tree.txt

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin 0.1

# Hold is padded to 0.1 ns, which the SRAM inputs need at the fast corner.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# CLOCK GATES
# Each gate's enable is held to the setup and hold of its latch in the
# functional mode at both corners.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*" *] -filter "name == GATE"]
if {[llength $gate_enables]} {
    estimate_parasitics -placement
    foreach scene {func_slow func_fast} {
        report_checks -scene $scene -path_delay min_max -to $gate_enables -fields {fanout slew} -digits 3 > $reports/cts_gating_$scene.txt
    }
}

# RESULTS
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
estimate_parasitics -placement
source $::env(FLOW_ROOT)/flow/common/summary.tcl
