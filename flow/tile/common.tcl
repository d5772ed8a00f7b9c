source flow/tile/settings.tcl
set_thread_count $threads

# SESSION
proc read_cells {{corner ss}} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    set libs [expr {$corner eq "ff" ? $::ff_libs : $::ss_libs}]
    foreach lib $libs {
        read_liberty $lib
    }
}

proc open_stage {{corner ss}} {
    read_cells $corner
    read_db $::env(STAGE_IN)
    read_constraints
}

proc wire_models {} {
    source $::rc_script
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    set_dont_use $::env(TILE_DONT_USE)
}

# CONSTRAINTS
# Every pattern of a query in the SDC has to find something. A pattern that finds nothing is an
# error here, and not the warning that the timer would give.
proc strict_query {query args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" in $options || "-of_objects" in $options} {
        return [original_$query {*}$args]
    }
    set found {}
    foreach pattern $patterns {
        set matched [original_$query {*}$options $pattern]
        if {![llength $matched]} {
            error "constraint matches nothing: $query $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query original_$query
        proc $query {args} "strict_query $query {*}\$args"
    }
    set failed [catch {read_sdc $::env(TILE_SDC)} message]
    foreach query $queries {
        rename $query {}
        rename original_$query $query
    }
    if {$failed} {
        error "reading $::env(TILE_SDC): $message"
    }
}

proc check_constraints {} {
    set report [file join $::env(TILE_BUILD) reports check_setup.rpt]
    check_setup -verbose > $report
    set lines [lsearch -all -inline -not -regexp [split [read_file $report] "\n"] {^\s*$|^generated-by:}]
    if {[llength $lines]} {
        puts [join [lrange $lines 0 20] "\n"]
        error "check_setup: [llength $lines] lines of findings, see $report"
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# SUPPLY
proc check_supply {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

# RESULTS
proc save_stage {{def 0}} {
    write_db $::env(STAGE_OUT)
    if {$def} {
        write_def [file rootname $::env(STAGE_OUT)].def
    }
}
