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

# SPREAD
# The logic at the tiles' south pins gathers in the band's top rows, where global routing ran
# short of tracks (lane-16). A free site on each side of every cell spreads it and leaves room
# for pin access on M2.
set_placement_padding -global -left $cell_padding -right $cell_padding

# The scan flops' SI pins are still open, so the first placement follows the function alone.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
