name,figure,value
ifm_lane,bench_latency_cycles,14
ifm_lane,bench_throughput_gbps,1700.32
ifm_lane,cell_area_um2,2883.97
ifm_lane,core_area_um2,6262.4
ifm_lane,die_area_um2,6438.53
ifm_lane,excepted_endpoints,0
ifm_lane,exceptions,4
ifm_lane,hold_slack_ns,0.003288
ifm_lane,period_ns,0.941
ifm_lane,power_mw,43.3272
ifm_lane,setup_slack_ns,0.003655
ifm_lane,synth_cells,17110
ifm_lane,timed_endpoints,12792
ifm_lane,wire_length_um,138858
ifm_top,bench_latency_cycles,14
ifm_top,bench_throughput_gbps,1700.32
ifm_top,cell_area_um2,17991.2
ifm_top,core_area_um2,131673
ifm_top,die_area_um2,133278
ifm_top,excepted_endpoints,8504
ifm_top,exceptions,16
ifm_top,hold_slack_ns,0.000479
ifm_top,max_delays_ns,0.941
ifm_top,period_ns,0.941
ifm_top,power_mw,441.685
ifm_top,setup_slack_ns,0.000307
ifm_top,synth_cells,38903
ifm_top,timed_endpoints,51428
ifm_top,wire_length_um,2.23435e+06
