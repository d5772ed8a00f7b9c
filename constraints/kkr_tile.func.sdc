# CLOCK
set clock_period 941
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Functional mode: scan_en low opens the scan muxes to D and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/kkr_tile.common.sdc
