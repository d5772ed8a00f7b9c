source flow/tile/common.tcl

# One corner in the session, so that the model's clock-to-output and checks are that corner's.
# The make rule passes that corner's cells alone.
set corner $::env(VIEW_CORNER)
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
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
