source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/top/settings.tcl
set block [ord::get_db_block]
set final [file dirname $::env(FLOW_OUT)]/final

# WIRE ORDER
# A branch was routed as a net of its own and joins the kept wiring inside a
# shape, not at one of its points, so each changed net's wire is ordered
# again from its shapes; the extraction then sees one tree.
set channel [open $::env(FLOW_RECORD)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind ne "net"} continue
    set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        puts "ERROR metal eco: no net $name in the patched database"
        exit 1
    }
    odb::orderWires $net
}
close $channel

# CHECKS
drt::check_drc -output_file $reports/metal_eco_final_drc.rpt
set channel [open $reports/metal_eco_final_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "metal eco: $violations violations in the router's check of the patched layout"
check_antennas -report_file $reports/metal_eco_antennas.rpt

# PARASITICS
# As at the finish of 1.2: nominal rules, with the slow and fast files at
# 1.12 and 0.88 times the capacitance.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $final.spef
set channel [open $final.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open ${final}_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $channel
    foreach mode {func shift} {
        read_spef -corner ${mode}_$corner ${final}_$corner.spef
    }
}
puts [format "after the metal change: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# CHANGED PATHS
foreach pin $::env(FLOW_PATH_PINS) {
    foreach corner {func_slow func_fast} {
        report_checks -through [get_pins $pin] -corner $corner -path_delay min_max -fields {slew cap} -digits 3
    }
}

# RESULTS
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog $final.v
source $::env(FLOW_ROOT)/flow/common/summary.tcl
if {$violations} {
    puts "ERROR metal eco: the router's check found $violations violations"
    exit 1
}
