# CLOCKS
# Both chains shift at 100 MHz on their own clocks.
set clock_period 10000
set apb_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Shift mode: scan_en high selects SI on every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/kkr_lane.common.sdc
