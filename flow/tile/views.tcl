source flow/tile/common.tcl

# One corner in the session, so that the model's clock-to-output and checks are that corner's.
set corner $::env(VIEW_CORNER)
open_stage $corner
wire_models
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
