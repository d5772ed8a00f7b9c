source flow/lane/common.tcl

open_stage

set row [tile_row]
set master [[lindex $row 0 1] getMaster]
set tile_height [ord::dbu_to_microns [$master getHeight]]

# The first box of a tile pin: {layer xlow ylow xhigh yhigh} in um from the tile's origin.
proc tile_pin {name} {
    set mterm [$::master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "$::tile_master has no pin $name"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [list [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc tile_x {index} {
    return [ord::dbu_to_microns [lindex [[lindex $::row $index 1] getOrigin] 0]]
}

proc tile_y {index} {
    return [ord::dbu_to_microns [lindex [[lindex $::row $index 1] getOrigin] 1]]
}

# TRACKS
# Pins on an edge take whole tracks of their layer. A taken track moves the next pin to the
# nearest free one, so that the groups can meet without overlapping.
proc track_pattern {layer_name vertical} {
    set layer [[[block] getTech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set pattern [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
    lassign $pattern origin count step
    return [list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step] $count]
}

array set taken {}
proc put_pin {port layer edge position} {
    set vertical [expr {$edge in {south north}}]
    lassign [track_pattern $layer $vertical] origin step count
    set track [expr {round(($position - $origin) / $step)}]
    set key $edge,$layer
    for {set shift 0} {$shift < $count} {incr shift} {
        foreach candidate [list [expr {$track + $shift}] [expr {$track - $shift}]] {
            if {$candidate < 0 || $candidate >= $count} continue
            if {![info exists ::taken($key,$candidate)]} {
                set ::taken($key,$candidate) $port
                set at [expr {$origin + $candidate * $step}]
                break
            }
        }
        if {[info exists at]} break
    }
    if {![info exists at]} {
        error "no free track on the $edge edge for $port"
    }
    set layer_width [ord::dbu_to_microns [[[[block] getTech] findLayer $layer] getWidth]]
    set length $::pin_length
    switch $edge {
        south { set location [list $at [expr {$length / 2}]]; set size [list $layer_width $length] }
        north { set location [list $at [expr {$::die_height - $length / 2}]]; set size [list $layer_width $length] }
        west  { set location [list [expr {$length / 2}] $at]; set size [list $length $layer_width] }
        east  { set location [list [expr {$::die_width - $length / 2}] $at]; set size [list $length $layer_width] }
    }
    if {[[block] findBTerm $port] eq "NULL"} {
        error "the netlist has no port $port"
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    return $at
}

# SAMPLES
# Sample n = S t + i of the vector goes to lane i of tile t, so each bit sits straight under
# the tile pin that takes it.
set samples_per_tile [expr {[llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getName}] {adc_data*}]] / 8}]
set samples [expr {$samples_per_tile * $tile_count}]
foreach entry $row {
    set t [lindex $entry 0]
    for {set i 0} {$i < $samples_per_tile} {incr i} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lassign [tile_pin "adc_data\[[expr {8 * $i + $bit}]\]"] layer xl yl xh yh
            set n [expr {$samples_per_tile * $t + $i}]
            put_pin "adc_data\[[expr {8 * $n + $bit}]\]" $pin_layer_vertical south [expr {[tile_x $t] + ($xl + $xh) / 2}]
        }
    }
}

# FIELD
# Output m is centred on sample 2m - 4 of its vector and sits above the tile and lane that
# produced that sample. The first two outputs are centred in the previous vector, which the
# decimator's history registers hold, and read samples 1 and 3 of the current one from tile 0.
# They sit above those samples, their latest taps 2m + 1, beside outputs 2 and 3: above tile 7,
# where the centre sample was produced, their current taps had crossed the row and back.
for {set m 0} {$m < 4 * $samples_per_tile} {incr m} {
    set centre [expr {2 * $m - 4 >= 0 ? 2 * $m - 4 : 2 * $m + 1}]
    set t [expr {$centre / $samples_per_tile}]
    set i [expr {$centre % $samples_per_tile}]
    for {set bit 0} {$bit < 24} {incr bit} {
        lassign [tile_pin "fld_data\[[expr {24 * $i + $bit}]\]"] layer xl yl xh yh
        put_pin "fld_data\[[expr {24 * $m + $bit}]\]" $pin_layer_vertical north [expr {[tile_x $t] + ($xl + $xh) / 2}]
    }
}
put_pin fld_valid $pin_layer_vertical north [expr {$die_width / 2}]

# PASS-THROUGH
# frm_in enters tile 0 and frm_out leaves tile 7 at the heights and on the layers of their
# tile pins, so each bit runs straight across the margin.
set last [expr {$tile_count - 1}]
foreach direction {in out} edge {west east} t [list 0 $last] {
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {![string match "frm_$direction\\\[*" $name]} continue
        lassign [tile_pin $name] layer xl yl xh yh
        put_pin $name $layer $edge [expr {[tile_y $t] + ($yl + $yh) / 2}]
    }
}

# CENTRE
# Clocks, resets, scan, adc_valid and APB go to the middle of the south edge, clk on the centre
# track and the others outwards from it in turn.
set centre_ports {clk pclk rst_n presetn scan_en adc_valid}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match {scan_*\[*} $name] || [string match {apb_*} $name]} {
        lappend centre_ports $name
    }
}
set step [expr {$pin_centre_step * [lindex [track_pattern $pin_layer_vertical 1] 1]}]
set side 1
set offset 0
foreach port $centre_ports {
    put_pin $port $pin_layer_vertical south [expr {$die_width / 2 + $side * $offset * $step}]
    if {$side > 0} {
        incr offset
    }
    set side [expr {-$side}]
}

# EVERY PORT PLACED
set missing {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lindex [$bterm getBPins] 0] eq ""} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "[llength $missing] ports have no place: [lrange $missing 0 9]"
}

set report [open [report_file pins.rpt] w]
foreach name [lsort -dictionary [array names taken]] {
    lassign [split $name ,] edge layer track
    puts $report "$taken($name) $edge $layer $track"
}
close $report

save_stage
