source flow/tile/common.tcl

open_stage
wire_models

set reports $::env(TILE_BUILD)/reports

# ROUTING CAPACITY
# Rails and straps are obstructions that the router counts by itself, so the cuts stand only
# for what it can't see. On M2 and M3 that is pin access and the nets inside one gcell: the
# core holds 13.8 signal pins per um2 against 22 um of free M2 track, and an access takes about
# 0.15 um, so a tenth of M2 goes to the accesses and about as much again to the short nets. The
# pass-through bus takes every second track of M4 and M6 across its band, which on M6 is 60% of
# the tracks left between the straps, so M4 to M6 are cut by 0.15 only.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-$top_signal_layer 0.15

# The route is finished even with overflow, so that timing and the congestion report are
# written, and the stage fails at its end. The router writes the report only when overflow is
# left, one entry per gcell edge.
set congestion $reports/grt_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion

set overflow 0
if {[file exists $congestion]} {
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read_file $congestion]] {
        incr overflow $tracks
    }
}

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
