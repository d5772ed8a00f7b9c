source flow/lane/common.tcl

open_stage
wire_models
tile_clock_arrival

# PASS-THROUGH BETWEEN TILES
# Each frm net from one tile to the next is a straight wire across a channel without rows. A
# buffer on it can only stand in a band, and the wire then climbs out of the channel and back,
# which filled the channels at global routing. These nets are left as they are. Tile 7's
# outputs go to the ports, whose buffers stand in the east margin.
set pass_nets 0
foreach inst [tiles] {
    foreach iterm [$inst getITerms] {
        if {![string match {frm_out*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} continue
        set loads [lsearch -all -inline -not [lmap other [$net getITerms] {[$other getInst] getName}] [$inst getName]]
        if {[llength $loads] != 1 || [[[[block] findInst [lindex $loads 0]] getMaster] getName] ne $tile_master} {
            error "pass-through net [$net getName] from [$inst getName] reaches $loads"
        }
        $net setDoNotTouch 1
        incr pass_nets
    }
}
puts "pass-through nets between tiles: $pass_nets"

source flow/lane/guides.tcl

# SCAN ENABLE
# The scan_en net keeps all its loads until the clock-tree stage builds its tree: the repairs
# of timing-driven placement had put inverters on it (lane-33).
[scan_enable_root] setDoNotTouch 1

# SPREAD
# The logic at the tiles' south pins gathers in the band's top rows, where global routing ran
# short of tracks (lane-16). A free site on each side of every cell (wire_models) spreads it and
# leaves room for pin access on M2.

# PIN STRIP
# Every adc_data, xo_data and xn_data net climbs to its pin on the tile's south edge and runs
# its last stretch along the band's top rows, where the cells' own pins take M2 as well. Global
# routing overflowed there, at the pin fields (lane-31). Cells in the rows just under the row
# are held to a lower density, which leaves those rows' tracks to the wires.
set first_tile [lindex [tile_row] 0 1]
set last_tile [lindex [tile_row] end 1]
set strip_top [expr {[ord::dbu_to_microns [lindex [$first_tile getOrigin] 1]] - $tile_halo}]
set strip_west [expr {[ord::dbu_to_microns [lindex [$first_tile getOrigin] 0]] - $tile_halo}]
set strip_east [expr {[ord::dbu_to_microns [lindex [$last_tile getOrigin] 0]] + [ord::dbu_to_microns [[$last_tile getMaster] getWidth]] + $tile_halo}]
set pin_strip [create_blockage -region [list $strip_west [expr {$strip_top - $pin_strip_height}] $strip_east $strip_top] \
    -max_density $pin_strip_density]

# LONG NETS
# A first placement by wire length alone finds the nets that will be long, so that the timed
# placement prices them on the upper layers (long_nets_up).
global_placement -skip_nesterov_place -density $place_density
long_nets_up

# The scan flops' SI pins are still open, so the first placement follows the function alone.
# The placer's own buffers and sizes are not kept. It buffered for the misses of its rough
# middle rounds, 685 ps deep on half-spread cells, and left 10,088 repeaters (lane-46)
# that no later step took out. Placement buffers on the spread cells instead.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# The blockage served the spreading alone; the taps under it would fail the placement checks.
odb::dbBlockage_destroy $pin_strip

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
