source flow/lane/common.tcl

open_stage

# SCAN FLOP SWAP
# Every DFFHQN of the top becomes the SDFH of the same drive and flavour under the same name.
# Both have only QN, so the function stays as it was. Masters with other pins can't be swapped
# in place, so each flop is made anew on the same nets.
set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

set flops {}
set left {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> cell flavour]} continue
    if {[dict exists $scan_flop_map $cell]} {
        lappend flops [list $inst "[dict get $scan_flop_map $cell]_$flavour"]
    } elseif {![string match ICG* $cell]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    puts [join [lrange $left 0 20] "\n"]
    error "[llength $left] sequential cells have no scan twin"
}

foreach flop $flops {
    lassign $flop inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no master $scan_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
check_supply
puts "scan swap: [llength $flops] flops"

save_stage
