source flow/lane/common.tcl

# TIMING ECO ON THE ROUTES
# The repairs before detailed routing judge estimated or globally routed wires, and hold repair
# there sized port buffers into hold cells that hold did not need: lane-33 routed with -5.6 ps
# of setup at SS on frm_out[188], behind an HB1xp67 port buffer whose path held hold by 96 ps at
# FF. Setup and hold are repaired once more on extracted parasitics, and the changed nets are
# routed again.
set ::clock_tree_built 1
open_corners {ss ff}
set_propagated_clock [all_clocks]
wire_models free
set_layer_rc -layer M8 -resistance $m8_extraction_ohms_per_um
set_layer_rc -layer M9 -resistance $m9_extraction_ohms_per_um

# The timer reads the extraction from a SPEF file, as in the final stage. Extraction alone leaves
# it on wires without parasitics, on which the figures before the repair and the port budgets
# had been read.
proc time_extraction {} {
    extract_parasitics -ext_model_file $::extraction_rules
    set spef [file rootname $::env(STAGE_OUT)].spef
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
time_extraction
refresh_port_budgets time_extraction
set before_setup [worst_slack -max -corner ss]
set before_hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]

repair_on_routes $eco_setup_margin $eco_hold_margin $extraction_rules

# The routes after the repair: the router's own check, and the wiring.
set drc_report [report_file eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all {violation type:} [read_file $drc_report]]
}
set wiring_faults [check_wiring]

time_extraction
set setup [worst_slack -max -corner ss]
set hold_ss [worst_slack -min -corner ss]
set hold_ff [worst_slack -min -corner ff]
set summary [open [report_file eco_summary.rpt] w]
puts $summary [format "before_wns_ps %.1f" $before_setup]
puts $summary [format "before_hold_ps %.1f" $before_hold]
puts $summary [format "wns_ps %.1f" $setup]
puts $summary [format "hold_ss_ps %.1f" $hold_ss]
puts $summary [format "hold_ff_ps %.1f" $hold_ff]
puts $summary "drc $violations"
puts $summary "wiring_faults $wiring_faults"
close $summary
if {$violations || $wiring_faults} {
    error "the routes after the ECO have $violations router violations and $wiring_faults wiring faults"
}

save_stage
