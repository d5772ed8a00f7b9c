source flow/tile/common.tcl

open_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 rails on every row, M5 straps upright and M6 straps across. The M6 straps are the
# tile's supply pins, which the lane's M7 straps land on, and they run through the pass-through
# band at the same pitch as elsewhere. Pitch and width are sized in the floorplan notes.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# PINS AGAINST STRAPS
# The pass-through pins on M6 were placed between the straps by their settings. Check that
# against the straps as built.
set block [ord::get_db_block]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set clash 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            foreach strap $straps {
                lassign $strap low high
                if {[$box yMax] > $low && [$box yMin] < $high} {
                    puts "pin [$bterm getName] overlaps an M6 strap"
                    incr clash
                }
            }
        }
    }
}
if {$clash} {
    error "$clash pins overlap M6 straps"
}
puts "M6 straps: [llength $straps], none under a pin"

save_stage
