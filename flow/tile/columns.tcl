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

# NEIGHBOUR REGISTER FENCES
# Every xn_data bit has one register, and the Hilbert taps read every second value only, so
# each register feeds the two filters of one parity. Left free, the placer took half of them
# to the far half of the tile, and their pin wires ran 30 to 60 um along the lowest rows, where
# they crowded M2 and M4 past the M5 strap columns (tile-06). A fence over each pin field keeps
# the registers at their pins, and the wires to the filters climb from there.
set core_bottom [ord::dbu_to_microns [$core yMin]]
set pins {}
foreach bterm [$block getBTerms] {
    if {![string match $neighbour_port_pattern [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found x_dbu
    lappend pins [list [ord::dbu_to_microns $x_dbu] $bterm]
}
set pins [lsort -real -index 0 $pins]

# fields: runs of pins without a gap
set fields {}
set field {}
foreach pin $pins {
    if {[llength $field] && [lindex $pin 0] - [lindex $field end 0] > $neighbour_field_gap} {
        lappend fields $field
        set field {}
    }
    lappend field $pin
}
lappend fields $field

set index 0
foreach field $fields {
    set members {}
    set area 0.0
    foreach pin $field {
        set bterm [lindex $pin 1]
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "[$bterm getName] reaches [llength $loads] registers, expected one"
        }
        set inst [lindex $loads 0]
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }

    set x_low [snap [expr {[lindex $field 0 0] - $neighbour_fence_margin}] $site_width]
    set x_high [snap [expr {[lindex $field end 0] + $neighbour_fence_margin}] $site_width]
    set rows [expr {int(ceil($area / $neighbour_fence_density / ($x_high - $x_low) / $row_height))}]
    set y_low $core_bottom
    set y_high [expr {$core_bottom + $rows * $row_height}]

    set name neighbour_$index
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
        [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "%s: %d registers in x %.3f-%.3f, y %.3f-%.3f um" $name [llength $members] \
        $x_low $x_high $y_low $y_high]
    incr index
}

save_stage
