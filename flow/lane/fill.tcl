source flow/lane/common.tcl

open_stage

# FILL
# Each Vt flavour in the rows takes its own filler, for the implant. No decap cells: placed after
# routing they can break spacing to the wires.
set fill_cells {}
foreach lef $::env(LANE_LEFS) {
    if {[regexp {_28_([A-Z]+)_1x_} [file tail $lef] -> flavour]} {
        lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply

save_stage
