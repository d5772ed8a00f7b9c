# The loads and input slews that a block's ports see in the level above, over every instance of
# the block, written as two SDC fragments for the block's own sessions: the largest of each and
# the smallest. An output's load is its net's capacitance less the block's own pin, which the
# block's model holds as the pin's capacitance.
source flow/handoff/session.tcl

set block $::env(HANDOFF_BLOCK)
set instances [get_cells -hierarchical -filter "ref_name == $block"]
if {![llength $instances]} {
    error "no instance of $block"
}
set scene [sta::cmd_scene]

# PORTS
# Each port's direction, and its values over the instances, loads in fF and slews in ps.
set directions {}
set values {}
foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {$direction eq "output"} {
            set total [sta::capacitance_sta_ui [$net capacitance $scene max]]
            set own [get_property [get_lib_pins "$block/$port"] capacitance]
            set value [expr {$total - $own}]
        } elseif {$direction eq "input"} {
            set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        } else {
            error "[get_full_name $pin] is $direction"
        }
        dict set directions $port $direction
        dict lappend values $port $value
    }
}

# FRAGMENTS
proc write_fragment {path directions values pick title} {
    set channel [open $path w]
    puts $channel "# $title"
    puts $channel "# Written by flow/handoff/block_loads.tcl from $::env(HANDOFF_TOP) with $::env(HANDOFF_SPEF)."
    dict for {port direction} $directions {
        set value [format %.3f [tcl::mathfunc::$pick {*}[dict get $values $port]]]
        if {$direction eq "output"} {
            puts $channel "set_load $value \[get_ports {$port}\]"
        } else {
            puts $channel "set_input_transition $value \[get_ports {$port}\]"
        }
    }
    close $channel
}

write_fragment $::env(HANDOFF_LOADS_MAX) $directions $values max "LARGEST LOADS AND SLEWS IN THE LEVEL ABOVE"
write_fragment $::env(HANDOFF_LOADS_MIN) $directions $values min "SMALLEST LOADS AND SLEWS IN THE LEVEL ABOVE"
puts "[dict size $directions] ports of $block over [llength $instances] instances"
