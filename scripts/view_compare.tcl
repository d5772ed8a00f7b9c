set side $::env(VIEW_COMPARE_SIDE)
set corner $::env(VIEW_COMPARE_CORNER)
set out $::env(VIEW_COMPARE_OUT)
set tile $::env(VIEW_COMPARE_TILE)
set period 941
if {$side ni {netlist view}} {
    error "VIEW_COMPARE_SIDE is $side, not netlist or view"
}

proc require {file} {
    if {![file readable $file]} {
        error "view compare: no file $file"
    }
    return $file
}

# DESIGN
# The netlist side links the routed tile with its SPEF. The view side links a wrapper that
# holds one instance of the view and wires every port straight through, so both sides are
# timed from the same ports with the same slews and loads.
set_cmd_units -time ps -capacitance fF
foreach lib $::env(VIEW_COMPARE_LIBS) {
    read_liberty [require $lib]
}
if {$side eq "netlist"} {
    read_verilog [require $::env(VIEW_COMPARE_NETLIST)]
    link_design $tile
    read_spef [require $::env(VIEW_COMPARE_SPEF)]
} else {
    read_liberty [require $::env(VIEW_COMPARE_VIEW)]
    set cell [sta::find_liberty_cell $tile]
    if {$cell eq "NULL"} {
        error "view compare: no cell $tile in $::env(VIEW_COMPARE_VIEW)"
    }
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [sta::liberty_port_direction $port]
        if {$direction in {power ground}} continue
        set name [$port name]
        set range [expr {[$port is_bus] ? [string range [$port bus_name] [string length $name] end] : ""}]
        lappend names $name
        lappend declarations "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper [file rootname $out].wrapper.v
    set stream [open $wrapper w]
    puts $stream "module view_wrapper ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  $tile u_view ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design view_wrapper
}

# CONSTRAINTS
# Functional mode as the views were written. Inputs count from the clock edge at the clk
# port, so a setup constraint is the period less the slack and a hold constraint is the
# negated slack, and an output's arrival is the clock-to-output delay.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|scan_en)$}]
set outputs [lmap port [all_outputs] { get_full_name $port }]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]
sta::set_recovery_removal_checks_enabled 1

# MEASUREMENTS
proc slack {port side} {
    set value [get_property [get_ports $port] slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc port_slew {port side} {
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    sta::time_sta_ui [tcl::mathfunc::$side [$vertex slew rise $side] [$vertex slew fall $side]]
}

set stream [open $out w]
puts $stream [join {side corner clock_slew_ps data_slew_ps load_ff derate kind port value_ps} \t]
# Each case is a clock slew and an input slew in ps and an output load in fF.
set cases $::env(VIEW_COMPARE_CASES)
if {![llength $cases] || [llength $cases] % 3} {
    error "VIEW_COMPARE_CASES holds [llength $cases] numbers, not a multiple of three"
}
foreach {clock_slew data_slew load} $cases {
    set_input_transition $clock_slew [get_ports clk]
    set_input_transition $data_slew [get_ports $inputs]
    set_load $load [get_ports $outputs]
    # The timer keeps each net's reduced parasitics from the first timing and would miss the
    # new load, so the SPEF is read again.
    if {$side eq "netlist"} {
        read_spef $::env(VIEW_COMPARE_SPEF)
    }
    # Without derates, then with the lane's
    foreach {derate early late} {off 1.0 1.0 on 0.95 1.05} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate -early $kind $early
            set_timing_derate -late $kind $late
        }
        set rows {}
        foreach port $inputs {
            set setup_slack [slack $port max]
            set hold_slack [slack $port min]
            lappend rows [list setup $port [expr {$setup_slack eq "" ? "none" : $period - $setup_slack}]]
            lappend rows [list hold $port [expr {$hold_slack eq "" ? "none" : -$hold_slack}]]
        }
        foreach port $outputs {
            set setup_slack [slack $port max]
            set hold_slack [slack $port min]
            lappend rows [list clock_to_output_max $port [expr {$setup_slack eq "" ? "none" : $period - $setup_slack}]]
            lappend rows [list clock_to_output_min $port [expr {$hold_slack eq "" ? "none" : $hold_slack}]]
            lappend rows [list slew_max $port [port_slew $port max]]
            lappend rows [list slew_min $port [port_slew $port min]]
        }
        foreach row $rows {
            lassign $row kind port value
            if {$value ne "none"} {
                set value [format %.2f $value]
            }
            puts $stream [join [list $side $corner $clock_slew $data_slew $load $derate $kind $port $value] \t]
        }
    }
}
close $stream
puts "view compare: $side $corner, [llength $inputs] inputs and [llength $outputs] outputs to $out"
