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

# Several corners in one session, for repair after the tree and for the final reports.
proc open_corners {corners} {
    define_corners {*}$corners
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(STAGE_IN)
    read_constraints
}

# The platform prices clock wires at 51 ohm/um, which no layer has. The trunks run on M5.
proc wire_models {} {
    source $::rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    set_dont_use $::env(TILE_DONT_USE)
}

# ROUTING CAPACITY
# Rails and straps are obstructions that the router counts by itself, so the cuts stand only
# for what it can't see. On M2 and M3 that is pin access and the nets inside one gcell: the
# core holds 13.8 signal pins per um2 against 22 um of free M2 track, and an access takes about
# 0.15 um, so a tenth of M2 goes to the accesses and about as much again to the short nets. The
# pass-through bus takes every second track of M4 and M6 across its band, which on M6 is 60% of
# the tracks left between the straps, so M4 to M6 are cut by 0.15 only.
proc routing_capacity {} {
    set_global_routing_layer_adjustment M2-M3 0.20
    set_global_routing_layer_adjustment M4-$::top_signal_layer 0.15
}

# Overflow in tracks from the router's congestion report, which it writes only when some is left.
proc route_globally {congestion} {
    file delete $congestion
    global_route -allow_congestion -congestion_report_file $congestion
    set overflow 0
    if {[file exists $congestion]} {
        foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read_file $congestion]] {
            incr overflow $tracks
        }
    }
    return $overflow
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
