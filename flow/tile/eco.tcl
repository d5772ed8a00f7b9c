source flow/tile/common.tcl
source tools/layout_options.tcl

# TIMING ECO ON THE ROUTES
# Hold is repaired after the tree on estimated wires, and routing took 8 to 9 ps of its margin
# at the inputs: tile-18 routed with +1.1 ps of hold at FF on xn_data in sign-off, and the layout
# tool read -0.16 ps there. The inputs' hold is repaired once more at FF on extracted parasitics,
# and the changed nets are routed again. The session holds FF alone, as sign-off's does: with SS
# loaded too the port budgets count from a register nearer the mean of both corners, and the
# worst input read 2.6 ps better than with FF alone.
set ::clock_tree_built 1
open_corners {ff}
wire_models
set_propagated_clock [all_clocks]

set reports $::env(TILE_BUILD)/reports
set stem [file rootname $::env(STAGE_OUT)]

proc time_extraction {} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::stem.spef
    read_spef -corner ff $::stem.spef
}

# The port budgets count from the registers' mean clock arrival, so they are read again on the
# extracted clock wires.
time_extraction
read_constraints
time_extraction
set before_hold [worst_slack -min -corner ff]

# A margin of 4 to 6 ps on every endpoint took 376 to 402 hold cells. The margin is asked of the inputs alone, by an earlier second
# arrival at each input for the length of the repair.
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk}} {
        lappend inputs $port
    }
}
set_input_delay {*}[at_mean_arrival clk] -min -add_delay [expr {-$eco_input_hold_margin}] $inputs
repair_on_routes 0 0 $extraction_rules
read_constraints

# ROUTES AFTER THE REPAIR
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all {violation type:} [read_file $drc_report]]
}
set wiring_faults [check_wiring]

time_extraction
set summary [open $reports/eco_summary.rpt w]
puts $summary [format "before_hold_ff_ps %.1f" $before_hold]
puts $summary [format "hold_ff_ps %.1f" [worst_slack -min -corner ff]]
puts $summary "drc $violations"
puts $summary "wiring_faults $wiring_faults"
close $summary
if {$violations || $wiring_faults} {
    error "the routes after the ECO have $violations router violations and $wiring_faults wiring faults"
}

save_stage
