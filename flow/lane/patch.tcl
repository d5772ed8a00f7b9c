source flow/lane/common.tcl

# FUNCTIONAL ECO ON THE BASE
# The patch moves pins of spare cells and of the registers whose function changed, on the
# routed base, and adds no cell. The nets whose pins moved lose their wires and are routed
# again. The cells, the fill and the power grid stay as they are. The router may still jog a
# neighbour to make way: it moved two nets beside the patch, with every other net set
# dont_touch for the route as well as without.
set ::clock_tree_built 1
open_corners {ss ff}
set_propagated_clock [all_clocks]
wire_models free
set_layer_rc -layer M8 -resistance $m8_extraction_ohms_per_um
set_layer_rc -layer M9 -resistance $m9_extraction_ohms_per_um

set patch $::env(ECO_PATCH)
set cells_before [llength [[block] getInsts]]

# NETS THAT THE PATCH TOUCHES
set touched {}
foreach line [split [read_file $patch] "\n"] {
    if {[regexp {^move_pin \{[^\}]*\} \S+ \{([^\}]*)\} \{([^\}]*)\}} $line -> from to]} {
        foreach name [list $from $to] {
            if {$name ne "" && $name ni $touched} {
                lappend touched $name
            }
        }
    }
}

global_route -start_incremental
source $patch
if {[llength [[block] getInsts]] != $cells_before} {
    error "the patch changed the number of cells"
}
set rerouted 0
foreach name $touched {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "the patch's net $name is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
puts "nets routed again: $rerouted"

set drc_report [report_file patch_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all {violation type:} [read_file $drc_report]]
}
set wiring_faults [check_wiring]

# The database is written before extraction, which drops the router's patches.
save_stage

# TIMING ON THE EXTRACTED ROUTES
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
proc read_eco_spef {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
read_eco_spef $spef
refresh_port_budgets [list read_eco_spef $spef]

set summary [open [report_file patch_summary.rpt] w]
puts $summary "nets_rerouted $rerouted"
puts $summary [format "wns_ps %.1f" [worst_slack -max -corner ss]]
puts $summary [format "hold_ss_ps %.1f" [worst_slack -min -corner ss]]
puts $summary [format "hold_ff_ps %.1f" [worst_slack -min -corner ff]]
puts $summary "limit_violations [limit_violations patch_limits.rpt]"
puts $summary "drc $violations"
puts $summary "wiring_faults $wiring_faults"
close $summary
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 10 -fields {slew cap} -digits 1 \
    > [report_file patch_timing.rpt]
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 10 -fields {slew cap} -digits 1 \
    > [report_file patch_hold.rpt]
if {$violations || $wiring_faults} {
    error "the routes after the patch have $violations router violations and $wiring_faults wiring faults"
}
