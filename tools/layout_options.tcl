# Options of the layout tool that OpenROAD's commands do not have. The flow scripts call these
# procedures, so that only this file holds them.

# Clock tree builder: skew bound and slew target, in the library's time unit.
proc clock_tree_limits {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}

# Clock tree builder: the latencies set on register clock pins are built as skew and then removed.
proc clock_tree_latencies_as_skew {} {
    return [list -latency_as_skew]
}

# A copy of the design in memory to go back to, with its wiring, parasitics and constraints.
proc keep_design {name} {
    save_snapshot -replace $name
}

proc return_to_design {name} {
    restore_snapshot $name
}

# The layout tool buffers nets that switching neighbours could disturb, wires over hardened
# blocks among them. No sign-off limit asks for that, and at the lane it put 20,378 buffers on
# the global routes; it is turned off where this is called.
proc no_noise_cures {} {
    set_signoff_parts -noise_cures 0
}


# Timing repair on the detailed routes: repair on extracted parasitics, route the changes and
# extract again, with rounds that lose taken back.
proc repair_on_routes {setup_margin hold_margin extraction_rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $extraction_rules]
}

# Estimates that foretell the extraction with these rules. A later set_wire_rc or set_layer_rc
# ends them, and a new call brings them back.
proc estimates_by_rules {rules} {
    set_extraction_rules_file $rules
}

# Routing layers of single nets, a range such as M4-M7, which estimates, repairs and the routers
# keep to as far as they can, and which the nets behind new buffers take over. An empty range
# gives the nets every signal layer again.
proc net_layers {nets layers} {
    if {$layers eq ""} {
        set_net_routing -reset $nets
    } else {
        set_net_routing -layers $layers $nets
    }
}
