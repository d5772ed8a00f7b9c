source flow/tile/common.tcl

open_stage
wire_models

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# REPAIR
# Slew, capacitance and fanout first (the scan_en tree among them), then setup with a small
# margin for the wires to come. Hold waits for the clock tree.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap

detailed_placement
improve_placement
check_placement -verbose
check_supply

save_stage 1
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(STAGE_OUT)].v
