# Per tap group and tile at SS, on the parasitics of the session.
set report [open [report_file clock_taps.rpt] w]
set groups {}
foreach pin [register_clock_pins clk] {
    set net [get_nets -of_objects $pin]
    set tap ""
    for {set hop 0} {$hop < 16 && $tap eq ""} {incr hop} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[regexp {^clock_(south|north)_tap_\d+$} $cell]} {
            set tap $cell
        }
        set net [get_nets -of_objects [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == input"] 0]]
    }
    dict lappend groups $tap [list [clock_arrival $pin ss] [get_full_name $pin]]
}
dict for {tap entries} $groups {
    set values [lmap entry $entries {lindex $entry 0}]
    set sorted [lsort -real -index 0 $entries]
    puts $report [format "%-22s %5d %7.1f %7.1f %7.1f  %s  %s" $tap [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0 0] [lindex $sorted end 0] \
        [lindex $sorted 0 1] [lindex $sorted end 1]]
}
foreach entry [tile_row] {
    lassign $entry index inst
    set pin [get_pins [$inst getName]/clk]
    puts $report [format "tile_%d pin %.1f regs %.1f" $index [clock_arrival $pin ss] \
        [expr {[clock_arrival $pin ss] + [tile_view_insertion [tile_lib ss] max [clock_slew $pin ss]]}]]
}
close $report
