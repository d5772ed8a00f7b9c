# CLOCK
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Shift mode: scan_en high selects SI on every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/kkr_tile.common.sdc
