# M7 straps over every tile, centres in um from the tile's west edge, for the
# tile outline of 127.440 x 63.720 um. The top's grid draws them here and the
# tile's own IR run takes its supply at the same places, so both levels read
# this file. The tile row repeats every m7_tile_pitch, twelve M7 strap pitches,
# so every copy sees the same landings. The twelfth VSS strap runs in the channel.
# Two more VDD straps stand 0.5 um to either side of the middle VSS strap, so that both rails
# land next to the middle of the tile's M6 pins, where sign-off's IR run draws the tile's current,
# and that current reaches the middle from both sides. The paired VDD straps stand 5.562 um to
# either side of the middle.
set m7_tile_width 127.440
set m7_tile_pitch 133.488
set m7_pitch 11.124
set m7_width 0.544
set m7_vdd_offset 2.538
set m7_vss_offset 8.100
set m7_middle_vdd {62.676 64.764}
set m7_vdd {2.538 13.662 24.786 35.910 47.034 58.158 62.676 64.764 69.282 80.406 91.530 102.654 113.778 124.902}
set m7_vss {8.100 19.224 30.348 41.472 52.596 63.720 74.844 85.968 97.092 108.216 119.340}
