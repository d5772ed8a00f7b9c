# CLOCK MARGINS
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays are the share of the period spent outside the tile, counted from the mean clock
# arrival at the tile's registers. The shares are derived in the tile floorplan notes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set edge_share 0.65
set pass_share 0.50

proc budget_inputs {outside share ports} {
    set delay [expr {$share * $::clock_period}]
    set_input_delay {*}$outside -max $delay $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {outside share ports} {
    set delay [expr {$share * $::clock_period}]
    set_output_delay {*}$outside -max $delay $ports
    set_output_delay {*}$outside -min 0 $ports
}

# SAMPLES
budget_inputs $outside $edge_share [get_ports {adc_data* adc_valid}]

# EXCHANGE
budget_outputs $outside $edge_share [get_ports {xo_data* xo_valid}]
budget_inputs $outside $edge_share [get_ports {xn_data* xn_valid}]

# BIAS LOOP
budget_outputs $outside $edge_share [get_ports {bsum_data* bsum_valid}]
budget_inputs $outside $edge_share [get_ports {bias_data*}]

# NCO
budget_inputs $outside $edge_share [get_ports {nco_phase* nco_freq*}]

# RESET AND SCAN
budget_inputs $outside $edge_share [get_ports {rst_n scan_en scan_in*}]
budget_outputs $outside $edge_share [get_ports {scan_out*}]

# FIELD
budget_outputs $outside $edge_share [get_ports {fld_data* fld_valid}]

# PASS-THROUGH
# frm_in and frm_out are the only ports without an edge register. The period between tile A's
# east column and tile B's west column is split in halves, one for each tile.
budget_inputs $outside $pass_share [get_ports {frm_in*}]
budget_outputs $outside $pass_share [get_ports {frm_out*}]
