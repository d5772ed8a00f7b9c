# Earliest data arrival at every tile input, and latest at every tile output, against the mean
# clock arrival at that tile's own registers, with both levels linked flat.
set out $::env(FLAT_OUT)
file mkdir $out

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

read_spef $::env(FLAT_LANE_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ARRIVALS
# Midway between early and late for clock pins; early (min) or late (max) of rise and fall for data.
proc arrival_window {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set windows {}
    foreach {match clock edge early late} [regexp -all -inline {\((\w+) (\^|v)\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
        lappend windows [list $clock $edge $early $late]
    }
    return $windows
}

set report [open $out/tile_ports.tsv w]
puts $report "tile\tport\tdirection\tclock\tmean_clock_ps\tearly_ps\tlate_ps"
foreach tile $tiles {
    set arrivals {}
    foreach pin [get_pins $tile/*/CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        foreach window [arrival_window $pin] {
            lassign $window clock edge early late
            if {$clock eq "clk" && $edge eq "^"} {
                lappend arrivals [expr {($early + $late) / 2}]
            }
        }
    }
    if {![llength $arrivals]} {
        error "$tile: no register clock arrivals"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach pin [get_pins $tile/*] {
        set direction [get_property $pin direction]
        set port [string range [get_full_name $pin] [string length $tile/] end]
        if {$port eq "clk"} continue
        # Hierarchical pins carry no arrival: the tile's side of the net is read instead, its
        # loads for an input and its driver for an output.
        set leaves {}
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $tile/$port]] {
            if {![string match $tile/* [get_full_name $leaf]] || [get_property $leaf is_hierarchical]} continue
            set leaf_direction [get_property $leaf direction]
            if {($direction eq "input") == ($leaf_direction eq "input")} {
                lappend leaves $leaf
            }
        }
        set early 1e9
        set late -1e9
        set clocks {}
        foreach leaf $leaves {
            foreach window [arrival_window $leaf] {
                lassign $window clock edge e l
                set early [expr {min($early, $e)}]
                set late [expr {max($late, $l)}]
                lappend clocks $clock
            }
        }
        if {![llength $clocks]} {
            puts $report "$tile\t$port\t$direction\tnone\t[format %.1f $mean]\t-\t-"
            continue
        }
        puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $tile $port $direction \
            [join [lsort -unique $clocks] ,] $mean [expr {$early - $mean}] [expr {$late - $mean}]]
    }
}
close $report
puts "tile port arrivals written"
