source flow/lane/settings.tcl
source flow/lane/m7_landings.tcl
set_thread_count $threads

# SESSION
proc read_cells {} {
    read_lef $::tech_lef
    foreach lef $::env(LANE_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LANE_LIBS) {
        read_liberty $lib
    }
}

proc open_stage {} {
    read_cells
    read_db $::env(STAGE_IN)
    read_constraints
}

proc wire_models {} {
    set_dont_use $::env(LANE_DONT_USE)
    source $::rc_script
    # Most of the top's nets are buses that cross the bands over hundreds of um, which the router
    # puts on the upper layers. The platform's average comes from blocks of short nets.
    set_wire_rc -signal -layers $::long_wire_layers
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc tiles {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $::tile_master} {
            lappend found $inst
        }
    }
    return $found
}

# Tiles as {index instance}, west to east. Tile t is the instance whose name ends in t.
proc tile_row {} {
    set row {}
    foreach inst [tiles] {
        if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
            error "tile [$inst getName] has no index in its name"
        }
        lappend row [list [scan $index %d] $inst]
    }
    set row [lsort -integer -index 0 $row]
    set expected {}
    for {set t 0} {$t < $::tile_count} {incr t} {
        lappend expected $t
    }
    if {[lmap entry $row {lindex $entry 0}] ne $expected} {
        error "expected tiles $expected, found [lmap entry $row {lindex $entry 0}]"
    }
    return $row
}

# CONSTRAINTS
# A query in the SDC that finds nothing stops the stage, in place of the timer's warning.
proc read_constraints {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::env(LANE_SDC)} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query {}
        rename strict_$query $query
    }
    if {$failed} {
        error "reading $::env(LANE_SDC): $message"
    }
}

proc check_constraints {} {
    set report [report_file check_setup.rpt]
    check_setup -verbose > $report
    set lines [lsearch -all -inline -not -regexp [split [read_file $report] "\n"] {^\s*$}]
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

proc report_file {name} {
    file mkdir [file join $::env(LANE_BUILD) reports]
    return [file join $::env(LANE_BUILD) reports $name]
}

# TILE CLOCK
# The top's tree will reach each tile's clk pin earlier by the tile's own insertion delay, so
# that the tile's registers and the top's see the same clock. With ideal clocks that is a
# negative latency at the pin. A tile view from a layout without a tree has no insertion delay.
proc tile_clock_arrival {} {
    if {$::tile_clock_insertion == 0.0} return
    set pins {}
    foreach inst [tiles] {
        lappend pins [get_pins [$inst getName]/clk]
    }
    set_clock_latency [expr {-$::tile_clock_insertion}] $pins
}

# SUPPLY
proc check_supply {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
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
proc save_stage {{def 0} {netlist 0}} {
    write_db $::env(STAGE_OUT)
    set root [file rootname $::env(STAGE_OUT)]
    if {$def} {
        write_def $root.def
    }
    if {$netlist} {
        write_verilog $root.v
    }
}
