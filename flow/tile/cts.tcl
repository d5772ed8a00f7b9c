source flow/tile/common.tcl

# Hold is repaired at FF and setup at SS, so both are loaded.
open_corners {ss ff}
wire_models

set reports $::env(TILE_BUILD)/reports

# NEIGHBOUR FENCES
# The fences have put the xn_data registers at their pins, and they are dropped here with the
# registers left in place. With the fences standing the repair found no row for the buffers
# next to these pins.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {![string match neighbour_* [$group getName]]} continue
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# INPUT REGISTERS
# A register that captures a tile input through buffers alone is clocked ahead of the others.
# The input's hold budget of 0 counts from the mean arrival, so an input register at the mean
# missed hold at FF by the derates, the uncertainty and the margin, and took a hold buffer on
# every input. The tree builds the latency asked for here as skew and then removes it.
proc input_register_clock_pins {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in {clk scan_en}} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    lappend names [$inst getName]
                } elseif {[regexp $::port_buffer_pattern [$master getName]]} {
                    lappend nets [[$inst getFirstOutput] getNet]
                }
            }
        }
    }
    return [lmap name [lsort -unique $names] {get_pins $name/CLK}]
}

set input_clock_pins [input_register_clock_pins]
puts "input registers: [llength $input_clock_pins]"

# TREE AND REPAIR
proc build_tree {cluster buffers} {
    set_clock_latency -$::input_register_lead $::input_clock_pins
    clock_tree_synthesis -root_buf $::cts_root_buffer -buf_list $buffers -sink_clustering_size $cluster \
        {*}[clock_tree_limits $::cts_max_skew $::cts_max_slew] {*}[clock_tree_latencies_as_skew]
    set_propagated_clock [all_clocks]

    # The SDC is read again now that the tree stands, so the port delays count from the mean
    # arrival at the registers and not from the clock port.
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
}

proc repair_after_tree {} {
    # Setup is met when the tree stands, and a repair of the whole tile then resized some 2,700
    # cells and put in 440 buffers for slack that nothing needs. Only the paths under the margin
    # are mended.
    repair_design
    repair_timing -setup -setup_margin $::setup_margin -skip_vt_swap -few_cells

    # Every switching input must reach its logic through a buffer. They are put in ahead of
    # hold repair, which then pads only the inputs that the early clock does not cover.
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] eq "clk"} continue
        set net [$bterm getNet]
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp $::port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -net [$net getName] -buffer_cell $::port_buffer
        }
    }

    # The platform's hold buffers are barred with the weak sizes. The largest is let back for
    # hold alone, so that an endpoint gets one cell and not a chain of small ones, and the next
    # stage bars it again.
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
    merge_input_pairs

    detailed_placement
    estimate_parasitics -placement
}

# An input that hold repair padded beside its port buffer has two cells in a row. The pair is
# replaced by one hold cell, whose delay is larger than that of both together.
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1} {
        return [lindex $loads 0]
    }
    return ""
}

proc merge_input_pairs {} {
    set hold_master [[ord::get_db] findMaster [lindex $::hold_cells end]]
    set merged 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set first [single_load [$bterm getNet]]
        if {$first eq ""} continue
        set second [single_load [[$first getFirstOutput] getNet]]
        if {$second eq ""} continue
        if {[string match buf* [$first getName]] && [string match hold* [$second getName]]} {
            lassign [list $first $second] buffer hold
        } elseif {[string match hold* [$first getName]] && [string match buf* [$second getName]]} {
            lassign [list $second $first] buffer hold
        } else {
            continue
        }
        remove_buffers [$buffer getName]
        $hold swapMaster $hold_master
        incr merged
    }
    puts "input pairs merged: $merged"
}

# Mean and earliest register arrival at SS, hold cells, setup slack and global-route overflow.
proc tree_figures {} {
    set arrivals [dict get [::clock_arrival::sinks clk] ss]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set earliest 0.0
    foreach pin $::input_clock_pins {
        if {[dict exists $arrivals $pin]} {
            set earliest [expr {min($earliest, [dict get $arrivals $pin] - $mean)}]
        }
    }
    set hold 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr hold
        }
    }
    routing_capacity
    set overflow [route_globally $::reports/cts_trial_congestion.rpt]
    return [dict create mean $mean earliest $earliest hold $hold \
        setup [worst_slack -max -corner ss] overflow $overflow]
}

# CLOCK TREE TRIALS
# The tree builder answers small changes of its settings with trees that differ by 20 ps of
# insertion and by hundreds of hold cells, and some of them overflow the global route near the
# south pins. Each setting is built and repaired, and the tree with the lowest mean insertion at
# SS is built again. Trees that overflow, miss setup, hold more than the limit of hold cells or
# put an input register past the port limit are refused.
source tools/layout_options.tcl
keep_design placed

set trials [open $reports/cts_trials.rpt w]
puts $trials [format "%-8s %-40s %8s %9s %5s %8s %8s" cluster buffers mean_ps earliest hold setup overflow]
set best {}
set best_score {}
foreach cluster $cts_cluster_sizes {
    foreach buffers $cts_buffer_lists {
        return_to_design placed
        build_tree $cluster $buffers
        repair_after_tree
        set figures [tree_figures]
        dict with figures {
            puts $trials [format "%-8d %-40s %8.1f %9.1f %5d %8.1f %8d" $cluster $buffers $mean $earliest \
                $hold $setup $overflow]
            set refused [expr {$overflow || $setup < 0 || $earliest < -$port_register_limit \
                || $hold > $hold_cell_limit}]
        }
        if {!$refused && ($best_score eq "" || $mean < $best_score)} {
            set best [list $cluster $buffers]
            set best_score $mean
        }
    }
}
close $trials
puts [read_file $reports/cts_trials.rpt]
if {![llength $best]} {
    error "no clock tree trial met the limits, see $reports/cts_trials.rpt"
}
puts "clock tree: cluster [lindex $best 0], buffers [lindex $best 1]"

return_to_design placed
build_tree {*}$best

report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt
report_worst_slack -max -digits 1 > $reports/cts_worst_slack_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/cts_worst_slack_before_repair.rpt

repair_after_tree
check_placement -verbose
global_connect
check_supply

# TIMING
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt

set summary [open $reports/cts_summary.rpt w]
puts $summary [format "wns_ps %.1f" [worst_slack -max -corner ss]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "hold_ss_ps %.1f" [worst_slack -min -corner ss]]
puts $summary [format "hold_ff_ps %.1f" [worst_slack -min -corner ff]]
close $summary

save_stage
