# One corner and one mode in the session, with that corner's cells and blocks' views, so that the
# model's arcs are that corner's alone. The SDC has no driving cell, clock uncertainty or port
# exception.
set_thread_count $::env(HANDOFF_THREADS)
set ::clock_tree_built 1

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)

# The lane's LEF obstructs every layer that it draws on over its whole outline. Its supply pins
# are the M9 straps under the bumps, as the grid stage made them.
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
