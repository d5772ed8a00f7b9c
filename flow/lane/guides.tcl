# PLACEMENT GUIDES
# The decimator's history registers hold tiles 5 to 7's previous samples for outputs 0 to 4,
# which sit above tiles 0 and 1. The bias loop adds tiles 0 to 3 and 4 to 7 in its quarter sums
# before the centre adds the halves. The exchange's relays feed tiles up to four apart, and
# across the row for the next and previous vectors. The NCO's relays each feed the four tile
# registers of one half, and each tile register drives one tile. Timing-driven placement
# left many of these registers near one end of their paths, where one hop spanned most of the
# distance, and global routing made such hops 150 to 300 ps slower than placement had estimated. Each group gets an exclusive region at its
# point of the row, so that the hops on either side of it share the distance.
set row [tile_row]
set row_height [ord::dbu_to_microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set first_tile [lindex $row 0 1]
set tile_bottom [ord::dbu_to_microns [lindex [$first_tile getOrigin] 1]]
set tile_top [expr {$tile_bottom + [ord::dbu_to_microns [[$first_tile getMaster] getHeight]]}]

# The strip along the tile row holds the logic at the tiles' pins, which must not be walled off.
set bands [list \
    south [list [expr {$core_margin + $guide_band_margin}] [expr {$tile_bottom - $tile_halo - $guide_pin_clearance}]] \
    north [list [expr {$tile_top + $tile_halo + $guide_pin_clearance}] [expr {$die_height - $core_margin - $guide_band_margin}]]]

proc snap {value step {origin 0.0}} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# Groups of one band whose points lie closer than guide_min_width share one region, at the
# mean of their points weighted by their counts, so that no two regions overlap.
set points {}
foreach {group pattern fraction band} [guide_entries] {
    lappend points [list $band [row_x $fraction] [guide_members $pattern]]
}
set regions {}
foreach point [lsort -index 0 [lsort -real -index 1 $points]] {
    lassign $point band x members
    lassign [lindex $regions end] last_band last_x last_members
    if {[llength $regions] && $band eq $last_band && $x - $last_x < $guide_min_width} {
        set count [expr {[llength $last_members] + [llength $members]}]
        set x [expr {($last_x * [llength $last_members] + $x * [llength $members]) / $count}]
        lset regions end [list $band $x [concat $last_members $members]]
    } else {
        lappend regions $point
    }
}

set placed {}
foreach region_entry $regions {
    lassign $region_entry band centre members
    lassign [dict get $bands $band] y_low y_high
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set height [expr {$y_high - $y_low}]
    set width [expr {max($guide_min_width, $area / $guide_density / $height)}]
    set x_low [snap [expr {$centre - $width / 2}] $tile_grid_x]
    set x_high [snap [expr {$centre + $width / 2}] $tile_grid_x]
    set y_low [snap $y_low $row_height $core_margin]
    set y_high [snap $y_high $row_height $core_margin]

    foreach {other_band other_low other_high} $placed {
        if {$band eq $other_band && $x_low < $other_high && $x_high > $other_low} {
            error [format "guide region at x %.3f-%.3f overlaps another at x %.3f-%.3f" $x_low $x_high $other_low $other_high]
        }
    }
    lappend placed $band $x_low $x_high

    set name "guide_${band}_[format %04d [expr {round($centre)}]]"
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "%s: %d registers, %.1f um2, x %.3f-%.3f, y %.3f-%.3f um" $name [llength $members] $area \
        $x_low $x_high $y_low $y_high]
}
