source flow/tile/common.tcl

open_stage

# PASS-THROUGH COLUMNS
# The two register stages of the framer bus stand in fences at a quarter and three quarters of
# the width, across the pass-through band. Other cells stay out, so the 288 wires of each stage
# reach a compact column.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bits [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {frm_in*}]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

foreach {name pattern centre} [list west $column_west_pattern $column_west_centre \
                                    east $column_east_pattern $column_east_centre] {
    set members [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {[llength $members] != $bits} {
        error "column $name: [llength $members] registers match $pattern, expected $bits"
    }

    set x_low [snap [expr {$centre * $width - $column_width / 2}] $site_width]
    set x_high [snap [expr {$centre * $width + $column_width / 2}] $site_width]
    set y_low [expr {$core_margin + [snap [expr {$core_top - $pass_band_height - $core_margin}] $row_height]}]
    set y_high $core_top

    set region [odb::dbRegion_create $block column_$name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
        [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
    set group [odb::dbGroup_create $region column_$name]
    foreach member $members {
        $group addInst [$block findInst $member]
    }
    puts [format "column %s: %d registers in x %.3f-%.3f, y %.3f-%.3f um" $name [llength $members] \
        $x_low $x_high $y_low $y_high]
}

save_stage
