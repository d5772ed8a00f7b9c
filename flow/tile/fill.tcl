source flow/tile/common.tcl

open_stage

# FILL
# Filler cells only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply

save_stage
