source flow/lane/common.tcl

open_stage

set db [ord::get_db]
set row [tile_row]
set centre [microns [expr {$die_width / 2}]]

# CLOCK OF EACH FLOP
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set domains {clk {} pclk {}}
foreach inst [[block] getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk pclk}} {
        error "flop [$inst getName] is clocked from '$port', neither clk nor pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list [$inst getName] $x $y]
}

# SYNCHRONIZERS
# A first stage is always followed by its own second stage, so no chain ends on it and its
# output feeds nothing else. The second stage is found through any buffer or inverter.
proc data_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst findITerm SI] ne "NULL"} {
            if {$pin eq "D"} {
                lappend found [$inst getName]
            }
        } elseif {[is_repeater [$inst getMaster]]} {
            lappend found {*}[data_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend found [$inst getName]
        }
    }
    return $found
}

set second_of {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SI] eq "NULL" || ![string match $sync_first_stage_pattern $name]} continue
    set loads [data_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
        error "synchronizer stage $name drives $loads"
    }
    dict set second_of $name [lindex $loads 0]
}
set seconds [dict values $second_of]

proc with_seconds {flops} {
    set order {}
    foreach flop $flops {
        set name [lindex $flop 0]
        if {$name in $::seconds} continue
        lappend order $name
        if {[dict exists $::second_of $name]} {
            lappend order [dict get $::second_of $name]
        }
    }
    return $order
}

# CHAIN LINKS
proc qn_net {name} {
    set iterm [[[block] findInst $name] findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "${name}_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# Connects a tile's scan pin to a chain net, in place of the RTL's tie. A net that also carries
# function gets a buffer of its own first, because the tile's model can't know that two of its
# inputs switch together.
proc tile_pin_to {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        set name "[$inst getName]_[regsub -all {\W} $pin _]"
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
        set own [odb::dbNet_create [block] ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $own
        lassign [$inst getOrigin] x y
        $buffer setLocation $x [expr {$y - [microns 2.0]}]
        $buffer setPlacementStatus PLACED
        set net $own
    }
    $iterm connect $net
}

# The tile's model times each input alone, so the flop that feeds a tile's scan input must not
# also feed another pin of a tile. The last such-free flop of a list moves to its end. Global
# placement leaves repeater chains of up to about 20 cells on the band's buses, so the search
# follows 30 buffers or inverters.
proc net_feeds_tile {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {$depth > 0 && [is_repeater [$inst getMaster]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [net_feeds_tile $out [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# A flop that loads the same net as a flop feeding a tile holds the same value, and the check
# sees through that too, so it counts as feeding the tile.
proc feeds_tile {name} {
    if {[net_feeds_tile [qn_net $name] 30]} {
        return 1
    }
    set data [[[[block] findInst $name] findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    foreach iterm [$data getITerms] {
        set other [$iterm getInst]
        if {[$other getName] eq $name || [[$iterm getMTerm] getName] ne "D" || [$other findITerm SI] eq "NULL"} continue
        if {[net_feeds_tile [qn_net [$other getName]] 30]} {
            return 1
        }
    }
    return 0
}

# Spare flops hold their tie's constant, so the timer sees any two of them as one: none ends a
# share.
proc end_clear_of_tiles {names} {
    for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $names $index]
        if {[dict exists $::second_of $name] || [string match spare_* $name] || [feeds_tile $name]} continue
        return [concat [lreplace $names $index $index] [list $name]]
    }
    error "every flop of a chain's share feeds a tile"
}

proc thread {previous names} {
    foreach name $names {
        [[[block] findInst $name] findITerm SI] connect $previous
        set previous [qn_net $name]
    }
    return $previous
}

# The RTL ties the scan outputs low. The tie cell goes, and a gate drives the port from the
# chain's last element and scan_en, so that each scan output stays low, as in the RTL, while
# scan_en is 0. In functional mode the outputs then neither toggle nor leave reset unknown,
# whatever the last flop of a chain holds. A buffer stands between the gate and the port, since
# every switching port needs one and the port buffering of placement leaves these out (lane-31).
# Both are named without the port's brackets, which the SPEF and the netlist escape differently.
proc end_chain {previous port near} {
    set output_net [port_net $port]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set stem [regsub -all {\W} $port _]
    set gate [odb::dbInst_create [block] [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] ${stem}gate]
    set gated [odb::dbNet_create [block] ${stem}gated]
    [$gate findITerm A] connect $previous
    set scan_enable [[block] findNet scan_en]
    $scan_enable setDoNotTouch 0
    [$gate findITerm B] connect $scan_enable
    $scan_enable setDoNotTouch 1
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${stem}buffer]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output_net
    foreach inst [list $gate $buffer] {
        $inst setLocation {*}$near
        $inst setPlacementStatus PLACED
    }
}

set report [open [report_file scan_chains.rpt] w]

# CORE CHAINS
# Chain c starts at scan_in[c] in the middle of the south edge, takes its share of the western
# flops on the way out to tile 0, threads the tiles' chain c from west to east, and takes its
# share of the eastern flops on the way back to scan_out[c]. The shares are bands of height, so
# each chain sweeps its own band.
set core [dict get $domains clk]
set west {}
set east {}
foreach flop [lsort -integer -index 2 $core] {
    if {[lindex $flop 1] < $centre} {
        lappend west $flop
    } else {
        lappend east $flop
    }
}
set last_tile [expr {$tile_count - 1}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set west_share [lrange $west [expr {$chain * [llength $west] / $scan_chains}] [expr {($chain + 1) * [llength $west] / $scan_chains - 1}]]
    set east_share [lrange $east [expr {$chain * [llength $east] / $scan_chains}] [expr {($chain + 1) * [llength $east] / $scan_chains - 1}]]
    set outward [end_clear_of_tiles [with_seconds [lsort -integer -decreasing -index 1 $west_share]]]
    set homeward [with_seconds [lsort -integer -decreasing -index 1 $east_share]]

    set previous [thread [port_net "scan_in\[$chain\]"] $outward]
    foreach entry $row {
        set inst [lindex $entry 1]
        tile_pin_to $inst "scan_in\[$chain\]" $previous
        set previous [odb::dbNet_create [block] "tile[lindex $entry 0]_scan_out_$chain"]
        tile_pin_to $inst "scan_out\[$chain\]" $previous
    }
    set previous [thread $previous $homeward]
    set near [expr {[llength $homeward] ? [[[block] findInst [lindex $homeward end]] getLocation] : [list $centre 0]}]
    end_chain $previous "scan_out\[$chain\]" $near

    set length [expr {[llength $outward] + [llength $homeward]}]
    puts $report "chain $chain clk: [llength $outward] flops west, tiles 0 to $last_tile, [llength $homeward] flops east"
    puts "chain $chain: $length top flops and $tile_count tiles"
}

# APB CHAIN
# Chain 8 holds every pclk flop, ordered from west to east.
set apb_chain $scan_chains
set apb_order [with_seconds [lsort -integer -index 1 [dict get $domains pclk]]]
set previous [thread [port_net "scan_in\[$apb_chain\]"] $apb_order]
end_chain $previous "scan_out\[$apb_chain\]" [[[block] findInst [lindex $apb_order end]] getLocation]
puts $report "chain $apb_chain pclk: [llength $apb_order] flops"
puts "chain $apb_chain: [llength $apb_order] flops"
close $report

# TIES LEFT WITHOUT LOADS
# Spare ties are kept for a later change.
set removed 0
foreach inst [[block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed tie cells left without loads"

global_connect
check_supply

# The chains bring scan_in and scan_out to life, so the constraints are checked again now.
read_constraints
check_constraints

save_stage 1 1
