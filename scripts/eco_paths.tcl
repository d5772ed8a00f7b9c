# The patched lane's paths through the functional ECO, in one corner and one mode: the worst setup
# and hold slack of the paths through each patch net, and into each register that the patch
# feeds. Run in OpenSTA on sign-off's netlist and its extraction of that corner.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set report_path $::env(ECO_REPORT)

proc require {file} {
    if {![file readable $file]} {
        error "eco paths: no file $file"
    }
    return $file
}

# DESIGN
foreach lib $::env(ECO_LIBS) {
    read_liberty [require $lib]
}
read_verilog [require $::env(ECO_NETLIST)]
link_design $::env(ECO_TOP)
read_spef [require $::env(ECO_SPEF)]
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc [require $sdc]
}
set_propagated_clock [all_clocks]

# PATCH
# The patch's own nets, and the data pins that it drives.
set patch_nets [get_nets -quiet eco_n*]
if {![llength $patch_nets]} {
    error "eco paths: the netlist has no patch net"
}
set endpoints {}
foreach line [split [read [open [require $::env(ECO_CONNECTIONS)]]] "\n"] {
    if {[regexp {^move_pin \{([^\}]*)\} (\S+) \{[^\}]*\} \{(eco_\w+)\}} $line -> instance pin net]} {
        set object [get_pins -quiet "[string map {\\ {}} $instance]/$pin"]
        if {[llength $object] && [get_property $object direction] eq "input" && $pin eq "D"} {
            lappend endpoints $object
        }
    }
}
if {![llength $endpoints]} {
    error "eco paths: no register input among the patch's pin moves"
}

# The least slack over every path group: a path group of its own (the crossings' max delay)
# comes back ahead of the clock's paths otherwise.
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set channel [open $report_path w]
puts $channel "corner $corner mode $mode"
set count 0
foreach endpoint $endpoints {
    set setup [worst max -to $endpoint]
    set hold [worst min -to $endpoint]
    if {$setup eq "" || $hold eq ""} {
        error "eco paths: no timed path into [get_full_name $endpoint]"
    }
    puts $channel [format "endpoint %s setup_ps %.1f hold_ps %.1f" [get_full_name $endpoint] $setup $hold]
    incr count
}
set setup [worst max -through $patch_nets]
set hold [worst min -through $patch_nets]
if {$setup eq "" || $hold eq ""} {
    error "eco paths: no timed path through the patch"
}
puts $channel [format "through_patch setup_ps %.1f hold_ps %.1f" $setup $hold]
puts $channel "endpoints $count"
close $channel
