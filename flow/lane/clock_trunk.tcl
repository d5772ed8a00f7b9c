# CLOCK TRUNK
# clk enters at the middle of the south edge, and the tiles' clk pins stand at the middle of
# their south edges, one tile pitch apart. A binary tree along the south band, each node midway
# between its two halves, reaches every tile pin over the same wire and the same cells. Each
# tile's tap then feeds a delay chain, whose end taps the registers and clock gates of that
# tile's stretch of both bands, so that the top's registers see the clock when the tile's own
# registers do. The tree builder works only below those register taps.

source flow/lane/clock_balance.tcl

# Repeaters from a node at x0 to a child at x1 along the trunk's height, the wire split into
# equal spans of at most clock_trunk_span; returns the net that reaches the child.
proc trunk_wire {name from x0 x1} {
    set spans [expr {max(1, int(ceil(abs($x1 - $x0) / $::clock_trunk_span)))}]
    set net [trunk_output $from]
    for {set span 1} {$span < $spans} {incr span} {
        set x [expr {$x0 + ($x1 - $x0) * $span / $spans}]
        set repeater [trunk_buffer ${name}_$span $::clock_trunk_repeater $x $::clock_trunk_y]
        [$repeater findITerm A] connect $net
        set net [trunk_output $repeater]
    }
    return $net
}

# A node over the tiles in leaves, a list of {x index}; returns {buffer x}.
proc trunk_node {leaves} {
    if {[llength $leaves] == 1} {
        lassign [lindex $leaves 0] x index
        set tap [trunk_buffer clock_tile_tap_$index $::clock_tile_tap $x $::clock_tap_y]
        return [list $tap $x]
    }
    set half [expr {[llength $leaves] / 2}]
    lassign [trunk_node [lrange $leaves 0 $half-1]] west west_x
    lassign [trunk_node [lrange $leaves $half end]] east east_x
    set x [expr {($west_x + $east_x) / 2}]
    set first [lindex $leaves 0 1]
    set last [lindex $leaves end 1]
    set node [trunk_buffer clock_trunk_${first}_$last $::clock_trunk_node $x $::clock_trunk_y]
    [$west findITerm A] connect [trunk_wire clock_trunk_${first}_${last}_west $node $x $west_x]
    [$east findITerm A] connect [trunk_wire clock_trunk_${first}_${last}_east $node $x $east_x]
    return [list $node $x]
}

set clock_net [[[block] findBTerm clk] getNet]

# SINKS
# The tiles' pins by their index, and every other clock pin by the tile whose stretch of the row
# it lies in, and by band.
set row [tile_row]
set row_bottom [ord::dbu_to_microns [lindex [[lindex $row 0 1] getOrigin] 1]]
set leaves {}
set boundaries {}
foreach entry $row {
    lassign $entry index inst
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend leaves [list [ord::dbu_to_microns $x] $index]
}
set groups {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile_master} continue
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set nearest 0
    foreach leaf $leaves {
        lassign $leaf leaf_x index
        if {abs($x - $leaf_x) < abs($x - [lindex $leaves $nearest 0])} {
            set nearest $index
        }
    }
    set band [expr {[ord::dbu_to_microns $y] < $row_bottom ? "south" : "north"}]
    dict lappend groups ${band}_$nearest $iterm
}

# TRUNK
lassign [trunk_node $leaves] root root_x
[$root findITerm A] connect $clock_net

# TAPS
# Each tile's tap drives its clk pin and a chain of clock_tap_stages buffers; the chain's end
# drives one tap buffer for each band's group, placed amid the group.
set register_taps {}
foreach entry $row {
    lassign $entry index inst
    set tap [[block] findInst clock_tile_tap_$index]
    set clk_pin [$inst findITerm clk]
    $clk_pin disconnect
    $clk_pin connect [trunk_output $tap]
    lassign [$tap getLocation] tap_x tap_y
    set net [trunk_output $tap]
    for {set stage 1} {$stage <= $clock_tap_stages} {incr stage} {
        set buffer [trunk_buffer clock_delay_${index}_$stage $clock_delay_cell \
            [ord::dbu_to_microns $tap_x] [expr {$clock_tap_y - $stage * $clock_delay_step}]]
        [$buffer findITerm A] connect $net
        set net [trunk_output $buffer]
    }
    foreach band {south north} {
        if {![dict exists $groups ${band}_$index]} continue
        set members [dict get $groups ${band}_$index]
        set sx 0.0
        set sy 0.0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set x [ord::dbu_to_microns [expr {round($sx / [llength $members])}]]
        set y [ord::dbu_to_microns [expr {round($sy / [llength $members])}]]
        set tap [trunk_buffer clock_${band}_tap_$index $clock_register_tap $x $y]
        [$tap findITerm A] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect [trunk_output $tap]
        }
        lappend register_taps [[trunk_output $tap] getName]
        puts [format "clock tap %s_%d: %d pins at %.1f %.1f" $band $index [llength $members] $x $y]
    }
}
if {[llength [$clock_net getITerms]] != 1} {
    error "clk still drives [llength [$clock_net getITerms]] pins besides the trunk"
}

# The trunk stays as built: repair neither sizes nor moves its cells, nor buffers its nets, which
# are drawn wide, at widths from the layers' width tables, with double spacing.
create_ndr -name clock_trunk -width $clock_trunk_widths -spacing [list [string map {- :} $clock_layers] *2]
foreach buffer $::clock_trunk_cells {
    set net [trunk_output $buffer]
    if {[$net getName] in $register_taps} continue
    set_dont_touch [list [$buffer getName] [$net getName]]
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# TREES BELOW THE TAPS
# The gates' own trees come first. The trees on the taps are then built with every gate's
# delay and tree behind it counted, so that gated and free registers are balanced.
set gated_nets {}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend gated_nets [$gated getName]
    }
}
set tap_nets [concat $register_taps [list [[[[block] findBTerm pclk] getNet] getName]]]
