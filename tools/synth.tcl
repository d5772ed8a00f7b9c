set_thread_count $env(SYNTH_THREADS)
set reports $env(SYNTH_REPORTS)

# LIBRARIES
# The first file sets the units, so the SS libraries come in the order given.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names, count and polarity, so that placement finds the pass-through
# columns by name and the equivalence check pairs every flop with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port
set_keep_hierarchy -all -across

# DESIGN
# A hardened block without a timing view yet is read from its RTL as a black box.
set blackboxes {}
foreach module $env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) {*}$blackboxes {*}$env(SYNTH_RTL)
foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir constraints -read_dir /opt/signoff $sdc
}

synthesize -effort $env(SYNTH_EFFORT) -stages $reports/stages

# RESULTS
report_results
report_cell_usage > $reports/cells_by_module.rpt
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 > $reports/paths.rpt
write_netlist -flat -paths $env(SYNTH_NETLIST)
