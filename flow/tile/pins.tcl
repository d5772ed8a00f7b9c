source flow/tile/common.tcl

open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set core_top [expr {$height - $core_margin}]

# bits(port, first, count): the names of a port's bits, each found in the design
proc bits {port first count} {
    set names {}
    for {set index $first} {$index < $first + $count} {incr index} {
        set name "$port\[$index\]"
        if {[$::block findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
        lappend names $name
    }
    return $names
}

proc bus_width {port} {
    set count 0
    while {[$::block findBTerm "$port\[$count\]"] ne "NULL"} {
        incr count
    }
    if {!$count} {
        error "no port $port"
    }
    return $count
}

# PASS-THROUGH BAND
# frm_in[i] and frm_out[i] take the same track on the west and east edges, so that abutting
# tiles join by a straight wire across the channel. Slots alternate between M4 and M6 from the
# top of the band down, every second track, and M6 slots keep clear of the M6 straps.
set band_bottom [expr {$core_top - $pass_band_height}]
set tech [ord::get_db_tech]

proc strap_clear {y} {
    global core_margin m6_strap_offset m6_strap_pitch m6_strap_width m6_strap_spacing m6_pin_clearance
    set pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
    # the grid's offset is to the centre of the first strap of the pair
    set offset [expr {fmod($y - $core_margin - $m6_strap_offset + $m6_strap_width / 2, $m6_strap_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $m6_strap_pitch}]
    }
    return [expr {$offset > $pair + $m6_pin_clearance && $offset < $m6_strap_pitch - $m6_pin_clearance}]
}

set slots {}
foreach layer_name $pass_pin_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set index 0
    foreach y_dbu [$grid getGridY] {
        set y [ord::dbu_to_microns $y_dbu]
        if {$y < $band_bottom || $y > $core_top} continue
        if {[incr index] % $pass_pin_tracks} continue
        if {$layer_name eq "M6" && ![strap_clear $y]} continue
        lappend slots [list $y $layer_name]
    }
}
set slots [lsort -real -decreasing -index 0 $slots]

set pass_width [bus_width frm_in]
if {[llength $slots] < $pass_width} {
    error "pass-through band holds [llength $slots] pin slots for $pass_width bits"
}
for {set bit 0} {$bit < $pass_width} {incr bit} {
    lassign [lindex $slots $bit] y layer_name
    place_pin -pin_name "frm_in\[$bit\]" -layer $layer_name -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "frm_out\[$bit\]" -layer $layer_name -location [list $width $y] -force_to_die_boundary
}
puts [format "pass-through pins: %d bits from y %.3f to %.3f um" $pass_width \
    [lindex $slots 0 0] [lindex $slots [expr {$pass_width - 1}] 0]]

# CLOCK
place_pin -pin_name clk -layer $edge_pin_layer -location [list [expr {$width / 2}] 0] -force_to_die_boundary

# SOUTH EDGE
# Lanes sit west to east in sample order, each under its quarter of the edge, with its samples
# and log values. The west window slots (0 to 14) go with lanes 0 and 1, the east ones with
# lanes 2 and 3. Control, bias, NCO and scan sit in the middle around clk.
set lanes [expr {[bus_width adc_data] / 8}]
set slots_per_side [expr {[bus_width xn_data] / 24}]
set centre_low [expr {(0.5 - $centre_group_width / 2) * $width}]
set centre_high [expr {(0.5 + $centre_group_width / 2) * $width}]

proc lane_bounds {lane lanes} {
    global width centre_low centre_high
    set low [expr {$lane * $width / $lanes}]
    set high [expr {($lane + 1) * $width / $lanes}]
    if {$lane == $lanes / 2 - 1} {
        set high $centre_low
    }
    if {$lane == $lanes / 2} {
        set low $centre_high
    }
    return [list $low $high]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    # window slots of this lane's share, 12 bits each
    set half [expr {$lanes / 2}]
    if {$lane < $half} {
        set first_slot [expr {$lane * $slots_per_side / $half}]
        set last_slot [expr {($lane + 1) * $slots_per_side / $half}]
    } else {
        set first_slot [expr {$slots_per_side + ($lane - $half) * $slots_per_side / $half}]
        set last_slot [expr {$slots_per_side + ($lane - $half + 1) * $slots_per_side / $half}]
    }
    set window [bits xn_data [expr {$first_slot * 12}] [expr {($last_slot - $first_slot) * 12}]]
    set own [concat [bits adc_data [expr {$lane * 8}] 8] [bits xo_data [expr {$lane * 12}] 12]]
    set group [expr {$lane < $half ? [concat $window $own] : [concat $own $window]}]
    lassign [lane_bounds $lane $lanes] low high
    set_io_pin_constraint -pin_names $group -region [format "bottom:%.3f-%.3f" $low $high]
    set_io_pin_constraint -group -order -pin_names $group
}

set control [concat \
    [bits scan_in 0 [bus_width scan_in]] [bits scan_out 0 [bus_width scan_out]] scan_en rst_n \
    adc_valid xn_valid xo_valid bsum_valid [bits bsum_data 0 [bus_width bsum_data]] \
    [bits bias_data 0 [bus_width bias_data]] \
    [bits nco_phase 0 [bus_width nco_phase]] [bits nco_freq 0 [bus_width nco_freq]]]
set_io_pin_constraint -pin_names $control -region [format "bottom:%.3f-%.3f" $centre_low $centre_high]

# NORTH EDGE
# Each lane's field sits above its quarter, the valid in the middle.
set field_bits [expr {[bus_width fld_data] / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set group [bits fld_data [expr {$lane * $field_bits}] $field_bits]
    set low [expr {$lane * $width / $lanes}]
    set high [expr {($lane + 1) * $width / $lanes}]
    set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $low $high]
    set_io_pin_constraint -group -order -pin_names $group
}
set_io_pin_constraint -pin_names fld_valid -region [format "top:%.3f-%.3f" $centre_low $centre_high]

place_pins -hor_layers [lindex $pass_pin_layers 0] -ver_layers $edge_pin_layer \
    -exclude left:* -exclude right:*

save_stage
