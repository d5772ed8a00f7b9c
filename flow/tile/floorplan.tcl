source flow/tile/common.tcl

read_cells
read_verilog $::env(TILE_NETLIST)
link_design $design
read_constraints
check_constraints

# OUTLINE
# Core at the utilization from the synthesized area, die twice as wide as tall, with the core
# inset by the same margin on every side.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $core_utilization}]

# (a h - 2 m)(h - 2 m) = core area, solved for the die height h
set a $aspect_ratio
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1)}]
set c [expr {4.0 * $m * $m - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# whole rows in the core, and a die width of whole sites
set rows [expr {round(($height - 2 * $m) / $row_height)}]
set height [expr {$rows * $row_height + 2 * $m}]
set width [expr {$aspect_ratio * $height}]
puts [format "outline: cells %.1f um2, core target %.1f um2, die %.3f x %.3f um, %d rows" \
    $cell_area $core_area $width $height $rows]

initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $tracks_script

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# LAYERS
wire_models

set report [open $::env(TILE_BUILD)/reports/floorplan.rpt w]
puts $report [format "synthesized_area_um2 %.2f" $cell_area]
puts $report [format "die_um %.3f %.3f" $width $height]
puts $report [format "rows %d" $rows]
close $report

save_stage
