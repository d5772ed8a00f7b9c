source flow/lane/common.tcl

set ::clock_tree_built 1
open_corners {ss tt ff}
set_propagated_clock [all_clocks]
wire_models
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
}
report_clock_figures {ss tt ff} clock_final.rpt
