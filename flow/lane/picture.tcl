source flow/lane/settings.tcl

read_lef $tech_lef
foreach lef $::env(LANE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# grid: tiles and the straps above M6; cells: placed cells and tiles, no wires; row: the whole
# die with the guide regions; strip: the south band's top under tiles 3 and 4, with M4, M5 and
# the cuts between them; routed and routed_middle: the final layout's signal wires; clock: the
# final layout's clock nets alone, with the cells and tiles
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
