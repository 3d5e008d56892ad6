# SETTINGS FROM MAKE
set top        $env(SYNTH_TOP)
set sources    $env(SYNTH_SOURCES)
set libraries  $env(SYNTH_LIBERTY)
set netlist    $env(SYNTH_NETLIST)
set reports    $env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Cells come first because the first file sets the time unit.
foreach library $libraries {
    read_liberty $library
}
foreach lef $env(SYNTH_LEF) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# REGISTERS
# Registers stay as written and store the true value, so that the sign-off
# RTL check and the equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# CLOCK GATES
# The kit marks its gates dont_use, so the one gate cell used is freed here.
# Its test enable is tied low and joined to scan_en when the scan flip-flops
# are swapped in.
set clock_gate $env(SYNTH_CLOCK_GATE)
if {$clock_gate ne ""} {
    unset_dont_use $clock_gate
    lassign [split $env(SYNTH_CLOCK_GATE_BITS) :] least most
    set_clock_gating -cells $clock_gate -min_bits $least -max_bits $most -except $env(SYNTH_CLOCK_GATE_EXCEPT)
}

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# The reset ports lose their delay bound and take an input delay on their
# own clock, test_mode too, since synthesis gates no enable behind a clear
# that it cannot time. Layout and sign-off keep the constraints as written.
if {$clock_gate ne ""} {
    foreach {port clock} $env(SYNTH_CLOCK_GATE_TIMED) {
        unset_path_exceptions -from [get_ports $port]
        set_input_delay 0 -clock $clock [get_ports $port]
    }
}

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist

# The equivalence check needs the gates' hints beside the stages.
if {$clock_gate ne ""} {
    write_hints $env(SYNTH_STAGES)
}
