source flow/lane/common.tcl

open_stage
wire_models
tile_clock_arrival

# The scan flops' SI pins are still open, so the first placement follows the function alone.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
