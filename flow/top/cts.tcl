set ::clock_tree_built 0
source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK TREES
# One tree is built below each test multiplexer of clock_reset, so that each
# functional clock keeps its own. The scan clock's port net is named too,
# though it reaches no register and stays as it is. The lanes' core_clk pins
# carry the lane's own insertion in their timing view, so the builder hangs
# the top's registers and SRAMs that much later than the lane pins. Leaf
# clusters stay at the kit's fanout limit of 8, or at clock_leaf_sinks below
# the roots.
set roots [get_full_name [get_nets -of_objects [get_ports scan_clk]]]
foreach mux [get_cells -filter "ref_name =~ sg13g2_mux2_*" u_clock_reset/*] {
    lappend roots [get_full_name [get_nets -of_objects [get_pins [get_full_name $mux]/X]]]
}

# The builder leaves the net behind a clock gate as it is unless the net is
# named, and in one call the gated registers come late by the gate's delay.
# These nets are therefore built first, of inverters small enough for the
# gate's weak output, and held while the trees of the roots are built around
# them. Unheld, the second call sizes them up to sg13g2_inv_16, which left
# 0.32 ns of slew at a gate output.
set gated {}
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*" *] {
    lappend gated [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}

# The builder aims each tree at the clock-path transition limit, with
# placement wires. Routing and sign-off extraction add up to 15%, and
# sign-off holds clock pins to 150 ps at the typical corner, so the trees are
# built against 0.15 ns and the constraints' limit is read again after them.
foreach mode {func shift} {
    set_mode $mode
    set_max_transition 0.15 -clock_path [all_clocks]
}
set_mode func
set gated_trees {}
if {[llength $gated]} {
    clock_tree_synthesis -clk_nets $gated -buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4} \
        -sink_clustering_size 8 -max_skew 0.2 -no_gate_clones
    set nets $gated
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]] {
            if {[regexp {^sg13g2_(inv|buf)_} [get_property $cell ref_name]]} {
                lappend gated_trees $cell
                lappend nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
            }
        }
    }
    set_dont_touch $gated_trees
}
clock_tree_synthesis -clk_nets $roots -sink_clustering_size $clock_leaf_sinks -max_skew 0.2 -no_gate_clones
report_cts -out_file $reports/cts_tree.txt
if {[llength $gated_trees]} {
    unset_dont_touch $gated_trees
}

# CTL TREE
# The builder balances each tree alone, which leaves the ctl registers about
# 1.5 ns ahead of the core registers that they are timed against. Buffers at
# the ctl root make up the difference at the slow corner.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set ctl_root [get_nets -of_objects [get_pins u_clock_reset/u_ctl_clk_mux/u_cell/X]]
set delays 0
while {[mean_clock_arrival core_clk func_slow] - [mean_clock_arrival ctl_clk func_slow] > 0.05 && $delays < 24} {
    insert_buffer -net [get_full_name $ctl_root] -buffer_cell sg13g2_buf_4 \
        -buffer_name ctl_clk_delay_$delays -net_name ctl_clk_delay_net_$delays
    incr delays
    estimate_parasitics -placement
}
puts [format "ctl root: %d buffers, core %.3f ns, ctl %.3f ns at the slow corner" $delays \
    [mean_clock_arrival core_clk func_slow] [mean_clock_arrival ctl_clk func_slow]]
detailed_placement

# CONSTRAINTS WITH THE TREE
read_modes
estimate_parasitics -placement

# REPAIR
# The long lane wires keep the buffers that placement gave them and are not
# touched here.
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1 {*}$hold_repair_options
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

# Arrivals at the lanes' clock pins, and the mean arrival at the top's own
# registers, for each mode and corner
set channel [open $reports/cts_clocks.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set_mode [lindex [split $scene _] 0]
    foreach clock [expr {[string match func* $scene] ? {core_clk ctl_clk} : {scan_clk}}] {
        puts $channel [format "%s %s register mean %.3f ns" $scene $clock [mean_clock_arrival $clock $scene]]
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $lane_cell" *] -filter "name =~ *_clk"] {
        with_output_to_variable arrival {report_arrival -scene $scene $pin}
        puts $channel "$scene [get_full_name $pin] [lindex [split [string trim $arrival] \n] 0]"
    }
}
close $channel
