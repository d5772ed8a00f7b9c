source flow/lane/common.tcl

read_cells
read_verilog $::env(LANE_NETLIST)
link_design $design
read_constraints

# DIE AND ROWS
foreach side [list $die_width $die_height] {
    if {abs($side / $bump_pitch - round($side / $bump_pitch)) > 1e-6} {
        error "die side $side um is not a multiple of the bump pitch $bump_pitch um"
    }
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# TILES
set row [tile_row]
set master [[lindex $row 0 1] getMaster]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]
if {abs($tile_width - $m7_tile_width) > 0.0005} {
    error "tile is $tile_width um wide, but m7_landings.tcl is set for $m7_tile_width um"
}

# The pitch comes with the M7 landings. The channel is what is left of it.
set channel [expr {$m7_tile_pitch - $tile_width}]
if {$channel < $tile_channel_min - 1e-6 || $channel > $tile_channel_max + 1e-6} {
    error [format "channel %.3f um is outside %.1f to %.1f um" $channel $tile_channel_min $tile_channel_max]
}
foreach value [list $m7_tile_pitch $south_band] grid [list $tile_grid_x $tile_grid_y] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
        error "$value um is off the $grid um grid of the tile row"
    }
}

set row_width [expr {($tile_count - 1) * $m7_tile_pitch + $tile_width}]
set x0 [expr {floor(($die_width - $row_width) / 2.0 / $tile_grid_x + 1e-9) * $tile_grid_x}]
set y0 $south_band
set north_band [expr {$die_height - $y0 - $tile_height}]
if {$x0 < $core_margin + 10.0} {
    error [format "a row %.3f um wide leaves no margin in a die %.1f um wide" $row_width $die_width]
}
if {$north_band < $north_band_min} {
    error [format "north band %.3f um is under %.1f um" $north_band $north_band_min]
}

foreach entry $row {
    lassign $entry index inst
    set x [expr {$x0 + $index * $m7_tile_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lassign [$inst getOrigin] ox oy
    if {$ox != [microns $x] || $oy != [microns $y0]} {
        error "tile $index landed at $ox $oy, not at $x $y0"
    }
}

# BLOCKAGE
# Cells stay off the tiles and out of the channels, which carry only wires between the bands.
# Above and below the row they also keep pin_keepout clear, where the wires to the tiles' pin
# fields make their last turns: with cells up to the halo, global routing overflowed in the row
# just under the tiles' south pins (lane-31).
set row_low [expr {$y0 - $tile_halo - $pin_keepout}]
set row_high [expr {$y0 + $tile_height + $tile_halo + $pin_keepout}]
set row_west [expr {$x0 - $tile_halo}]
set row_east [expr {$x0 + $row_width + $tile_halo}]
set blockage [odb::dbBlockage_create [block] [microns $row_west] [microns $row_low] [microns $row_east] [microns $row_high]]

# TAPS
# The halo across the row reaches over half the channel, so no row piece is left between tiles.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$channel / 2.0 + $tile_halo}] -halo_width_y [expr {$tile_halo + $pin_keepout}] -row_min_width 14.0

# LAYERS
wire_models

set report [open [report_file floorplan.rpt] w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "tile_um %.3f %.3f" $tile_width $tile_height]
puts $report [format "tile_pitch_um %.3f" $m7_tile_pitch]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "row_x_um %.3f" $x0]
puts $report [format "south_band_um %.3f" $y0]
puts $report [format "north_band_um %.3f" $north_band]
foreach entry $row {
    lassign $entry index inst
    lassign [$inst getOrigin] ox oy
    puts $report [format "tile %d %s %.3f %.3f %s" $index [$inst getName] [ord::dbu_to_microns $ox] [ord::dbu_to_microns $oy] [$inst getOrient]]
}
close $report

save_stage
