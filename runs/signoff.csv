name,figure,value
kkr_lane,bench_samples_in_per_cycle,32
kkr_lane,bench_samples_out_per_cycle,16
kkr_lane,bench_steady_cycles,1899
kkr_lane,bench_steady_end_ns,2968.9
kkr_lane,bench_steady_start_ns,1181.9
kkr_lane,cell_area_um2,5647.23
kkr_lane,core_area_um2,162137
kkr_lane,decimation_balance,0
kkr_lane,die_area_um2,165000
kkr_lane,excepted_endpoints,836
kkr_lane,exceptions,8
kkr_lane,hold_slack_ns,0.009915
kkr_lane,max_delays_ns,0.941
kkr_lane,period_ns,0.941
kkr_lane,power_mw,275.824
kkr_lane,setup_slack_ns,0.044211
kkr_lane,synth_cells,23543
kkr_lane,timed_endpoints,40587
kkr_lane,wire_length_um,1.15658e+06
kkr_tile,bench_samples_in_per_cycle,32
kkr_tile,bench_samples_out_per_cycle,16
kkr_tile,bench_steady_cycles,1899
kkr_tile,bench_steady_end_ns,2968.9
kkr_tile,bench_steady_start_ns,1181.9
kkr_tile,cell_area_um2,4526.89
kkr_tile,core_area_um2,7712.24
kkr_tile,die_area_um2,8120.48
kkr_tile,excepted_endpoints,0
kkr_tile,exceptions,2
kkr_tile,hold_slack_ns,0.003435
kkr_tile,period_ns,0.941
kkr_tile,power_mw,27.6526
kkr_tile,setup_slack_ns,0.034502
kkr_tile,synth_cells,25961
kkr_tile,timed_endpoints,21580
kkr_tile,wire_length_um,148323
