# gatesyn script for one level; tools.mk passes the level in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Slow corner, first Vt first (flops and clock buffers), SRAM macros last
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity, so that
# sign-off's RTL check can pair them (equal and constant registers included)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_SOURCES)

# Functional constraints; they source sign-off's port-budget helper
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, as sign-off
# times them, so the clock tree's depth must not come out of them: with a given
# latency gatesyn takes every clock as arriving at the registers' edge
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
