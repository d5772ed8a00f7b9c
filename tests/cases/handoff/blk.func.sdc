# CLOCKS
set clock_period 1000
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_en]

source tests/cases/handoff/blk.common.sdc
