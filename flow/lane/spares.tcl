source flow/lane/common.tcl
source flow/spares.tcl

open_stage

# BAND MIDDLES
# Each band's rows run from the core's edge to the keep-out beside the tile row.
set row [tile_row]
set first_tile [lindex $row 0 1]
set row_bottom [ord::dbu_to_microns [lindex [$first_tile getOrigin] 1]]
set row_top [expr {$row_bottom + [ord::dbu_to_microns [[$first_tile getMaster] getHeight]]}]
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set south_y [expr {($core_margin + $row_bottom - $tile_halo - $pin_keepout) / 2}]
set north_y [expr {($row_top + $tile_halo + $pin_keepout + $die_height - $core_margin) / 2}]

set clusters {}
foreach {band count y} [list s $spare_clusters_south $south_y n $spare_clusters_north $north_y] {
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$core_left + ($core_right - $core_left) * ($index + 0.5) / $count}]
        lappend clusters [list [format %s%02d $band $index] $x $y]
    }
}

# FLOPS NEAR THE CONTROL UNITS
# The south cluster nearest the mean place of each unit's registers, and its neighbours.
set unit_clusters {}
foreach unit $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set registers 0
    foreach inst [[block] getInsts] {
        if {![string match $unit.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
        set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
        incr registers
    }
    if {!$registers} {
        error "spare cells: no register of $unit"
    }
    set unit_x [expr {$sum_x / $registers}]
    set unit_y [expr {$sum_y / $registers}]
    set nearest ""
    set nearest_distance 1e9
    foreach cluster $clusters {
        lassign $cluster name x y
        if {![string match s* $name]} continue
        set distance [expr {hypot($x - $unit_x, $y - $unit_y)}]
        if {$distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    puts [format "spare flops for %s (%.1f, %.1f um): cluster %s, %.1f um away" $unit $unit_x $unit_y $nearest $nearest_distance]
    if {$nearest ni $unit_clusters} {
        lappend unit_clusters $nearest
    }
}
set neighbour_clusters {}
foreach name $unit_clusters {
    scan [string range $name 1 end] %d index
    foreach next [list [expr {$index - 1}] [expr {$index + 1}]] {
        set neighbour [format s%02d $next]
        if {$next >= 0 && $next < $spare_clusters_south && $neighbour ni $unit_clusters} {
            lappend neighbour_clusters $neighbour
        }
    }
}

# CLUSTERS WITHOUT FLOPS
# The north band's ends hold no register. Spare flops there took long branches of their own, and
# the tree builder delayed every register to match: 560 ps of insertion at SS against 500 ps
# without spare flops. A cluster takes flops only where registers stand near it.
set register_places {}
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend register_places [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc near_registers {x y reach} {
    foreach place $::register_places {
        lassign $place rx ry
        if {hypot($rx - $x, $ry - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# CLUSTERS
set scan_enable [scan_enable_net]
set count 0
foreach cluster $clusters {
    lassign $cluster name x y
    set flops $spare_flops
    if {![near_registers $x $y $spare_flop_register_reach]} {
        set flops {}
        puts "spare cluster $name: no register within $spare_flop_register_reach um, no flops"
    } elseif {$name in $unit_clusters} {
        set flops $spare_unit_flops
    } elseif {$name in $neighbour_clusters} {
        set flops $spare_neighbour_flops
    }
    incr count [insert_spare_cluster $name $x $y $spare_cells $flops $scan_enable]
}
puts "spare cells: $count in [llength $clusters] clusters"
global_connect
check_supply

save_stage
