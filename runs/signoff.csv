name,figure,value
kkr_lane,bench_samples_in_per_cycle,32
kkr_lane,bench_samples_out_per_cycle,16
kkr_lane,bench_steady_cycles,2105
kkr_lane,bench_steady_end_ns,3256.8
kkr_lane,bench_steady_start_ns,1276
kkr_lane,cell_area_um2,6299.64
kkr_lane,core_area_um2,162137
kkr_lane,decimation_balance,0
kkr_lane,die_area_um2,165000
kkr_lane,excepted_endpoints,824
kkr_lane,exceptions,8
kkr_lane,hold_slack_ns,0.01073
kkr_lane,max_delays_ns,0.941
kkr_lane,period_ns,0.941
kkr_lane,power_mw,271.76
kkr_lane,setup_slack_ns,0.018732
kkr_lane,synth_cells,23656
kkr_lane,timed_endpoints,40483
kkr_lane,wire_length_um,1.15251e+06
kkr_tile,bench_samples_in_per_cycle,32
kkr_tile,bench_samples_out_per_cycle,16
kkr_tile,bench_steady_cycles,2105
kkr_tile,bench_steady_end_ns,3256.8
kkr_tile,bench_steady_start_ns,1276
kkr_tile,cell_area_um2,4630.59
kkr_tile,core_area_um2,7712.24
kkr_tile,die_area_um2,8120.48
kkr_tile,excepted_endpoints,0
kkr_tile,exceptions,2
kkr_tile,hold_slack_ns,0.005473
kkr_tile,period_ns,0.941
kkr_tile,power_mw,26.8753
kkr_tile,setup_slack_ns,0.037374
kkr_tile,synth_cells,25961
kkr_tile,timed_endpoints,21532
kkr_tile,wire_length_um,150968
