# READING
# The project's SDC is evaluated in a child interpreter whose SDC commands only record their
# words. Object queries return their own text, so every command can be written out again as it
# was given. The sign-off helper that the SDC sources is left out, and its at_mean_arrival
# returns a marker in place of a register pin.
set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_input_transition
    set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}
set sdc_mean_marker @mean_arrival

proc sdc_records {path} {
    set child [interp create]
    foreach command $::sdc_commands {
        $child alias $command sdc_record $command
    }
    foreach query $::sdc_queries {
        $child alias $query sdc_query $query
    }
    $child alias source sdc_source $child
    $child alias at_mean_arrival sdc_at_mean_arrival
    $child alias mean_clock_arrival sdc_refuse mean_clock_arrival
    set ::sdc_found {}
    set failed [catch {sdc_read_file $child $path} message]
    interp delete $child
    if {$failed} {
        error "reading $path: $message"
    }
    return $::sdc_found
}

proc sdc_read_file {child path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set chunk ""
    foreach line [split $text "\n"] {
        append chunk $line "\n"
        if {![info complete $chunk]} continue
        set trimmed [string trim $chunk]
        if {[regexp {^# ([A-Z][A-Z0-9 ,-]*)$} $trimmed -> title]} {
            lappend ::sdc_found [list section $title]
        } elseif {$trimmed ne "" && ![string match #* $trimmed]} {
            $child eval $chunk
        }
        set chunk ""
    }
    if {[string trim $chunk] ne ""} {
        error "$path ends inside a command"
    }
}

proc sdc_source {child path} {
    if {[file pathtype $path] eq "absolute"} {
        return
    }
    sdc_read_file $child $path
}

proc sdc_record {command args} {
    lappend ::sdc_found [list command $command {*}$args]
    return
}

proc sdc_query {query args} {
    return "\[[list $query {*}$args]\]"
}

proc sdc_at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin $::sdc_mean_marker]
}

proc sdc_refuse {command args} {
    error "$command has no stand-alone form"
}

# PORT DELAYS
# {direction value clock reference sides flags object} of a set_input_delay or set_output_delay.
proc sdc_port_delay {command words} {
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set value ""
    set clock ""
    set reference ""
    set sides {}
    set flags {}
    set object [lindex $words end]
    for {set index 0} {$index < [llength $words] - 1} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock { set clock [lindex $words [incr index]] }
            -reference_pin { set reference [lindex $words [incr index]] }
            -max - -min { lappend sides [string range $word 1 end] }
            default {
                if {$value eq "" && [string is double -strict $word]} {
                    set value $word
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    error "$command: cannot read '$word' in $words"
                }
            }
        }
    }
    if {$value eq "" || $clock eq ""} {
        error "$command without a value or a clock: $words"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    return [list $direction $value $clock $reference $sides $flags $object]
}

# The budget counts from the clock's arrival at the reference register, late for a max delay and
# early for a min delay, as the timer takes it. An output delay is counted back from there.
proc sdc_resolve {direction side value reference} {
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    return [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
}

# WRITING
# standalone: budgets resolved with the references ({clock {mean early late pin}}) of one corner.
# measure: every port delay 0 and no drive, uncertainty or port exception, for the port figures
# that the Liberty model is compared on.
proc sdc_word {word} {
    if {[string match {\[*\]} $word]} {
        return $word
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [regsub {\.?0+$} [format %.4f $word] ""]
    }
    return [list $word]
}

proc sdc_line {words} {
    return [join [lmap word $words {sdc_word $word}] " "]
}

proc sdc_names_ports {words} {
    foreach word $words {
        if {[string match {\[get_ports *} $word] || [string match {\[all_inputs*} $word] \
                || [string match {\[all_outputs*} $word]} {
            return 1
        }
    }
    return 0
}

proc sdc_write {records path variant header {references {}}} {
    set lines [lmap line $header {expr {$line eq "" ? "#" : "# $line"}}]
    set sections {}
    foreach record $records {
        if {[lindex $record 0] eq "section"} {
            lappend sections [lindex $record 1]
            continue
        }
        set command [lindex $record 1]
        set words [lrange $record 2 end]
        set written {}
        if {$command in {set_input_delay set_output_delay}} {
            lassign [sdc_port_delay $command $words] direction value clock reference sides flags object
            if {$variant eq "measure"} {
                lappend written [sdc_line [list $command 0 -clock $clock {*}$flags $object]]
            } elseif {$reference eq ""} {
                lappend written [sdc_line [list $command {*}$words]]
            } else {
                if {$reference ne $::sdc_mean_marker || ![dict exists $references $clock]} {
                    error "no reference for $clock in: $command $words"
                }
                foreach side $sides {
                    set delay [format %.2f [sdc_resolve $direction $side $value [dict get $references $clock]]]
                    lappend written [sdc_line [list $command -clock $clock -$side {*}$flags $delay $object]]
                }
            }
        } elseif {$variant eq "measure" && ($command in {set_driving_cell set_clock_uncertainty set_input_transition}
                || ($command in {set_max_delay set_min_delay set_false_path set_multicycle_path} && [sdc_names_ports $words]))} {
            continue
        } else {
            lappend written [sdc_line [list $command {*}$words]]
        }
        if {[llength $sections]} {
            lappend lines "" "# [lindex $sections end]"
            set sections {}
        }
        foreach line $written {
            if {$line ne [lindex $lines end]} {
                lappend lines $line
            }
        }
    }
    lappend lines "" "# CLOCK TREE" "set_propagated_clock \[all_clocks\]"
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

proc sdc_read_references {path} {
    set channel [open $path]
    set references [read $channel]
    close $channel
    return $references
}
