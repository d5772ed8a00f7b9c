# CLOCK MARGINS
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the lane's own registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# SAMPLES
set_input_delay {*}$core_outside -max 424 [get_ports {adc_data* adc_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {adc_data* adc_valid}]

# FIELD
set_output_delay {*}$core_outside -max 376 [get_ports {fld_data* fld_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {fld_data* fld_valid}]

# PASS-THROUGH
set_input_delay {*}$core_outside -max 470 [get_ports {frm_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {frm_in*}]
set_output_delay {*}$core_outside -max 470 [get_ports {frm_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {frm_out*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on pclk. Each end gets half of its clock's period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $clock_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $clock_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Configuration, readback and the live bias cross through
# request and acknowledge handshakes into two-flop synchronizers, so each crossing needs only
# a bound on its wire and logic delay, one core period, and no hold check.

# Core to APB: acknowledge, readback and live bias into the pclk synchronizers.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks pclk]
# APB to core: request and configuration into the clk synchronizers.
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between unrelated clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between unrelated clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and presetn are asynchronous at the ports and enter only the first stage of their own
# domain's synchronizer, so they are bounded like a crossing. The port delays only give the
# timer a launch on the synchronizer's clock; the bound is the max delay.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Bound on the wire from each reset port to its synchronizer's first stage.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n presetn}]
# The synchronizer's first stage takes the reset edge at any time, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]
