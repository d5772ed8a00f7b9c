source flow/tile/common.tcl
source flow/spares.tcl

open_stage

# SPARE CLUSTERS
set core [[ord::get_db_block] getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set width [expr {[ord::dbu_to_microns [$core xMax]] - $x0}]
set height [expr {[ord::dbu_to_microns [$core yMax]] - $y0}]
lassign $spare_grid columns rows

set scan_enable [scan_enable_net]
set count 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + $width * ($column + 0.5) / $columns}]
        set y [expr {$y0 + $height * ($row + 0.5) / $rows}]
        incr count [insert_spare_cluster [format c%d%d $row $column] $x $y $spare_cells $spare_flops $scan_enable]
    }
}
puts "spare cells: $count in [expr {$rows * $columns}] clusters"
global_connect
check_supply

save_stage
