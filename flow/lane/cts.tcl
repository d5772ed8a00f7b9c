source flow/lane/common.tcl

# Setup is repaired at SS and hold at SS and FF, so both are loaded.
open_corners {ss ff}
wire_models
set_wire_rc -clock -layer $clock_wire_layer

# ROWS UNDER THE TILES
# These rows carry the wires of the tiles' pin fields, and a trunk placed there was led far
# round them on the routes (lane-27). The tree's cells keep out of them.
proc strip_under_tiles {} {
    set first_tile [lindex [tile_row] 0 1]
    set last_tile [lindex [tile_row] end 1]
    set strip_top [expr {[lindex [$first_tile getOrigin] 1] - [microns $::tile_halo]}]
    return [odb::dbBlockage_create [block] [expr {[lindex [$first_tile getOrigin] 0] - [microns $::tile_halo]}] \
        [expr {$strip_top - [microns $::clock_strip_height]}] \
        [expr {[lindex [$last_tile getOrigin] 0] + [[$last_tile getMaster] getWidth] + [microns $::tile_halo]}] $strip_top]
}

# CLOCK TREE
# The tree builder takes the tiles' clock tree paths from their views as sink delays, so each
# tile's clk pin is reached earlier by the tile's insertion delay. No latency stands on the pins
# in this stage: a pin with one would be timed as ideal. Double spacing stays on the upper half
# of the tree. The tiles cover most of the core, which would put it on the leaves into their clk
# pins too, and such a leaf found no room at the pin.
proc build_tree {cluster} {
    set sizing [expr {$cluster ? [list -sink_clustering_size $cluster] : {}}]
    set strip [strip_under_tiles]
    clock_tree_synthesis -root_buf $::cts_root_buffer -buf_list $::cts_buffers \
        {*}[clock_tree_limits $::cts_max_skew $::cts_max_slew] -apply_ndr half {*}$sizing
    odb::dbBlockage_destroy $strip
    set_propagated_clock [all_clocks]

    # The SDC is read again now that the tree stands, so the port delays count from the mean
    # arrival at the registers.
    set ::clock_tree_built 1
    estimate_parasitics -placement
    refresh_port_budgets {estimate_parasitics -placement}
}

# The tiles' registers, as each view's insertion places them, against the top's mean at SS.
proc tile_register_offsets {} {
    set offsets {}
    set mean [lindex [dict get [report_clock_figures {ss} clock_cts_trial.rpt] ss] 0]
    foreach entry [tile_row] {
        set pin [get_pins [[lindex $entry 1] getName]/clk]
        set insertion [tile_view_insertion [tile_lib ss] max [clock_slew $pin ss]]
        lappend offsets [expr {[clock_arrival $pin ss] + $insertion - $mean}]
    }
    return [list $mean $offsets]
}

# TRIALS
# The builder's tree moves with the set of sinks far more than with their places: with the spare
# flops the default clustering gave 555 ps of insertion at SS, and without any subset of them
# 500 to 513 ps. Each clustering size is built, and the tree with the least mean insertion whose
# tiles' registers stay within the window is built again.
keep_design placed
set trials [open [report_file cts_trials.rpt] w]
puts $trials [format "%-8s %8s %10s %10s" cluster mean_ps tiles_min tiles_max]
set best ""
set best_mean ""
foreach cluster $cts_cluster_sizes {
    return_to_design placed
    build_tree $cluster
    lassign [tile_register_offsets] mean offsets
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts $trials [format "%-8s %8.1f %10.1f %10.1f" [expr {$cluster ? $cluster : "default"}] $mean $low $high]
    if {max(abs($low), abs($high)) <= $tile_register_window && ($best_mean eq "" || $mean < $best_mean)} {
        set best $cluster
        set best_mean $mean
    }
}
close $trials
puts [read_file [report_file cts_trials.rpt]]
if {$best eq ""} {
    error "no clock tree trial kept the tiles' registers within $tile_register_window ps"
}
return_to_design placed
build_tree $best

report_clock_figures {ss ff} clock_cts_before_repair.rpt
report_worst_slack -max -digits 1 > [report_file cts_worst_slack_before_repair.rpt]
report_worst_slack -min -digits 1 >> [report_file cts_worst_slack_before_repair.rpt]

# SCAN ENABLE TREE
[scan_enable_root] setDoNotTouch 0
build_scan_enable_tree [scan_enable_root] $scan_en_fanout $scan_en_buffer
detailed_placement
repair_scan_enable {estimate_parasitics -placement}

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap

# The platform's hold buffers are barred with the weak sizes, and are let back for hold alone.
set before [llength [[block] getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [[block] getInsts]] - $before}]
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect
check_supply

# SCAN ENABLE CHECK
# Every net of the scan_en tree, followed through buffers and inverters, stays within the
# fanout of scan_en_fanout.
proc scan_enable_widest {net depth} {
    set widest [list 0 ""]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {$depth > 0 && [is_repeater $master]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                set below [scan_enable_widest $output [expr {$depth - 1}]]
                if {[lindex $below 0] > [lindex $widest 0]} {
                    set widest $below
                }
            }
        }
    }
    if {$loads > [lindex $widest 0]} {
        set widest [list $loads [$net getName]]
    }
    return $widest
}
lassign [scan_enable_widest [[block] findNet scan_en] 20] widest widest_net
if {$widest > $scan_en_fanout} {
    error "net $widest_net of the scan_en tree drives $widest pins"
}

# TIMING
estimate_parasitics -placement
set figures [report_clock_figures {ss ff} clock_cts.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [report_file cts_timing.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > [report_file cts_hold.rpt]

set summary [open [report_file cts_summary.rpt] w]
puts $summary [format "wns_ps %.1f" [worst_slack -max -corner ss]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "hold_ss_ps %.1f" [worst_slack -min -corner ss]]
puts $summary [format "hold_ff_ps %.1f" [worst_slack -min -corner ff]]
puts $summary [format "skew_ss_ps %.1f" [lindex [dict get $figures ss] 1]]
puts $summary [format "insertion_ss_ps %.1f" [lindex [dict get $figures ss] 0]]
puts $summary [format "insertion_ff_ps %.1f" [lindex [dict get $figures ff] 0]]
puts $summary "hold_buffers $hold_buffers"
puts $summary "scan_en_widest_net $widest"
close $summary

save_stage
