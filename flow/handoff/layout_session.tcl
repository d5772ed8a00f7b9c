# The layout tool's session on a level's database: one corner's cells and blocks' views, the
# database, the SDC and the SPEF, with propagated clocks. views.tcl writes the models from it and
# joint_inputs.tcl times the apb_pwdata inputs in it.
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
