# CLOCK MARGINS
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -late -cell_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc budget_inputs {outside share ports} {
    set_input_delay {*}$outside -max [expr {$share * $::clock_period}] $ports
    set_input_delay {*}$outside -min 15 $ports
}

# INPUTS
budget_inputs $outside 0.65 [get_ports {a[0] a[1]}]

# OUTPUTS
set_output_delay {*}$outside -max 400 [get_ports y*]
set_output_delay {*}$outside -min 0 [get_ports y*]

# RESET
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
