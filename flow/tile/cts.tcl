source flow/tile/common.tcl

# Hold is repaired at FF and setup at SS, so both are loaded.
open_corners {ss ff}
wire_models

set reports $::env(TILE_BUILD)/reports

# NEIGHBOUR FENCES
# The fences have put the xn_data registers at their pins, and they are dropped here with the
# registers left in place. Every input needs about 60 ps of hold delay at SS, and with the
# fences standing the repair found no row for the buffers next to these pins.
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

# CLOCK TREE
source tools/layout_options.tcl
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    {*}[clock_tree_limits $cts_max_skew $cts_max_slew]
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The SDC is read again now that the tree stands, so the port delays count from the mean
# arrival at the registers and not from the clock port.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt
report_worst_slack -max -digits 1 > $reports/cts_worst_slack_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/cts_worst_slack_before_repair.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap

# The platform's hold buffers (HB*xp67) are barred with the weak sizes, and are let back for
# hold alone. The next stage bars them again.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# PORT BUFFERS
# Every switching input must reach its logic through a buffer. Hold repair leaves a buffer on
# almost all of them, but not on an input that meets hold unaided (xn_valid, which goes straight
# to a clock gate's enable).
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer
    }
}

detailed_placement
check_placement -verbose
global_connect
check_supply

# TIMING
estimate_parasitics -placement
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
