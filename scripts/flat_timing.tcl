set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# Setup is judged at the slow corner and hold at the fast one.
set check [dict get {ss max ff min} $corner]
set check_name [dict get {max setup min hold} $check]

# DESIGN
# Cells from Liberty alone, and the tile as a module under each of its instances.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design $::env(FLAT_LANE)

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(FLAT_TILE)} {
        lappend tiles [get_full_name $cell]
    }
}
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
    error "[llength $tiles] instances of $::env(FLAT_TILE), not $::env(FLAT_TILE_COUNT)"
}

# PARASITICS
read_spef $::env(FLAT_LANE_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# Before the lane's clock tree its clocks stay ideal at both levels, which stands for the
# balanced tree that the plan asks for. After it, every clock is propagated and the port
# budgets count from the mean arrival, as in sign-off.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}

# Sign-off reads each tile by its Liberty view, so the mean arrival behind the lane's port
# budgets is taken over the lane's own registers. Here the tiles' registers are linked too, and
# they are kept out of the register queries while the SDC picks its reference (checks-06: with
# them, frm_out[34] counted from a register of tile 1, 16.8 ps earlier at SS).
set tile_pattern "^([join $tiles |])/"
set register_queries [lmap query {all_registers sta::all_registers} {
    expr {[llength [info commands ::$query]] ? $query : [continue]}
}]
foreach query $register_queries {
    rename ::$query ::${query}_flat
    proc ::$query {args} [string map [list QUERY $query] {
        lmap object [::QUERY_flat {*}$args] {
            expr {[regexp $::tile_pattern [get_full_name $object]] ? [continue] : $object}
        }
    }]
}
read_sdc $::env(FLAT_SDC)
foreach query $register_queries {
    rename ::$query {}
    rename ::${query}_flat ::$query
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# REPORTS
set summary [open $out/summary.rpt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "check $check_name"
foreach key {LANE_NETLIST LANE_SPEF LANE_SOURCE TILE_NETLIST TILE_SPEF TILE_SOURCE CLOCKS} {
    puts $summary "[string tolower $key] $::env(FLAT_$key)"
}
with_output_to_variable annotation {report_parasitic_annotation}
puts $summary "annotation [string map {"\n" " | "} [string trim $annotation]]"
puts $summary [format "worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]

report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/worst_path.rpt

# TILE BOUNDARY
# Every path that passes a tile's data pin crosses a boundary, the pass-through twice.
set boundary {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        if {[get_property $pin direction] in {input output} && [get_property $pin name] ne "clk"} {
            lappend boundary $pin
        }
    }
}
set paths [find_timing_paths -through $boundary -path_delay $check -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
if {![llength $paths]} {
    error "no timed path crosses a tile boundary"
}
set crossing [open $out/crossing.rpt w]
puts $crossing [format "%9s  %-60s  %s" slack_ps startpoint endpoint]
foreach path $paths {
    puts $crossing [format "%9.1f  %-60s  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $crossing
puts $summary [format "crossing_worst_slack_ps %.1f" [get_property [lindex $paths 0] slack]]
puts $summary "crossing_paths [llength $paths]"
report_checks -through $boundary -path_delay $check -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/crossing_path.rpt
close $summary
puts [read [open $out/summary.rpt]]
