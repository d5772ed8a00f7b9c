source flow/lane/common.tcl

open_stage
wire_models
tile_clock_arrival
estimate_parasitics -placement

# TIMING AT SS
report_timing_files ""
report_guided guided_place.rpt

# SIZE
set cells 0
set flops 0
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    incr cells
    if {[$master isSequential]} {
        incr flops
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach placement_row [[block] getRows] {
    set box [$placement_row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set die [[block] getDieArea]

set summary [open [report_file summary.rpt] w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cells %d" $cells]
puts $summary [format "flops %d" $flops]
puts $summary [format "tiles %d" [llength [tiles]]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "row_utilization %.3f" [expr {$area / $row_area}]]
puts $summary [format "die_um %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $summary
