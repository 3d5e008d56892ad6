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

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist
