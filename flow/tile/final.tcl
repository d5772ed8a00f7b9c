source flow/tile/common.tcl

set ::clock_tree_built 1
open_corners {ss ff}
wire_models

set reports $::env(TILE_BUILD)/reports
set stem [file rootname $::env(STAGE_OUT)]

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
save_stage 1
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stem.v
write_sdc $stem.sdc

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $stem.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stem.spef
}

# TIMING
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell || [$master getName] in $fill_cells} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [open $reports/final_summary.rpt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max -corner ss]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "hold_ss_ps %.1f" [worst_slack -min -corner ss]]
puts $summary [format "hold_ff_ps %.1f" [worst_slack -min -corner ff]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
