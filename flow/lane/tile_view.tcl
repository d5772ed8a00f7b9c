source flow/lane/settings.tcl
set_thread_count $threads

# The tile's flow writes its slow and fast views. Sign-off also wants a typical one at the top,
# so it is written here the same way, from the tile's placed database with the TT cells alone.
read_lef $tech_lef
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(VIEW_SDC)
source $rc_script
estimate_parasitics -placement

write_timing_model -library_name kkr_tile_tt $::env(VIEW_LIB)
