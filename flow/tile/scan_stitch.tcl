source flow/tile/common.tcl

open_stage

# SCAN STITCH
# Flops are split by x into equal strips, one for each chain. In a strip the chain climbs the
# western half and comes down the eastern half, so both of its ends lie near the south edge.
# A synchronizer's first stage is always followed by its own second stage, so no chain ends on
# it and its output feeds nothing but that flop.
#
# Within each half the flops of one clock gate are stitched together, the gates taken in the
# order of their mean height. A link between two gates has clock paths that part above both
# gates, and the derates on those paths cost it a hold buffer at FF in one case out of four.
# Links under one gate share all but the last stages and need almost none.
set block [ord::get_db_block]
set db [ord::get_db]

# clock gate above each flop, empty for the free-running clock
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y [clock_gate $inst]]
}

# flops of a half by gate, gates by mean height, each run upwards or downwards
proc gate_order {flops direction} {
    set heights {}
    foreach flop $flops {
        dict lappend heights [lindex $flop 3] [lindex $flop 2]
    }
    set gates {}
    dict for {gate ys} $heights {
        lappend gates [list $gate [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    }
    set order {}
    foreach gate [lsort -real -$direction -index 1 $gates] {
        set members [lsearch -all -inline -exact -index 3 $flops [lindex $gate 0]]
        lappend order {*}[lsort -integer -$direction -index 2 $members]
    }
    return $order
}

set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "$count scan flops for $scan_chains chains"
}

proc qn_net {name} {
    [[$::block findInst $name] findITerm QN] getNet
}

# first stages, each with the flop that its output drives
set second_of {}
foreach flop $flops {
    set name [lindex $flop 0]
    if {![string match $sync_first_stage_pattern $name]} continue
    set loads {}
    foreach iterm [[qn_net $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    if {[llength $loads] != 1} {
        error "synchronizer stage $name drives [llength $loads] flops"
    }
    dict set second_of $name [lindex $loads 0]
}
set seconds [dict values $second_of]

set report [open $::env(TILE_BUILD)/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
    set up {}
    set down {}
    foreach flop $strip {
        if {[lindex $flop 0] in $seconds} continue
        if {[lindex $flop 1] < $middle} {
            lappend up $flop
        } else {
            lappend down $flop
        }
    }
    set order {}
    foreach flop [concat [gate_order $up increasing] [gate_order $down decreasing]] {
        set name [lindex $flop 0]
        lappend order $name
        if {[dict exists $second_of $name]} {
            lappend order [dict get $second_of $name]
        }
    }

    # scan_in to the first flop
    set input [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $input_net
    }
    set previous $input_net
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [qn_net $name]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # last flop to scan_out through a buffer, in place of the RTL's tie cell
    set output [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set last [$block findInst [lindex $order end]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain: [llength $order] flops, [lindex $order 0] to [lindex $order end]"
    puts "chain $chain: [llength $order] flops"
}
close $report
global_connect
check_supply

# Legalize here, so that the chain buffers get rows and the fences are kept before the checks.
detailed_placement
check_placement

# The chains bring scan_in and scan_out to life, so their constraints are checked now.
read_constraints
check_constraints

save_stage 1
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(STAGE_OUT)].v
