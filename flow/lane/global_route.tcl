source flow/lane/common.tcl

open_stage
wire_models free
tile_clock_arrival

routing_capacity

set congestion [report_file grt_congestion.rpt]
route_globally $congestion
estimate_parasitics -global_routing
set first_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

# REPAIR ON THE ROUTES
# Placement prices the long hops of the bands with the average wire, and their buffering is
# judged only here. Setup is repaired on the routes' parasitics, and the route is made again.
repair_timing -setup -setup_margin $grt_setup_margin
detailed_placement
check_placement -verbose
set overflow [route_globally $congestion]
estimate_parasitics -global_routing

# TIMING AT SS
report_timing_files grt_
report_guided guided_grt.rpt

# LONG NETS BY LAYER
# Guide length on each layer of the signal nets whose guides span more than long_net_span, to
# compare with the wire model of placement.
set guides [report_file grt.guide]
write_guides $guides
set lengths {}
set net_name ""
set boxes {}
foreach line [split [read_file $guides] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 1 && $words ni {( )}} {
        set net_name [lindex $words 0]
        set boxes {}
    } elseif {[llength $words] == 5} {
        lappend boxes $words
    } elseif {$words eq ")" && [llength $boxes]} {
        set xs [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]
        set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
        if {$span <= $long_net_span} continue
        foreach box $boxes {
            lassign $box x1 y1 x2 y2 layer_name
            set direction [[[[block] getTech] findLayer $layer_name] getDirection]
            set length [expr {$direction eq "HORIZONTAL" ? $x2 - $x1 : $y2 - $y1}]
            dict incr lengths $layer_name [expr {round([ord::dbu_to_microns $length])}]
        }
    }
}
set total [tcl::mathop::+ {*}[dict values $lengths]]
set layer_report [open [report_file grt_long_nets.rpt] w]
puts $layer_report [format "%-6s %10s %6s" layer length_um share]
foreach layer_name [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer_name]
    puts $layer_report [format "%-6s %10d %5.1f%%" $layer_name $length [expr {100.0 * $length / $total}]]
}
close $layer_report

set summary [open [report_file grt_summary.rpt] w]
puts $summary [format "wns_before_repair_ps %.1f" $first_wns]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "overflow $overflow"
close $summary

# The database is saved even with overflow, for the tree, and grt-lane fails on it. The route
# stage routes again after the tree and judges the overflow there.
save_stage 1
