name,figure,value
meq_lane,cell_area_um2,5412.27
meq_lane,core_area_um2,9184.96
meq_lane,die_area_um2,9629.94
meq_lane,excepted_endpoints,0
meq_lane,exceptions,4
meq_lane,hold_slack_ns,0.01293
meq_lane,period_ns,1
meq_lane,power_mw,11.2367
meq_lane,setup_slack_ns,0.021998
meq_lane,synth_cells,42724
meq_lane,timed_endpoints,12518
meq_lane,wire_length_um,149782
meq_top,bench_in_gsps,8
meq_top,bench_loop_cycles,30
meq_top,bench_out_gsps,4
meq_top,bench_steady_from_ns,13026
meq_top,bench_steady_to_ns,17122
meq_top,cell_area_um2,4274.29
meq_top,core_area_um2,127135
meq_top,die_area_um2,127135
meq_top,excepted_endpoints,24
meq_top,exceptions,8
meq_top,hold_slack_ns,0.014751
meq_top,max_delays_ns,0.5
meq_top,period_ns,1
meq_top,power_mw,136.845
meq_top,setup_slack_ns,0.010742
meq_top,synth_cells,26210
meq_top,timed_endpoints,15231
meq_top,wire_length_um,569653
