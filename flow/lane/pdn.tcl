source flow/lane/common.tcl

open_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_m9_ohms_per_um
set_layer_rc -layer M9 -resistance $m8_m9_ohms_per_um

set row [tile_row]
set x0 [ord::dbu_to_microns [lindex [[lindex $row 0 1] getOrigin] 0]]

# BAND GRID
# Rails on every row, vertical straps on M3 and horizontal M6 straps. The bands' cells cluster
# along the tile row, and with the M3 straps at 10.8 um a third of the worst cell's drop lay in
# M3 (lane-34), so they stand at 5.4 um like the tile's. Vertical straps on M5 (lane-10) took a
# stack of vias from every rail, whose M4 pads blocked the M4 tracks where the band's buses
# cross each strap, and global routing overflowed there under the tiles. From M3 the rails need
# one cut, and a strap climbs through M4 only where it meets an M6 strap.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $band_strap_layer -width $band_strap_width -spacing $band_strap_spacing \
    -pitch $band_strap_pitch -offset $band_strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset -starts_with POWER

# The north band's top rows stand above the last M6 pair of that pitch, and their current ran 5
# to 7 um down the M3 straps to it: 6.3 of the 18.4 mV at the worst cell of lane-34 lay in M3, and
# 2.9 mV more in the stacks below the pair. One more pair runs along the core's top edge.
set core_height [expr {$die_height - 2 * $core_margin}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $core_height -offset [expr {$core_height - $m6_edge_strap_inset}] -starts_with POWER

# M7 ON THE LANDINGS
# The straps run the whole core height on the landing pattern, so over every tile they sit at
# the offsets of m7_landings.tcl. An offset counts from the core's west edge to the centre of
# the first strap.
set m7_first [expr {$x0 + $m7_vdd_offset - $core_margin}]
set m7_offset [expr {$m7_first - floor($m7_first / $m7_pitch) * $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -starts_with POWER \
    -spacing [expr {$m7_vss_offset - $m7_vdd_offset - $m7_width}] \
    -pitch $m7_pitch -offset [format %.3f $m7_offset]

# M8 AND M9
# M9 straps come in groups of pairs centred under each bump column, so each bump's pad covers
# straps of its own rail in every column. Widths and pitches are sized in the floorplan notes.
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset [expr {$m8_strap_offset + $m8_strap_width / 2}] -starts_with POWER
set pair_step [expr {2 * ($m9_strap_width + $m9_strap_spacing)}]
set group_width [expr {$m9_strap_pairs * $pair_step - $m9_strap_spacing}]
for {set strap 0} {$strap < 2 * $m9_strap_pairs} {incr strap} {
    set offset [expr {$bump_pitch / 2 - $group_width / 2 + $m9_strap_width / 2 \
        + $strap * ($m9_strap_width + $m9_strap_spacing) - $core_margin}]
    add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $bump_pitch \
        -offset [format %.3f $offset] -nets [expr {$strap % 2 ? "VSS" : "VDD"}]
}

# CONNECTIONS
# Cut pitches above M6 keep the via arrays inside the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $band_strap_layer]
add_pdn_connect -grid core -layers [list $band_strap_layer M6]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# TILES
# The tiles' M6 straps are their supply pins. M7 lands on them wherever it crosses.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
    -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# THE TILES' MIDDLE VDD STRAPS
# The extra VDD straps of m7_landings.tcl run over each tile alone, so that the bands' rows under
# the tiles' pin fields keep their tracks (a strap over the whole core height left a track of
# overflow in the south band under u_tile2's pins). A macro grid with a strap of its own no longer
# joins the tile's pins to the core's M7, so each strap is drawn here: an M7 box over the tile and,
# at every via of the nearest regular VDD strap west of it inside the tile (to the tile's M6 pins
# and to the M8 straps), the same via moved east.
proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [list $via "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"]
}
set vdd_wire [lindex [[[block] findNet VDD] getSWires] 0]
set m7_layer [[ord::get_db_tech] findLayer M7]
set half_width [expr {[microns $m7_width] / 2}]
set regular_vdd [lmap value $m7_vdd {expr {$value in $m7_middle_vdd ? [continue] : $value}}]
foreach middle_vdd $m7_middle_vdd {
    set reference_vdd [lindex [lmap value $regular_vdd {expr {$value < $middle_vdd ? $value : [continue]}}] end]
    set shift [expr {[microns $middle_vdd] - [microns $reference_vdd]}]
    foreach entry $row {
        lassign $entry index inst
        set outline [$inst getBBox]
        set reference_x [expr {[$outline xMin] + [microns $reference_vdd]}]
        set copies {}
        foreach swire [[[block] findNet VDD] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                if {([$box xMin] + [$box xMax]) / 2 != $reference_x} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y < [$outline yMin] || $y > [$outline yMax]} continue
                lassign [via_layers $box] via layers
                lassign [$box getViaXY] vx vy
                lappend copies [list $via $layers [expr {$vx + $shift}] $vy [$box yMin] [$box yMax]]
            }
        }
        set counts [dict create M6-M7 0 M7-M8 0]
        set low [$outline yMin]
        set high [$outline yMax]
        foreach copy $copies {
            lassign $copy via layers x y bottom top
            if {![dict exists $counts $layers]} {
                error "tile $index: a $layers via on the VDD strap at $reference_vdd um"
            }
            dict incr counts $layers
            set low [expr {min($low, $bottom)}]
            set high [expr {max($high, $top)}]
        }
        if {[dict get $counts M6-M7] != 12 || [dict get $counts M7-M8] == 0} {
            error "tile $index: the VDD strap at $reference_vdd um has vias $counts, not 12 to M6 and some to M8"
        }
        set x [expr {$reference_x + $shift}]
        odb::dbSBox_create $vdd_wire $m7_layer [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high STRIPE
        foreach copy $copies {
            lassign $copy via layers x y
            odb::dbSBox_create $vdd_wire $via $x $y STRIPE
        }
        puts "tile $index: middle VDD strap at $middle_vdd um with vias $counts"
    }
}

# LANDINGS AS BUILT
# Every tile must see the M7 straps of m7_landings.tcl and no other.
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set report [open [report_file landings.rpt] w]
foreach entry $row {
    lassign $entry index inst
    lassign [$inst getOrigin] ox oy
    set width [[$inst getMaster] getWidth]
    foreach net_name {VDD VSS} expected [list $m7_vdd $m7_vss] {
        set found {}
        foreach centre [lsort -unique -integer [dict get $straps $net_name]] {
            set relative [expr {$centre - $ox}]
            if {$relative - [microns $m7_width] / 2 >= 0 && $relative + [microns $m7_width] / 2 <= $width} {
                lappend found [format %.3f [ord::dbu_to_microns $relative]]
            }
        }
        set wanted [lmap value $expected {format %.3f $value}]
        if {$found ne $wanted} {
            error "tile $index $net_name landings $found differ from $wanted"
        }
        puts $report "tile $index $net_name $found"
    }
}
close $report

# BUMPS
# Supply enters only at the M9 bumps, VDD and VSS alternating in both directions. Each bump's
# pad is a pin on the M9 straps of its rail that lie under it.
set columns [expr {round($die_width / $bump_pitch)}]
set bump_rows [expr {round($die_height / $bump_pitch)}]
set m9 [[[block] getTech] findLayer M9]
set bump_report [open [report_file bumps.rpt] w]
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set m9_boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend m9_boxes [list [$box xMin] [$box xMax]]
            }
        }
    }
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $bump_rows} {incr j} {
            if {(($i + $j) % 2 == 0) != ($net_name eq "VDD")} continue
            set xc [expr {$bump_pitch / 2 + $i * $bump_pitch}]
            set yc [expr {$bump_pitch / 2 + $j * $bump_pitch}]
            set pad_low [microns [expr {$xc - $bump_pad / 2}]]
            set pad_high [microns [expr {$xc + $bump_pad / 2}]]
            set landed 0
            foreach strap [lsort -unique $m9_boxes] {
                lassign $strap xl xh
                if {$xl < $pad_low || $xh > $pad_high} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m9 $xl [microns [expr {$yc - $bump_pad / 2}]] $xh [microns [expr {$yc + $bump_pad / 2}]]
                $bpin setPlacementStatus FIRM
                incr landed
            }
            if {$landed == 0} {
                error "the $net_name bump at $xc $yc covers no $net_name strap"
            }
            puts $bump_report [format "%s %.1f %.1f %d" $net_name $xc $yc $landed]
        }
    }
}
close $bump_report

check_supply
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

save_stage 1
