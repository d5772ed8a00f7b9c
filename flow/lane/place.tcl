source flow/lane/common.tcl

open_stage
wire_models
tile_clock_arrival
estimate_parasitics -placement

# PORTS AND ELECTRICAL REPAIR
# Every switching port gets its own buffer. Slew, capacitance and fanout come next, the scan_en
# tree among them, before the cells are legalized.
[scan_enable_root] setDoNotTouch 0
buffer_ports
[scan_enable_root] setDoNotTouch 1
repair_design

# LEGALIZE
# The repeaters at the tiles' south pins move under their pins first.
align_pin_repeaters
detailed_placement
estimate_parasitics -placement

# SETUP
# Hold waits for the clock tree.
repair_timing -setup -setup_margin $setup_margin

detailed_placement
improve_placement
check_placement -verbose
check_supply

save_stage 1 1
