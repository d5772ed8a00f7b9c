read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(ESTIMATE_LEFS) {
    read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_ODB)

# The platform's average wire, as in the level's own placement reports.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ESTIMATE_LAYERS) -clock $::env(ESTIMATE_LAYERS)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
if {![file exists $::env(ESTIMATE_SPEF)]} {
    error "no SPEF written for $::env(ESTIMATE_ODB)"
}
