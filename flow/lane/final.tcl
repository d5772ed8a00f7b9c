source flow/lane/common.tcl

set ::clock_tree_built 1
open_corners {ss tt ff}
set_propagated_clock [all_clocks]
wire_models free

# GUIDE REGIONS
# The regions only held the guided registers through placement, and OpenROAD's check_placement
# stops with a vector range error on a layout that has them (sign-off of lane-29).
foreach group [[block] getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
set stem [file rootname $::env(STAGE_OUT)]
save_stage 1
set left_out [list $tap_cell]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend left_out [$master getName]
        }
    }
}
write_verilog -remove_cells $left_out $stem.v

# PARASITICS
# The platform gives M8 and M9 no resistance; they take the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_extraction_ohms_per_um
set_layer_rc -layer M9 -resistance $m9_extraction_ohms_per_um
extract_parasitics -ext_model_file $extraction_rules
write_spef $stem.spef
proc read_final_spef {stem} {
    foreach corner {ss tt ff} {
        read_spef -corner $corner $stem.spef
    }
}
read_final_spef $stem
refresh_port_budgets [list read_final_spef $stem]

# TIMING
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [report_file final_timing.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > [report_file final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_limits.rpt]

# Counted by master: the fill makes 2.6 million instances, and asking each of them its master's
# name and size took 12 minutes.
set counts {}
foreach inst [[block] getInsts] {
    dict incr counts [$inst getMaster]
}
set cells 0
set area 0.0
dict for {master count} $counts {
    if {[$master isBlock] || [$master getName] in $left_out} continue
    incr cells $count
    set area [expr {$area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [open [report_file final_summary.rpt] w]
puts $summary [format "wns_ps %.1f" [worst_slack -max -corner ss]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "hold_ss_ps %.1f" [worst_slack -min -corner ss]]
puts $summary [format "hold_ff_ps %.1f" [worst_slack -min -corner ff]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary
