# PLATFORM
set design kkr_lane
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set threads 4                           ;# every stage at this count, so that a run repeats exactly

# DIE
set die_width 1100.0
set die_height 150.0
set core_margin 1.08
set bump_pitch 50.0
set signal_layers M2-M7
set clock_layers M5-M7                  ;# the tree's trunks run for hundreds of um
set top_signal_layer M7

# TILE ROW
set tile_master kkr_tile
set tile_count 8
set tile_channel_min 6.0
set tile_channel_max 10.0
set tile_grid_x 0.432                   ;# sites, M1, M3 and M5 tracks all repeat here
set tile_grid_y 8.64                    ;# rows, M2, M4 and M6 tracks all repeat here
set tile_halo 1.08
set pin_keepout 3.24                   ;# um beyond the halo, above and below the row, kept free of cells
set tile_clock_slew 40.0                ;# ps at the tiles' clk pins at SS, for their insertion delay
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# BANDS
set south_band 60.48
set north_band_min 19.0

# PINS
set pin_layer_vertical M5
set pin_layer_pitch 0.048
set pin_centre_step 2                   ;# tracks between centre pins
set pin_length 0.3

# POWER GRID
set rail_width 0.018
set band_strap_layer M3                 ;# vertical straps of the bands, on the rails
set band_strap_width 0.090              ;# M3 takes only some widths
set band_strap_spacing 0.072
set band_strap_pitch 5.4                ;# 10.8 left 6.3 mV in M3 at the north band's worst cell (lane-34)
set band_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_offset 0.513
set m6_edge_strap_inset 1.92            ;# um from the core's top edge down to the centre of the last VDD strap
set m8_strap_width 1.9
set m8_strap_spacing 1.0
set m8_strap_pitch 6.0
set m8_strap_offset 1.0
set m9_strap_width 1.9
set m9_strap_spacing 2.2
set m9_strap_pairs 6
set bump_pad 16.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set m8_m9_ohms_per_um 0.0125           ;# kohm per um at 40 nm, as M7; the platform gives none

# SCAN
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage_pattern {*first_stage*}

# SPARE CELLS
# Clusters along the middle of each band, every point of a band within 52 um of a cluster's
# centre (doc/floorplan_lane.rst). The cluster nearest the APB registers, the configuration
# crossing and the bias loop holds more flops of both clocks, and its neighbours pclk flops too.
# Clusters with no register near them hold no flops.
set spare_cells {
    INVx2_ASAP7_75t_R 2  BUFx2_ASAP7_75t_R 1  NAND2x1_ASAP7_75t_R 2  NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1  OAI21x1_ASAP7_75t_R 1  AOI22x1_ASAP7_75t_R 1  OAI22x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1  OA21x2_ASAP7_75t_R 1  AO22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1  XNOR2x1_ASAP7_75t_R 1  TIEHIx1_ASAP7_75t_R 1  TIELOx1_ASAP7_75t_R 1
}
set spare_flops {{SDFHx1_ASAP7_75t_R clk 2}}
set spare_unit_flops {{SDFHx1_ASAP7_75t_R clk 4} {SDFHx1_ASAP7_75t_R pclk 4}}
set spare_neighbour_flops {{SDFHx1_ASAP7_75t_R clk 2} {SDFHx1_ASAP7_75t_R pclk 2}}
set spare_units {u_apb_regs u_config_crossing u_bias_loop}
set spare_clusters_south 13
set spare_clusters_north 11
set spare_flop_register_reach 40.0      ;# um from a cluster's centre to the nearest register, for it to hold flops

# PLACEMENT
set place_density 0.45
set pin_repeater_reach 10.0             ;# um from its pin within which a repeater stays where it is
set pin_repeater_rows 8                 ;# rows, every second one, that the repeaters at the south pins take in turn
set pin_strip_height 4.32               ;# um of rows under the tile row held to a lower density
set pin_strip_density 30               ;# percent of cell area at most in those rows
set cell_padding 1                      ;# sites kept free on each side of a cell
set setup_margin 20
set long_net_span 50.0                  ;# um of pin span above which placement prices a net on long_net_layers
set long_net_layers M4-M7
set weak_repeaters {BUFx2_* BUFx3_* INVx1_* INVx2_* INVx3_*}   ;# kept from placement's repair of slew and load
set grt_setup_margin 10

# CLOCK TREE
# Times in ps. The slew aim is at SS; sign-off's limit of 60 ps holds at TT. Registers on port
# paths must stay within 30 ps of the mean arrival.
set clock_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_sizes {0 30 40 50}     ;# sinks a leaf cluster, 0 the builder's own choice
set tile_register_window 25.0           ;# ps the tiles' registers may stand off the top's mean
set cts_max_skew 30
set cts_max_slew 60
set scan_en_fanout 40                   ;# pins on one net of the scan_en tree, at most
set scan_en_buffer BUFx4_ASAP7_75t_R
set clock_strip_height 8.64             ;# um under the tile row kept free of the tree's cells
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTE AND FINISH
set route_slack_allowance 20
set m2_adjustment 0.15                  ;# share of M2 kept from global routing; M3 keeps 0.20
set upper_adjustment 0.10               ;# share of M4 to the top signal layer kept from global routing
set route_congestion_rounds 100        ;# rounds of the global router against overflow
set route_overflow_allowance 0          ;# tracks of global-route overflow that detailed routing may start from
set route_repair_rounds 4                ;# annealing rounds against overflow, and repairs on the second global route, at most
set extraction_rules $platform_dir/rcx_patterns.rules
set eco_setup_margin 10                 ;# ps aimed for by the repair on the routes
set eco_hold_margin 5
set m8_extraction_ohms_per_um 0.0084    ;# kohm per um, the extraction rules' values
set m9_extraction_ohms_per_um 0.0089

# PLACEMENT GUIDES
# Registers of the paths that cross the row, as patterns on instance names, each with the
# fraction of the tile row that it should stand at and its band. Bits 0 to 15 of the quarter
# sums add tiles 0 to 3, bits 16 to 31 tiles 4 to 7, and bits 0 to 23 of the NCO's relays serve
# tiles 0 to 3, bits 24 to 47 tiles 4 to 7. The exchange's relay groups are found by
# exchange_relay_pattern and placed by their loads (exchange_relay_groups in common.tcl).
set guide_groups {
    wrap_history    {^u_decimator\.g_history\[\d\]\.g_tile\.g_lane\[\d\]\.g_kept\.value\[}        0.50 north
    bias_quarter_0  {^u_bias_loop\.quarter_(sum\[([0-9]|1[0-5])\]|valid\[0\])}                   0.25 south
    bias_quarter_1  {^u_bias_loop\.quarter_(sum\[(1[6-9]|2[0-9]|3[01])\]|valid\[1\])}            0.75 south
    bias_centre     {^u_bias_loop\.(error|accumulator)(\[|_valid)}                              0.50 south
    nco_relay_0     {^u_nco\.relay_(phase|step|freq)\[([0-9]|1[0-9]|2[0-3])\]}                     0.25 south
    nco_relay_1     {^u_nco\.relay_(phase|step|freq)\[(2[4-9]|3[0-9]|4[0-7])\]}                    0.75 south
}
set exchange_relay_pattern {^u_exchange\.g_copy\[(\d)\]\.g_source_tile\[(\d)\]\.g_direction\[(\d)\]\.g_group\.g_lane\[\d\]\.g_relay\.}
set guide_density 0.35
set guide_min_width 5.0
set guide_band_margin 2.0
set guide_pin_clearance 8.0             ;# um kept free of regions along the tile row
set guide_relay_split 0.6               ;# of the way from a relay's source tile to its farthest load
