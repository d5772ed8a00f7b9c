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
# The long nets are repaired with buffers and inverters of x4 and up. With the smallest ones the
# repair chained one every 50 to 100 um, at slews far under the limit.
set_dont_use $weak_repeaters
repair_design

# LEGALIZE
# The repeaters at the tiles' south pins move under their pins first.
align_pin_repeaters
detailed_placement
estimate_parasitics -placement

# SETUP
# Hold waits for the clock tree. Setup is repaired here by sizing and logic alone, and buffered
# on the global routes, where each wire has its length and layers: buffering on placement put
# inverter pairs into relay trees that met setup by 350 ps.
repair_timing -setup -setup_margin $setup_margin -skip_buffering

detailed_placement
improve_placement
check_placement -verbose
check_supply

save_stage 1 1
