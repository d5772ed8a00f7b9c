source flow/lane/settings.tcl

read_lef $tech_lef
foreach lef $::env(LANE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# grid: tiles and the straps above M6; cells: placed cells and tiles, no wires; row: the whole
# die with the guide regions; strip: the south band's top under tiles 3 and 4, with M4, M5 and
# the cuts between them; routed and routed_middle: the final layout's signal wires; clock: the
# final layout's clock nets alone, with the cells and tiles; eco: the patched lane's south band
# with the patch's spares and nets highlighted
if {$::env(PICTURE_VIEW) eq "clock"} {
    save_image -width 2400 \
        -display_option {Layers/* true} \
        -display_option {Nets/* false} \
        -display_option {Nets/Clock true} \
        -display_option {Instances/* true} \
        -display_option {Instances/Physical/* false} \
        $::env(PICTURE)
} elseif {$::env(PICTURE_VIEW) eq "grid"} {
    save_image -width 2400 \
        -display_option {Layers/* false} \
        -display_option {Layers/M7 true} \
        -display_option {Layers/M8 true} \
        -display_option {Layers/M9 true} \
        -display_option {Nets/* true} \
        -display_option {Instances/* true} \
        -display_option {Instances/Physical/* false} \
        $::env(PICTURE)
} elseif {$::env(PICTURE_VIEW) eq "strip"} {
    save_image -width 2400 -area {515 38 585 62} \
        -display_option {Layers/* false} \
        -display_option {Layers/M4 true} \
        -display_option {Layers/V4 true} \
        -display_option {Layers/M5 true} \
        -display_option {Nets/* true} \
        -display_option {Instances/* true} \
        -display_option {Instances/Physical/* false} \
        $::env(PICTURE)
} elseif {$::env(PICTURE_VIEW) in {routed routed_middle}} {
    # The routed die, or its centre two tiles, with the signal wires of M2 to M7 and no grid.
    set area {}
    set width 2400
    if {$::env(PICTURE_VIEW) eq "routed_middle"} {
        set middle [expr {$die_width / 2}]
        set area [list -area [list [expr {$middle - 150}] 0 [expr {$middle + 150}] $die_height]]
        set width 1200
    }
    save_image -width $width {*}$area \
        -display_option {Layers/* false} \
        -display_option {Layers/M2 true} \
        -display_option {Layers/M3 true} \
        -display_option {Layers/M4 true} \
        -display_option {Layers/M5 true} \
        -display_option {Layers/M6 true} \
        -display_option {Layers/M7 true} \
        -display_option {Nets/* true} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Instances/* true} \
        -display_option {Instances/Physical/* false} \
        $::env(PICTURE)
} elseif {$::env(PICTURE_VIEW) eq "eco"} {
    # The patched lane's south band under the patch: the placed cells, the spare cells that the
    # patch uses selected and the wires of the nets on their pins highlighted; no other wire is
    # drawn. The spares and their pins come from the patch's spare
    # assignment.
    set assignment [open $::env(PICTURE_SPARES)]
    set spares 0
    set nets {}
    while {[gets $assignment line] >= 0} {
        if {[string match "#*" $line] || [string match "spare,*" $line]} {
            continue
        }
        set fields [split $line ","]
        set spare [lindex $fields 0]
        if {[[ord::get_db_block] findInst $spare] eq "NULL"} {
            puts stderr "picture: no spare $spare in $::env(STAGE_DEF)"
            exit 1
        }
        gui::selection_add_inst $spare
        incr spares
        foreach pin [split [lindex $fields 3] ";"] {
            set net [lindex [split $pin "="] 1]
            if {$net ne "" && [lsearch -exact $nets $net] < 0 && [[ord::get_db_block] findNet $net] ne "NULL"} {
                lappend nets $net
            }
        }
    }
    close $assignment
    foreach net $nets {
        gui::highlight_net $net 1
    }
    puts "picture: $spares spares and [llength $nets] nets highlighted"
    save_image -width 2400 -area $::env(PICTURE_AREA) \
        -display_option {Layers/* true} \
        -display_option {Nets/* false} \
        -display_option {{Misc/Highlight selected} true} \
        -display_option {Instances/* true} \
        -display_option {Instances/Physical/* false} \
        $::env(PICTURE)
} elseif {$::env(PICTURE_VIEW) eq "row"} {
    save_image -width 3000 \
        -display_option {Layers/* false} \
        -display_option {Nets/* false} \
        -display_option {Instances/* true} \
        -display_option {Instances/Physical/* false} \
        -display_option {Misc/Regions true} \
        $::env(PICTURE)
} else {
    # Cells are too small to draw over the whole die, so the view holds the centre two tiles.
    set middle [expr {$die_width / 2}]
    save_image -width 2400 -area [list [expr {$middle - 150}] 0 [expr {$middle + 150}] $die_height] \
        -display_option {Layers/* false} \
        -display_option {Nets/* false} \
        -display_option {Instances/* true} \
        -display_option {Instances/Physical/* false} \
        $::env(PICTURE)
}
