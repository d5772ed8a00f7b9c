source flow/lane/common.tcl

open_stage
wire_models
tile_clock_arrival
estimate_parasitics -placement

# TIMING AT SS
report_worst_slack -max -digits 1 > [report_file worst_slack.rpt]
report_tns -digits 1 > [report_file tns.rpt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > [report_file timing.rpt]
report_worst_slack -min -digits 1 > [report_file worst_hold.rpt]

# UNITS OF THE WORST PATHS
# The first part of a cell's name is the RTL unit it came from; a tile pin names its tile.
proc unit_of {pin_name} {
    if {[[block] findBTerm $pin_name] ne "NULL"} {
        return "port"
    }
    regexp {^[A-Za-z0-9_]+} $pin_name unit
    return $unit
}
set units [open [report_file worst_paths.rpt] w]
puts $units [format "%-8s %-22s %-22s %s" slack_ps start_unit end_unit endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $units [format "%-8.1f %-22s %-22s %s" [get_property $path slack] [unit_of $start] [unit_of $end] $end]
}
close $units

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
