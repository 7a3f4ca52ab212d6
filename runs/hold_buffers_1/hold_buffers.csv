kind,flow_pair,func_pair,shift_pair,buffers,tree_step,global_route,area_um2,flow_worst_path_slack_ps,flow_worst_slack_without_buffers_ps,hold_buffers_on_path,func_worst_endpoint_slack_ps,func_worst_path_slack_ps,shift_worst_endpoint_slack_ps,shift_worst_path_slack_ps,launch_ff_ps,capture_ff_ps,launch_ss_ps,capture_ss_ps
"port","clk_half -> clk_half","clk_half -> clk_half","not timed",200,199,1,14.5800,11.9,-26.9,3.0,11.9,11.9,,,,337.3,,524.3
"SRAM","clk_half -> clk_qtr","clk_half -> clk_qtr","not timed",70,70,0,5.1030,-3.0,-42.7,2.5,-3.8,-3.0,,,331.6,356.6,518.8,548.8
"SRAM","clk_qtr -> clk_qtr","clk_qtr -> clk_qtr","not timed",1013,1001,12,73.8477,12.3,-35.7,2.9,4.2,12.3,,,335.5,341.5,519.1,527.0
"lane output to top register","clk_core -> clk_core","clk_core -> clk_core","not timed",2,0,2,0.1458,41.6,27.4,1.0,32.5,41.6,,,341.8,332.7,538.5,525.2
"scan chain","clk_core -> clk_core","clk_core -> clk_core","not timed",189,163,26,13.7781,11.5,-18.1,1.3,11.5,11.5,,,328.0,329.2,515.4,517.2
"scan chain","clk_half -> clk_half","clk_half -> clk_half","not timed",46,42,4,3.3534,18.6,-9.9,1.1,18.6,18.6,,,333.4,335.8,522.3,525.1
"scan chain","clk_qtr -> clk_qtr","clk_qtr -> clk_qtr","not timed",58,47,11,4.2282,19.4,-13.9,1.6,19.4,19.4,,,343.3,345.5,532.3,535.4
"top register to top register","clk_core -> clk_core","clk_core -> clk_core","not timed",2,2,0,0.1458,18.3,1.7,1.0,18.3,18.3,,,326.6,324.0,514.4,509.6
"top register to top register","clk_core -> clk_qtr","clk_core -> clk_qtr","not timed",682,681,1,49.7178,5.8,-28.6,2.3,5.8,5.8,,,328.2,334.7,514.8,520.2
"top register to top register","clk_half -> clk_qtr","clk_half -> clk_qtr","not timed",11,2,9,0.8019,-7.2,-25.5,1.2,-7.2,-7.2,,,326.2,353.5,519.9,553.3
"top register to top register","clk_qtr -> clk_half","clk_qtr -> clk_half","not timed",13,11,2,0.9477,33.7,0.0,2.5,33.7,33.7,,,348.8,339.2,541.0,527.2
