source flow/tile/common.tcl

set corners {ss tt ff}
set ::clock_tree_built 1
open_corners $corners
wire_models
if {[info exists ::env(CLOCK_SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# SINKS
# Clock pins of the registers only. Clock gates sit higher in the tree and would count as skew.
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    lappend sinks $pin
}
if {![llength $sinks]} {
    error "no register clock pins found"
}

# Latency is taken midway between the early and late arrival of the rising edge, as the port
# budgets take it. Slew is the worse of rise and fall, late.
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-6s %6s %9s %9s %9s %8s %10s  %s" corner sinks min_ps mean_ps max_ps skew_ps slew_ps "worst slew at"]
foreach corner $corners {
    set latencies {}
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $sinks {
        set name [get_full_name $pin]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            error "no rising arrival at $name in $corner: $text"
        }
        lappend latencies [expr {($early + $late) / 2}]
        with_output_to_variable text [list report_slews -scene $corner $pin]
        if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
            error "no slew at $name in $corner: $text"
        }
        set slew [expr {max($rise_late, $fall_late)}]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
    }
    set sorted [lsort -real $latencies]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $report [format "%-6s %6d %9.1f %9.1f %9.1f %8.1f %10.1f  %s" $corner [llength $latencies] \
        $low $mean $high [expr {$high - $low}] $worst_slew $worst_pin]
}
close $report
puts [read_file $::env(CLOCK_REPORT)]
