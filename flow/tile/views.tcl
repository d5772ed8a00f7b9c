source flow/tile/common.tcl

# One corner in the session, so that the model's clock-to-output and checks are that corner's.
# The make rule passes that corner's cells alone. The port delays count from the mean arrival at
# the registers, as in the tile's own timing.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_constraints
wire_models
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
