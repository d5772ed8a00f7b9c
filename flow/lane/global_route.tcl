source flow/lane/common.tcl

open_stage
wire_models
tile_clock_arrival

# ROUTING CAPACITY
# Rails, straps and the tiles' obstructions are counted by the router, so the cuts stand only
# for what it can't see. M2 and M3 keep a fifth back for pin access and the nets inside one
# gcell, as in the tile. The pass-through bus crosses every channel on every second track of
# M4 and M6 over its 17.5 um band, about half of those tracks, and M7 is the only layer over
# the tiles, so M4 to M7 are cut by 0.15 only.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-$top_signal_layer 0.15

# The route is finished even with overflow, so that timing and the congestion report are
# written, and the stage fails at its end. The router writes the report only when overflow is
# left, one entry per gcell edge.
set congestion [report_file grt_congestion.rpt]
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
report_timing_files grt_
report_guided guided_grt.rpt

# LONG NETS BY LAYER
# Guide length on each layer of the signal nets whose guides span more than long_net_span, to
# compare with the wire model of placement.
set long_net_span 50.0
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
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "overflow $overflow"
close $summary

if {$overflow} {
    error "global route left $overflow tracks of overflow, see $congestion"
}

save_stage
