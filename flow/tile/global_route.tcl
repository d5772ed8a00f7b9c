source flow/tile/common.tcl

open_stage
wire_models

set reports $::env(TILE_BUILD)/reports

routing_capacity

# The route is finished even with overflow, so that timing and the congestion report are
# written, and the stage fails at its end.
set congestion $reports/grt_congestion.rpt
set overflow [route_globally $congestion]

estimate_parasitics -global_routing

# TIMING AT SS
report_worst_slack -max -digits 1 > $reports/grt_worst_slack.rpt
report_tns -digits 1 > $reports/grt_tns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/grt_timing.rpt

set summary [open $reports/grt_summary.rpt w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "overflow $overflow"
close $summary

if {$overflow} {
    error "global route left $overflow tracks of overflow, see $congestion"
}

save_stage
