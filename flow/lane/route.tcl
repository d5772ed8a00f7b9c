source flow/lane/common.tcl

set ::clock_tree_built 1
open_corners {ss ff}
set_propagated_clock [all_clocks]
wire_models free

# GLOBAL ROUTE
routing_capacity
set congestion [report_file route_congestion.rpt]
route_globally $congestion
estimate_parasitics -global_routing
refresh_port_budgets {estimate_parasitics -global_routing}
set first_setup [worst_slack -max -corner ss]
set first_hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]

# REPAIR ON THE ROUTES
# As at placement, the hops across the bands are judged on the routes, so setup and hold are
# repaired once more and the route is made again.
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
# The scan_en tree and the other nets are repaired for slew and load on the global routes.
repair_scan_enable {estimate_parasitics -global_routing}
detailed_placement
check_placement -verbose
global_connect
# Detailed routing starts only from a global route without overflow (lane-29 started from 4
# tracks over, in the rows under the tiles' pin fields). The repairs' cells can leave a track or
# two over in a crowded row (lane-41: one track at 752, 47.3 um); the placement is then annealed
# for room within two rows, and routed again.
proc route_without_overflow {congestion} {
    set overflow [route_globally $congestion]
    for {set round 0} {$round < $::route_repair_rounds && $overflow > $::route_overflow_allowance} {incr round} {
        puts "global route left $overflow tracks of overflow; placement annealed for room"
        improve_placement -max_displacement 2
        set overflow [route_globally $congestion]
    }
    if {$overflow > $::route_overflow_allowance} {
        error "global route left $overflow tracks of overflow, see $congestion"
    }
    return $overflow
}
set overflow [route_without_overflow $congestion]

estimate_parasitics -global_routing
refresh_port_budgets {estimate_parasitics -global_routing}

# REPAIR AGAIN ON THE SECOND ROUTE
# The first repair's cells move wires, and the second global route can leave setup or hold
# below 0 (lane-40: -33.4 ps from tile 7's fld_data into the decimator) or a few nets over a
# slew limit (a 323 ps slew against 320). Those are repaired on these routes and routed again,
# up to route_repair_rounds times.
proc route_misses {} {
    set hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
    return [expr {[worst_slack -max -corner ss] < 0 || $hold < 0 || [limit_violations route_grt_limits.rpt]}]
}
for {set round 0} {$round < $route_repair_rounds && [route_misses]} {incr round} {
    repair_timing -setup -setup_margin $grt_setup_margin -skip_vt_swap
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    repair_design
    detailed_placement
    set overflow [route_without_overflow $congestion]
    estimate_parasitics -global_routing
    refresh_port_budgets {estimate_parasitics -global_routing}
}

set setup [worst_slack -max -corner ss]
set hold_ss [worst_slack -min -corner ss]
set hold_ff [worst_slack -min -corner ff]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [report_file route_grt_timing.rpt]
puts [format "global route: setup %.1f ps, hold %.1f ps at SS and %.1f ps at FF" $setup $hold_ss $hold_ff]

# Detailed routing is worth its time only on a layout that nearly meets timing and the limits.
if {$setup < -$route_slack_allowance || min($hold_ss, $hold_ff) < -$route_slack_allowance} {
    error "timing after global route is too far off for detailed routing"
}
set limit_misses [limit_violations route_grt_limits.rpt]
if {$limit_misses} {
    error "$limit_misses pins over the slew or capacitance limits on the global routes, see [report_file route_grt_limits.rpt]"
}

# DETAILED ROUTE
set drc_report [report_file route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all {violation type:} [read_file $drc_report]]
}

# The platform's technology LEF has no antenna rules, so this finds nothing unless that changes.
set antennas [check_antennas -report_file [report_file antenna.rpt]]

set summary [open [report_file route_summary.rpt] w]
puts $summary [format "grt_first_wns_ps %.1f" $first_setup]
puts $summary [format "grt_first_hold_ps %.1f" $first_hold]
puts $summary [format "grt_wns_ps %.1f" $setup]
puts $summary [format "grt_hold_ss_ps %.1f" $hold_ss]
puts $summary [format "grt_hold_ff_ps %.1f" $hold_ff]
puts $summary "overflow $overflow"
puts $summary "grt_limit_violations $limit_misses"
puts $summary "drc $violations"
puts $summary "antenna $antennas"
close $summary

if {$violations} {
    error "detailed route left $violations violations, see $drc_report"
}

save_stage
