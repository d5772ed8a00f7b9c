# CLOCKS
set clock_period 941
set apb_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Functional mode: scan_en low opens the scan muxes to D and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/kkr_lane.common.sdc
