# CLOCK TRUNK CELLS
if {![info exists ::clock_trunk_cells]} {
    set ::clock_trunk_cells {}
}

proc trunk_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name for the clock trunk"
    }
    return $master
}

# A buffer at x y (um) driving a new net; returns the buffer.
proc trunk_buffer {name master x y} {
    set buffer [odb::dbInst_create [block] [trunk_master $master] $name]
    $buffer setLocation [microns $x] [microns $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend ::clock_trunk_cells $buffer
    return $buffer
}

proc trunk_output {buffer} {
    return [[$buffer findITerm Y] getNet]
}

# BALANCE
# Each tap's tree is balanced within itself, but the taps' trees differ in depth with the clock
# gates behind them. The registers under each tap, and each tile's registers (its clk pin plus
# the view's clock tree path at the pin's slew), are brought to the latest of them at SS by delay
# cells ahead of the early taps and the early tiles' pins.
proc clock_tap_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set hop 0} {$hop < 16} {incr hop} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return ""
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[regexp {^clock_(south|north)_tap_\d+$} $cell]} {
            return $cell
        }
        set net [get_nets -of_objects [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == input"] 0]]
    }
    return ""
}

# A delay cell in front of an input pin (an odb iterm).
proc delay_ahead {iterm master name} {
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    set buffer [trunk_buffer $name $master [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - $::clock_delay_step}]]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect [trunk_output $buffer]
    set_dont_touch [list [$buffer getName] [[trunk_output $buffer] getName]]
}

# Mean arrival at SS of the registers under each tap, or of one tile's registers.
proc clock_group_arrival {group} {
    if {[regexp {^tile_(\d+)$} $group -> index]} {
        set pin [get_pins u_tile$index/clk]
        return [expr {[clock_arrival $pin ss] + [tile_view_insertion [tile_lib ss] max [clock_slew $pin ss]]}]
    }
    set values [lmap pin [dict get $::clock_tap_pins $group] {clock_arrival $pin ss}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc balance_clock_taps {parasitics} {
    {*}$parasitics
    set ::clock_tap_pins {}
    foreach pin [register_clock_pins clk] {
        set tap [clock_tap_of $pin]
        if {$tap eq ""} {
            error "no clock tap above [get_full_name $pin]"
        }
        dict lappend ::clock_tap_pins $tap $pin
    }
    set groups [dict keys $::clock_tap_pins]
    foreach entry [tile_row] {
        lappend groups tile_[lindex $entry 0]
    }
    set means {}
    foreach group $groups {
        dict set means $group [clock_group_arrival $group]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set prefix clock_balance_[file rootname [file tail $::env(STAGE_OUT)]]_
    set added 0
    foreach group $groups {
        set before [dict get $means $group]
        set mean $before
        set count 0
        while {$target - $mean > $::clock_balance_tolerance && $count < $::clock_balance_cells} {
            incr count
            if {[regexp {^tile_(\d+)$} $group -> index]} {
                delay_ahead [[[block] findInst u_tile$index] findITerm clk] $::clock_tile_tap $prefix${group}_$count
            } else {
                delay_ahead [[[block] findInst $group] findITerm A] $::clock_delay_cell $prefix${group}_$count
            }
            {*}$parasitics
            set mean [clock_group_arrival $group]
        }
        puts [format "clock balance: %s from %.1f to %.1f ps against %.1f, %d delay cells" $group $before $mean $target $count]
        incr added $count
    }
    detailed_placement
    return $added
}
