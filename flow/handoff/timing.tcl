source flow/handoff/sdc_writer.tcl

source flow/handoff/session.tcl

set records [sdc_records $::env(HANDOFF_SDC)]

# PORTS
# Each port with a delay in the SDC, with its clock, and the worst setup and hold slack of the
# paths that start or end there. A port held by case analysis starts no path.
set constant {}
foreach record $records {
    if {[lrange $record 0 1] eq {command set_case_analysis}} {
        foreach port [subst [lindex $record end]] {
            lappend constant [get_full_name $port]
        }
    }
}
set port_clock {}
set port_direction {}
set reference_records {}
foreach record $records {
    lassign $record kind command
    if {$kind ne "command" || $command ni {set_input_delay set_output_delay}} continue
    lassign [sdc_port_delay $command [lrange $record 2 end]] direction value clock reference sides flags object
    if {$reference ne ""} {
        lappend reference_records [list $direction $value $clock $sides $object]
    }
    foreach port [subst $object] {
        set name [get_full_name $port]
        if {$name ni $constant && ![dict exists $port_clock $name]} {
            dict set port_clock $name $clock
            dict set port_direction $name $direction
        }
    }
}
if {![dict size $port_clock]} {
    error "$::env(HANDOFF_SDC) gives no port a delay"
}

proc slack_text {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} {
        return [format %.2f $value]
    }
    return INF
}

# A port that reaches no register reads a slack of 0 on both checks, not an infinite one.
proc has_paths {port direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    return [llength [find_timing_paths $side $port -path_delay min_max]]
}

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "# $::env(HANDOFF_TOP) with $::env(HANDOFF_SDC)"
puts $figures [format "worst setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "worst hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach name [lsort [dict keys $port_clock]] {
    set port [get_ports $name]
    set clock [dict get $port_clock $name]
    set period [get_property [get_clocks $clock] period]
    set direction [dict get $port_direction $name]
    set setup [slack_text [get_property $port slack_max]]
    set hold [slack_text [get_property $port slack_min]]
    if {$setup == 0 && $hold == 0 && ![has_paths $port $direction]} {
        set setup INF
        set hold INF
    }
    puts $figures [format "port %s %s %s %.2f %s %s" $name $direction $clock $period $setup $hold]
}
close $figures

# REFERENCES
# The budgets count from the register pin that at_mean_arrival picks. The arrivals that the timer
# takes there are read back at an input port: its arrival less its budget.
proc arrival_at {port clock} {
    with_output_to_variable text [list report_arrival -digits 4 $port]
    if {![regexp [format {\(%s \^\) r (-?[\d.]+):(-?[\d.]+)} $clock] $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $port]: $text"
    }
    return [list $early $late]
}

if {[info exists ::env(HANDOFF_REFERENCES)]} {
    set references {}
    foreach record $reference_records {
        lassign $record direction value clock sides object
        if {$direction ne "input" || [dict exists $references $clock]} continue
        set port [lindex [subst $object] 0]
        lassign [arrival_at $port $clock] early late
        set budget_max [expr {"max" in $sides ? $value : 0}]
        set budget_min [expr {"min" in $sides ? $value : 0}]
        # The other side of the same ports may stand in another record.
        foreach other $reference_records {
            lassign $other other_direction other_value other_clock other_sides other_object
            if {$other_object ne $object || $other_clock ne $clock} continue
            if {"max" in $other_sides} { set budget_max $other_value }
            if {"min" in $other_sides} { set budget_min $other_value }
        }
        set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
        dict set references $clock [dict create \
            mean [format %.2f [mean_clock_arrival $clock]] \
            early [format %.2f [expr {$early - $budget_min}]] \
            late [format %.2f [expr {$late - $budget_max}]] \
            pin $pin port [get_full_name $port]]
    }
    foreach record $reference_records {
        set clock [lindex $record 2]
        if {![dict exists $references $clock]} {
            error "$clock has budgets from the mean arrival but no input port to read them at"
        }
    }
    set channel [open $::env(HANDOFF_REFERENCES) w]
    dict for {clock values} $references {
        puts $channel [list $clock $values]
    }
    close $channel
}
