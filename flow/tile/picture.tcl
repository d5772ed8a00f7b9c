source flow/tile/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells and fences only, no wires or straps
save_image -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Regions true} \
    $::env(PICTURE)
