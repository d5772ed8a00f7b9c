# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)

# PARASITICS
# A block's own SPEF is read under each of its instances.
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
}
if {[info exists ::env(HANDOFF_BLOCK_SPEF)] && $::env(HANDOFF_BLOCK_SPEF) ne ""} {
    lassign $::env(HANDOFF_BLOCK_SPEF) block block_spef
    set instances [get_cells -hierarchical -filter "ref_name == $block"]
    if {![llength $instances]} {
        error "no instance of $block"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $block_spef
    }
    puts "[llength $instances] instances of $block read with $block_spef"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
