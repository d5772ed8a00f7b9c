# PLATFORM
set design kkr_tile
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs $::env(TILE_LEFS)
set ss_libs $::env(TILE_SS_LIBS)
set ff_libs $::env(TILE_FF_LIBS)
set corner_libs [dict create ss $ss_libs tt $::env(TILE_TT_LIBS) ff $ff_libs]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set threads 8

# FLOORPLAN
set core_utilization 0.50
set aspect_ratio 2.0
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M6
set top_signal_layer M6
set clock_wire_layer M5

# PINS
# Edge of each port group; the pass-through band holds frm_in and frm_out.
set pin_edges {frm_in west frm_out east fld_data north fld_valid north}
set edge_pin_layer M3
set pass_band_height 17.5
set pass_pin_layers {M4 M6}
set pass_pin_tracks 2
set centre_group_width 0.10

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.312
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m6_pin_clearance 0.10

# SCAN
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage_pattern {*first_stage*}

# PASS-THROUGH COLUMNS
set column_west_pattern {u_pass_through.frm_stage_west*}
set column_east_pattern {u_pass_through.frm_stage_east*}
set column_west_centre 0.25
set column_east_centre 0.75
set column_width 10.0

# SPARE CELLS
# A cluster of each kind on a grid of columns by rows over the core, which puts every point of the
# core within 19 um of a cluster's centre (doc/floorplan_tile.rst).
set spare_cells {
    INVx2_ASAP7_75t_R 2  BUFx2_ASAP7_75t_R 1  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1  OAI22x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1  OA21x2_ASAP7_75t_R 1  AO22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1  XNOR2x1_ASAP7_75t_R 1  TIEHIx1_ASAP7_75t_R 1  TIELOx1_ASAP7_75t_R 1
}
set spare_flops {{SDFHx1_ASAP7_75t_R clk 2}}
set spare_grid {4 3}

# PLACEMENT
set place_density 0.62
set setup_margin 10

# NEIGHBOUR REGISTERS
set neighbour_port_pattern {xn_data*}
set neighbour_fence_margin 3.0
set neighbour_fence_density 0.6
set neighbour_field_gap 2.0

# CLOCK TREE
# Times in ps. The slew aim is at SS, where the edges are slowest, and sign-off's limit of 60 ps
# holds at TT. The tree is built of LVT buffers, whose stages are about a fifth faster than RVT
# at SS, with leaves of at most the cluster size (left to itself the builder made leaves of
# about 11 registers and one level more). Each cluster size is tried with each buffer list.
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffer_lists {{BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
set cts_cluster_sizes {28 32 36}
set cts_max_skew 60
set cts_max_slew 60

# Input registers are asked to be this much ahead of the others, which the skew limit above
# takes in. Registers on port paths must stay within 47 ps of the mean arrival, and a tree whose
# earliest input register is further ahead than the limit below on estimated wires is refused.
set input_register_lead 34
set port_register_limit 44

set hold_margin 10
set hold_cell_limit 700
set hold_cells {HB4xp67_ASAP7_75t_R}
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_pattern {^(BUF|HB)}

# ROUTE AND FINISH
set route_slack_allowance 20
set eco_input_hold_margin 2            ;# ps asked of the inputs' hold at FF on the routes
# Each Vt flavour in the rows needs its own filler, for the implant.
set fill_cells {}
foreach lef $cell_lefs {
    if {[regexp {_28_([A-Z]+)_1x_} [file tail $lef] -> flavour]} {
        lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
}
set extraction_rules $platform_dir/rcx_patterns.rules
