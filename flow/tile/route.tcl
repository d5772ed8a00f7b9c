source flow/tile/common.tcl

set ::clock_tree_built 1
open_corners {ss ff}
wire_models

set reports $::env(TILE_BUILD)/reports

# GLOBAL ROUTE
routing_capacity
set congestion $reports/route_congestion.rpt
set overflow [route_globally $congestion]
if {$overflow} {
    error "global route left $overflow tracks of overflow, see $congestion"
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_grt_timing.rpt
set setup [worst_slack -max -corner ss]
set hold_ss [worst_slack -min -corner ss]
set hold_ff [worst_slack -min -corner ff]
puts [format "global route: setup %.1f ps, hold %.1f ps at SS and %.1f ps at FF" $setup $hold_ss $hold_ff]

# Detailed routing is worth its time only on a tile that nearly meets timing.
if {$setup < -$route_slack_allowance || min($hold_ss, $hold_ff) < -$route_slack_allowance} {
    error "timing after global route is too far off for detailed routing"
}

# DETAILED ROUTE
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all {violation type:} [read_file $drc_report]]
}

# ANTENNAS
# The platform's technology LEF has no antenna rules, so this finds nothing unless that changes.
set antennas [check_antennas -report_file $reports/antenna.rpt]

set summary [open $reports/route_summary.rpt w]
puts $summary "overflow $overflow"
puts $summary [format "grt_wns_ps %.1f" $setup]
puts $summary [format "grt_hold_ss_ps %.1f" $hold_ss]
puts $summary [format "grt_hold_ff_ps %.1f" $hold_ff]
puts $summary "drc $violations"
puts $summary "antenna $antennas"
close $summary

if {$violations} {
    error "detailed route left $violations violations, see $drc_report"
}

save_stage
