source flow/tile/common.tcl

open_stage
wire_models
estimate_parasitics -placement

set reports $::env(TILE_BUILD)/reports

# TIMING AT SS
report_worst_slack -max -digits 1 > $reports/worst_slack.rpt
report_tns -digits 1 > $reports/tns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/timing.rpt
report_worst_slack -min -digits 1 > $reports/worst_hold.rpt

# SIZE
set block [ord::get_db_block]
set cells 0
set area 0.0
set sequential 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} continue
    incr cells
    if {[$master isSequential]} {
        incr sequential
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

set summary [open $reports/summary.rpt w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cells %d" $cells]
puts $summary [format "sequential_cells %d" $sequential]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "utilization %.3f" [expr {$area / $core_area}]]
puts $summary [format "die_um %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $summary
