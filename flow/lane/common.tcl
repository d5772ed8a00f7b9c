source flow/lane/settings.tcl
source flow/lane/m7_landings.tcl
source tools/layout_options.tcl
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

# Setup at SS and hold at SS and FF, each corner with its own cells and tile view.
proc open_corners {corners} {
    set ::timing_corners $corners
    define_corners {*}$corners
    read_lef $::tech_lef
    foreach lef $::env(LANE_LEFS) {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib $::env(LANE_[string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(STAGE_IN)
    read_constraints
}

proc wire_models {{long_nets up}} {
    set_dont_use $::env(LANE_DONT_USE)
    # Estimates follow the extraction rules, on the layers that each net is given.
    # On the platform's average wire alone, placement read wire capacitance 15% under the final
    # extraction and global routes 15% over it, so repair buffered on placement for a wire that
    # was too fast and again on the routes for one that was too slow. With the rules both come
    # within 5% of it (lane-46 nets over 50 um).
    source $::rc_script
    estimates_by_rules $::extraction_rules
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    no_noise_cures
    # A free site on each side of every cell, which each session must set again: without it the
    # tree's and repair's legalization packed 3,000 hold buffers, and global routing overflowed on
    # a gcell edge whose capacity their pins had cut to a third (lane-33).
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
    if {$long_nets eq "up"} {
        long_nets_up
    } else {
        long_nets_free
    }
}

# LONG NETS
# Through placement and the tree, a net whose pins span more than long_net_span is given M4 and
# above, where the wire has a third to a half of the resistance of M2 and M3, so that the
# estimates price it there and repair buffers it for that wire. The router, which chooses
# layers by their resistance, puts most such wire there by itself. Held to these layers on the
# routes too, the long nets crowded M4 and M6 over the band's top rows, at the tiles' pin
# fields, and detailed routing ended with 102,033 violations, so every stage from the global
# route on frees them (wire_models free). A net that has become short again goes back to every
# signal layer. Nets of the clock trees keep their own layers. Nothing is changed while most
# cells are still unplaced.
proc clock_nets {} {
    set found {}
    set queue {}
    foreach port {clk pclk} {
        set bterm [[block] findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc long_nets_free {} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
        }
    }
    net_layers [get_nets $nets] {}
}

proc long_nets_up {} {
    set cells 0
    set placed 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        incr cells
        if {[$inst isPlaced]} {
            incr placed
        }
    }
    if {2 * $placed < $cells} {
        return 0
    }
    set clocks [clock_nets]
    set reach [microns $::long_net_span]
    set long {}
    set short {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $clocks $net]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] > $reach} {
            lappend long [$net getName]
        } else {
            lappend short [$net getName]
        }
    }
    if {[llength $short]} {
        net_layers [get_nets $short] {}
    }
    if {[llength $long]} {
        net_layers [get_nets $long] $::long_net_layers
    }
    puts "nets over $::long_net_span um on $::long_net_layers: [llength $long]"
    return [llength $long]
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
    set ::sign_off_edges {}
    rename set_output_delay sdc_set_output_delay
    proc set_output_delay {args} {
        output_delay_at_sign_off_edge {*}$args
    }
    set failed [catch {read_sdc $::env(LANE_SDC)} message]
    rename set_output_delay {}
    rename sdc_set_output_delay set_output_delay
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        rename $query {}
        rename strict_$query $query
    }
    if {$failed} {
        error "reading $::env(LANE_SDC): $message"
    }
}

# OUTPUT BUDGETS AT SIGN-OFF'S EDGE
# Behind the tree an output's budget counts from the reference pin that the SDC picks near the
# mean arrival. Sign-off takes that pin's late arrival for setup and its early arrival for hold,
# in one session for each corner. The layout tool takes the early arrival for setup and the late
# one for hold, and adds reconvergence credit, which read the lane's outputs 36 to 71 ps tighter
# than sign-off on the released layout (lane-46), so the repairs padded and buffered outputs
# that sign-off passes. Here such a delay is set against the clock's own edge instead, moved by
# sign-off's edge at the corner where the check binds: the late arrival at the slow corner for
# setup and the early arrival at the fast corner for hold, each at the register nearest that
# corner's mean. The corners are given slow first. The other corners then read setup up to the
# difference of the corners' edges looser, and hold likewise; on the lane their output checks
# hold 100 ps and more beyond the binding ones. Inputs count from the same edges in both tools
# and are left as the SDC sets them.
proc clock_edges {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    return [list $early $late]
}

proc sign_off_edge {clock side} {
    if {![dict exists $::sign_off_edges $clock]} {
        set corners [expr {[info exists ::timing_corners] ? $::timing_corners : [list [[lindex [sta::scenes] 0] name]]}]
        set pins [register_clock_pins $clock]
        if {![llength $pins]} {
            error "no register on $clock to take the output budgets from"
        }
        set edges {}
        foreach corner [list [lindex $corners 0] [lindex $corners end]] role {max min} {
            set arrivals {}
            foreach pin $pins {
                lassign [clock_edges $pin $clock $corner] early late
                lappend arrivals [list $pin $early $late [expr {($early + $late) / 2}]]
            }
            set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 3}]] / [llength $arrivals]}]
            set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 3] - $mean)}] {*}$entry}]] 0]
            lassign $nearest offset pin early late
            dict set edges $role [expr {$role eq "max" ? $late : $early}]
            puts [format "%s output budgets, %s: %s at %s, early %.1f late %.1f ps" $clock $role \
                [get_full_name $pin] $corner $early $late]
        }
        dict set ::sign_off_edges $clock $edges
    }
    return [dict get $::sign_off_edges $clock $side]
}

proc output_delay_at_sign_off_edge {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [sdc_set_output_delay {*}$args]
    }
    set clock [get_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
    set rest [lreplace $args $at [expr {$at + 1}]]
    set delay [lindex $rest end-1]
    set sides [lsearch -all -inline -regexp $rest {^-(max|min)$}]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set rest [lsearch -all -inline -not -regexp [lrange $rest 0 end-2] {^-(max|min)$}]
    foreach side $sides {
        set edge [sign_off_edge $clock [string range $side 1 end]]
        sdc_set_output_delay {*}$rest $side [expr {$delay - $edge}] [lindex $args end]
    }
}

# REPEATERS
# Buffers and inverters of every family, the clock inverters and hold buffers that repair uses
# on data nets among them (a CKINVDCx16 on a relay's net hid it from the stitch, lane-31).
proc is_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# REPEATERS AT THE SOUTH PINS
# The exchange's buses end in repeater chains whose last cell stood in the band's top row up to
# 150 um to the side of its tile pin, so that the last hop ran along the rows just under the
# tiles, where global routing overflowed under the pin fields (lane-32). A buffer or inverter
# that drives one south tile pin alone moves under that pin, at the top of the band below the
# keep-out, so that its last hop climbs straight to the pin. Neighbouring pins' repeaters take
# turns over pin_repeater_rows rows, so that they don't pile into the row under the pin fields.
# Cells already within pin_repeater_reach of their pin stay: the NCO's inverters, moved too,
# filled the rows under the central pin cluster (lane-33).
proc align_pin_repeaters {} {
    set first_tile [lindex [tile_row] 0 1]
    set tile_bottom [lindex [$first_tile getOrigin] 1]
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set top [expr {$tile_bottom - [microns [expr {$::tile_halo + $::pin_keepout}]] - $row_height}]
    set moved 0
    foreach entry [tile_row] {
        set tile [lindex $entry 1]
        lassign [$tile getOrigin] tile_x
        foreach iterm [$tile getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![is_repeater [$driver getMaster]] || [$driver isFixed]} continue
            set pin_box [lindex [[$iterm getMTerm] getMPins] 0]
            set box [lindex [$pin_box getGeometry] 0]
            if {[$box yMin] > [microns 1.0]} continue
            set x [expr {$tile_x + ([$box xMin] + [$box xMax]) / 2 - [[$driver getMaster] getWidth] / 2}]
            if {abs([lindex [$driver getLocation] 0] - $x) <= [microns $::pin_repeater_reach]} continue
            set y [expr {$top - ($moved % $::pin_repeater_rows) * 2 * $row_height}]
            $driver setLocation $x $y
            incr moved
        }
    }
    puts "moved $moved repeaters under their south tile pins"
    return $moved
}

# SCAN ENABLE TREE
# The case analysis of both modes holds scan_en constant, and repair leaves a constant net as it
# is, with all its loads. The tree is built here by location: the loads are split in halves
# along their wider spread until each group has at most scan_en_fanout pins, a buffer stands at
# each group's centre, and the buffers are grouped the same way up to the port's net. Repair
# with the case analysis lifted, or held (-case_ports), left nets of 66 to 69 pins (lane-31).
# The tree's buffers are kept from the repairs, which may still buffer its nets: setup repair
# after the tree takes a buffer on a constant net for one that does nothing, and removing one
# left a group of 53 pins.
proc scan_enable_sinks {net depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && $depth > 0} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![llength [$output getBTerms]]} {
                lappend sinks {*}[scan_enable_sinks $output [expr {$depth - 1}]]
                lappend ::scan_enable_old_buffers $inst
                continue
            }
        } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
            error "scan_en reaches inverter [$inst getName]"
        }
        lappend sinks $iterm
    }
    return $sinks
}

# {x y handle} entries, split until no group has more than fanout.
proc scan_enable_groups {entries fanout} {
    if {[llength $entries] <= $fanout} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [scan_enable_groups [lrange $sorted $half end] $fanout]]
}

proc iterm_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

proc build_scan_enable_tree {root fanout master} {
    set ::scan_enable_old_buffers {}
    set sinks [scan_enable_sinks $root 30]
    foreach inst $::scan_enable_old_buffers {
        odb::dbInst_destroy $inst
    }
    set entries [lmap iterm $sinks {concat [iterm_location $iterm] [list $iterm]}]
    set level 0
    set count 0
    set buffers {}
    while {[llength $entries] > $fanout} {
        set next {}
        set index 0
        foreach group [scan_enable_groups $entries $fanout] {
            set name "scan_en_tree_${level}_$index"
            set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create [block] ${name}_net]
            [$buffer findITerm Y] connect $net
            set sx 0
            set sy 0
            foreach entry $group {
                lassign $entry x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sx $x
                incr sy $y
            }
            set x [expr {$sx / [llength $group]}]
            set y [expr {$sy / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr count
        }
        set entries $next
        incr level
    }
    foreach entry $entries {
        set iterm [lindex $entry 2]
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
    }
    puts "scan_en tree: [llength $sinks] pins, $count buffers in $level levels, [llength $::scan_enable_old_buffers] earlier buffers removed"
    return $count
}

# The tree hangs from the port's input buffer, or from the port. Stages that move or add cells
# after it repair its nets for slew and load on their parasitics, with the case analysis lifted
# for that repair, since their repairs and legalization leave its buffers where its loads were
# before (lane-29: 60 clock-gate SE pins over the slew limit on the routes).
proc scan_enable_root {} {
    set net [[[block] findBTerm scan_en] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc repair_scan_enable {parasitics} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    refresh_port_budgets $parasitics
}

# Pins over Liberty's or the SDC's slew and capacitance limits, at every corner loaded.
proc limit_violations {name} {
    set report [report_file $name]
    report_check_types -max_slew -max_capacitance -violators > $report
    return [regexp -all {\(VIOLATED\)} [read_file $report]]
}

# PORT BUDGETS ON THE TREE
# Once the tree stands, the SDC's port delays count from a register pin near the mean arrival,
# which the SDC picks from the arrivals as they are when it is read. Read right after the
# database, it picks on wires not yet estimated. Each stage reads it again on its present
# parasitics, so that repair judges the port paths from the pin that sign-off would take; the
# parasitics are then estimated or read again, since a load that the SDC sets after them is
# timed wrongly until then. lane-29, without this, ended with six hold buffers (340 ps at SS)
# on each ADC input, 81 ps more than hold at FF needed, and missed setup there at SS.
#
# A set_wire_rc after wire_models turns the estimates from the extraction rules back to the
# layer values, which read placement's wire 15% light. The rules are brought back here, before
# the estimate that the stage's repairs judge.
proc refresh_port_budgets {parasitics} {
    read_constraints
    estimates_by_rules $::extraction_rules
    {*}$parasitics
}

# Pins over Liberty's or the SDC's slew and capacitance limits, at every corner loaded.
proc limit_violations {name} {
    set report [report_file $name]
    report_check_types -max_slew -max_capacitance -violators > $report
    return [regexp -all {\(VIOLATED\)} [read_file $report]]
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
# The tile's views give its clk pin a clock tree path, the delay from the pin to its registers,
# as a table over the slew at the pin. This reads the earliest (min) or latest (max) path at a
# slew in ps.
proc tile_view_insertion {lib bound slew} {
    set text [read_file $lib]
    set path [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $bound]
    if {![regexp $path $text -> template values]} {
        error "$lib has no clock tree path"
    }
    if {$template eq "scalar"} {
        return $values
    }
    set index [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $index $text -> slews]} {
        error "$lib: no index for the template $template of the clock tree path"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set v0 [lindex $values [expr {$i - 1}]]
    set v1 [lindex $values $i]
    return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# The top's tree reaches each tile's clk pin earlier by the tile's insertion delay, the latest
# path at tile_clock_slew, so that the tile's registers and the top's see the same clock. With
# ideal clocks the timer moves the pin early by the earliest path at no slew only, and a latency
# on the pins makes up the rest.
proc tile_clock_arrival {} {
    set lib [tile_lib]
    set rest [expr {[tile_view_insertion $lib max $::tile_clock_slew] - [tile_view_insertion $lib min 0.0]}]
    set pins {}
    foreach inst [tiles] {
        lappend pins [get_pins [$inst getName]/clk]
    }
    set_clock_latency [expr {-$rest}] $pins
    return $rest
}

proc tile_lib {{corner ss}} {
    set lib [lindex [expr {[info exists ::env(LANE_[string toupper $corner]_LIBS)] ? $::env(LANE_[string toupper $corner]_LIBS) : $::env(LANE_LIBS)}] end]
    if {![string match *$::tile_master* [file tail $lib]]} {
        error "the last library $lib is not the tile's view"
    }
    return $lib
}

# ROUTING CAPACITY
# Rails, straps and the tiles' obstructions are counted by the router, so the cuts stand only
# for what it can't see. M2 and M3 keep a fifth back for pin access and the nets inside one
# gcell, as in the tile. The pass-through bus crosses every channel on every second track of
# M4 and M6 over its 17.5 um band, about half of those tracks, and M7 is the only layer over
# the tiles, so M4 to M7 are cut by 0.15 only.
proc routing_capacity {} {
    set_global_routing_layer_adjustment M2 $::m2_adjustment
    set_global_routing_layer_adjustment M3 0.20
    set_global_routing_layer_adjustment M4-$::top_signal_layer $::upper_adjustment
    # The rows of the keep-out above and below the tile row hold no cells, so M2 there needs
    # no share kept back for pin access.
    set first_tile [lindex [tile_row] 0 1]
    set last_tile [lindex [tile_row] end 1]
    lassign [$first_tile getOrigin] west bottom
    set east [expr {[lindex [$last_tile getOrigin] 0] + [[$last_tile getMaster] getWidth]}]
    set top [expr {$bottom + [[$first_tile getMaster] getHeight]}]
    set west [expr {[ord::dbu_to_microns $west] - $::tile_halo}]
    set east [expr {[ord::dbu_to_microns $east] + $::tile_halo}]
    set bottom [ord::dbu_to_microns $bottom]
    set top [ord::dbu_to_microns $top]
    set reach [expr {$::tile_halo + $::pin_keepout}]
    foreach {low high} [list [expr {$bottom - $reach}] [expr {$bottom - $::tile_halo}] \
                           [expr {$top + $::tile_halo}] [expr {$top + $reach}]] {
        set_global_routing_region_adjustment [list $west $low $east $high] -layer M2 -adjustment 0.0
    }
}

# The route is finished even with overflow, so that timing and the congestion report are
# written. The router writes the report only when overflow is left, one entry per gcell edge.
proc route_globally {congestion} {
    file delete $congestion
    # The router keeps its congestion markers in the database and writes an earlier route's into
    # the report when this one stores none (GRT-1279), which failed a clean route of lane-39 on
    # one old track. They are dropped first.
    set markers [[block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    # With a number of rounds given, the router does not end early once two rounds gain next
    # to nothing; 0 keeps its default.
    set rounds [expr {$::route_congestion_rounds > 0 ? [list -congestion_iterations $::route_congestion_rounds] : {}}]
    global_route -allow_congestion {*}$rounds -congestion_report_file $congestion
    set overflow 0
    if {[file exists $congestion]} {
        foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read_file $congestion]] {
            incr overflow $tracks
        }
    }
    return $overflow
}

# CLOCK FIGURES
# Arrival of the rising edge at a pin in a corner, midway between early and late, and the late
# slew, worse of rise and fall.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2}]
}

proc clock_slew {pin corner} {
    with_output_to_variable text [list report_slews -scene $corner $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "no slew at [get_full_name $pin] in $corner"
    }
    return [expr {max($rise, $fall)}]
}

# Register clock pins of clk (the scan flops), then pclk's. Clock gates sit higher in the tree.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        if {[get_full_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        lappend pins $pin
    }
    return $pins
}

# One line for each corner: the top's registers on clk (min, mean, max arrival, skew, worst
# slew), and each tile's registers as its clk pin plus the view's latest clock tree path at
# that pin's slew, against the top's mean.
proc report_clock_figures {corners name} {
    set report [open [report_file $name] w]
    set sinks [register_clock_pins clk]
    puts $report [format "%-6s %6s %8s %8s %8s %8s %8s" corner sinks min_ps mean_ps max_ps skew_ps slew_ps]
    set figures {}
    foreach corner $corners {
        set arrivals {}
        set worst 0.0
        foreach pin $sinks {
            lappend arrivals [clock_arrival $pin $corner]
            set worst [expr {max($worst, [clock_slew $pin $corner])}]
        }
        set sorted [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
        puts $report [format "%-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner [llength $sinks] \
            [lindex $sorted 0] $mean [lindex $sorted end] $skew $worst]
        dict set figures $corner [list $mean $skew $worst]
    }
    puts $report ""
    puts $report [format "%-6s %-8s %8s %8s %10s %12s" corner tile pin_ps slew_ps insertion registers_off]
    foreach corner $corners {
        lassign [dict get $figures $corner] mean
        foreach entry [tile_row] {
            lassign $entry index inst
            set pin [get_pins [$inst getName]/clk]
            set arrival [clock_arrival $pin $corner]
            set slew [clock_slew $pin $corner]
            set insertion [tile_view_insertion [tile_lib $corner] max $slew]
            puts $report [format "%-6s %-8s %8.1f %8.1f %10.1f %12.1f" $corner [$inst getName] $arrival $slew \
                $insertion [expr {$arrival + $insertion - $mean}]]
        }
    }
    close $report
    return $figures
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

# TIMING REPORTS
# The first part of a cell's name is the RTL unit it came from; a tile pin names its tile.
proc unit_of {pin_name} {
    if {[[block] findBTerm $pin_name] ne "NULL"} {
        return "port"
    }
    regexp {^[A-Za-z0-9_]+} $pin_name unit
    return $unit
}

proc report_timing_files {prefix} {
    report_worst_slack -max -digits 1 > [report_file ${prefix}worst_slack.rpt]
    report_tns -digits 1 > [report_file ${prefix}tns.rpt]
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 1 > [report_file ${prefix}timing.rpt]
    report_worst_slack -min -digits 1 > [report_file ${prefix}worst_hold.rpt]

    set units [open [report_file ${prefix}worst_paths.rpt] w]
    puts $units [format "%-8s %-22s %-22s %s" slack_ps start_unit end_unit endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $units [format "%-8.1f %-22s %-22s %s" [get_property $path slack] [unit_of $start] [unit_of $end] $end]
    }
    close $units
}

# GUIDED REGISTERS
# Instances whose names match a pattern of guide_groups, as a list of dbInst. The database
# escapes the brackets of the RTL names, so the patterns see the names without backslashes.
proc guide_members {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance matches $pattern"
    }
    return $found
}

# EXCHANGE RELAYS
# A relay group of the exchange (one copy of one source tile's samples, sent one way) feeds
# tiles up to four apart, or across the row for the next and the previous vector. Each group
# stands on the line from the centre of its source tile to that of the farthest tile that it
# feeds, at guide_relay_split of the way. The tiles fed are found through buffers and
# inverters, so this holds at every stage. Entries are in the form of guide_groups.
proc tiles_fed {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found [$inst getName]
        } elseif {$depth > 0 && [is_repeater [$inst getMaster]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[tiles_fed $output [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

proc exchange_relay_groups {} {
    set centres {}
    foreach entry [tile_row] {
        lassign $entry index inst
        lassign [$inst getOrigin] x y
        dict set centres $index [ord::dbu_to_microns [expr {$x + [[$inst getMaster] getWidth] / 2}]]
        dict set indices [$inst getName] $index
    }
    set copies {0 next 1 same 2 previous}
    set directions {0 east 1 west}
    set fed {}
    foreach inst [[block] getInsts] {
        if {![regexp $::exchange_relay_pattern [string map {\\ {}} [$inst getName]] -> copy source direction]} continue
        set group "exchange_[dict get $copies $copy]_${source}_[dict get $directions $direction]"
        dict set sources $group [list $copy $source $direction]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} continue
        foreach tile [tiles_fed $output 30] {
            dict lappend fed $group [dict get $indices $tile]
        }
    }
    set west [row_x 0.0]
    set east [row_x 1.0]
    set entries {}
    foreach group [lsort [dict keys $sources]] {
        lassign [dict get $sources $group] copy source direction
        if {![dict exists $fed $group]} {
            error "relay group $group feeds no tile"
        }
        set far [expr {$direction == 0 ? [tcl::mathfunc::max {*}[dict get $fed $group]] : [tcl::mathfunc::min {*}[dict get $fed $group]]}]
        set from [dict get $centres $source]
        set middle [expr {$from + $::guide_relay_split * ([dict get $centres $far] - $from)}]
        set pattern [format {^u_exchange\.g_copy\[%d\]\.g_source_tile\[%d\]\.g_direction\[%d\]\.g_group\.g_lane\[\d\]\.g_relay\.} \
            $copy $source $direction]
        lappend entries $group $pattern [format %.3f [expr {($middle - $west) / ($east - $west)}]] south
    }
    return $entries
}

# NCO TILE REGISTERS
# Each tile's phase and frequency registers in the NCO drive only that tile's nco pins, near the
# middle of its south edge, so each tile's group stands under its centre.
proc nco_tile_groups {} {
    set row [tile_row]
    set master [[lindex $row 0 1] getMaster]
    set width [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getName}] {nco_phase*}]]
    set west [row_x 0.0]
    set east [row_x 1.0]
    set entries {}
    foreach entry $row {
        lassign $entry index inst
        set bits {}
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits [expr {$index * $width + $bit}]
        }
        set centre [ord::dbu_to_microns [expr {[lindex [$inst getOrigin] 0] + [$master getWidth] / 2}]]
        lappend entries nco_tile_$index "^u_nco\\.tile_(phase|freq)\\\[([join $bits |])\\\]" \
            [format %.3f [expr {($centre - $west) / ($east - $west)}]] south
    }
    return $entries
}

proc guide_entries {} {
    return [concat $::guide_groups [exchange_relay_groups] [nco_tile_groups]]
}

# Where each guide group stands, in um of x: the spread and the median.
proc report_guided {name} {
    set report [open [report_file $name] w]
    puts $report [format "%-24s %6s %9s %9s %9s %9s" group cells x_min x_median x_max target_x]
    foreach {group pattern fraction band} [guide_entries] {
        set xs {}
        foreach inst [guide_members $pattern] {
            lassign [$inst getLocation] x y
            lappend xs [ord::dbu_to_microns $x]
        }
        set xs [lsort -real $xs]
        puts $report [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $xs] [lindex $xs 0] \
            [lindex $xs [expr {[llength $xs] / 2}]] [lindex $xs end] [row_x $fraction]]
    }
    close $report
}

# x in um at a fraction of the tile row, from the west edge of tile 0 to the east edge of tile 7
proc row_x {fraction} {
    set row [tile_row]
    set west [lindex [[lindex $row 0 1] getOrigin] 0]
    set last [lindex $row end 1]
    set east [expr {[lindex [$last getOrigin] 0] + [[$last getMaster] getWidth]}]
    return [ord::dbu_to_microns [expr {round($west + $fraction * ($east - $west))}]]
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
