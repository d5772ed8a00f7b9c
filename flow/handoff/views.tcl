# One corner and one mode in the session, with that corner's cells and blocks' views, so that the
# model's arcs are that corner's alone. The SDC has no driving cell, clock uncertainty or port
# exception.
source flow/handoff/layout_session.tcl

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)

# The lane's LEF obstructs every layer that it draws on over its whole outline. Its supply pins
# are the M9 straps under the bumps, as the grid stage made them.
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
