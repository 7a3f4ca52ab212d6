name,figure,value
meq_lane,cell_area_um2,5340.68
meq_lane,core_area_um2,9184.96
meq_lane,die_area_um2,9629.94
meq_lane,excepted_endpoints,0
meq_lane,exceptions,4
meq_lane,hold_slack_ns,0.01171
meq_lane,period_ns,1
meq_lane,power_mw,11.2113
meq_lane,setup_slack_ns,0.039749
meq_lane,synth_cells,42724
meq_lane,timed_endpoints,12518
meq_lane,wire_length_um,148699
