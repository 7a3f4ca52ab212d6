kind,flow_pair,start_to_end,buffers,area_um2
"port","clk_half -> clk_half","port axi_araddr -> register D",48,3.4992
"port","clk_half -> clk_half","port axi_arvalid -> register D",2,0.1458
"port","clk_half -> clk_half","port axi_awaddr -> register D",47,3.4263
"port","clk_half -> clk_half","port axi_awvalid -> register D",3,0.2187
"port","clk_half -> clk_half","port axi_bready -> register D",2,0.1458
"port","clk_half -> clk_half","port axi_rready -> register D",3,0.2187
"port","clk_half -> clk_half","port axi_wdata -> register D",82,5.9778
"port","clk_half -> clk_half","port axi_wstrb -> register D",11,0.8019
"port","clk_half -> clk_half","port axi_wvalid -> register D",2,0.1458
"SRAM","clk_half -> clk_qtr","register QN -> sram wd_in",70,5.1030
"SRAM","clk_qtr -> clk_qtr","register QN -> sram addr_in",8,0.5832
"SRAM","clk_qtr -> clk_qtr","register QN -> sram ce_in",3,0.2187
"SRAM","clk_qtr -> clk_qtr","register QN -> sram wd_in",1002,73.0458
"lane output to top register","clk_core -> clk_core","lane ps_data -> register D",2,0.1458
"scan chain","clk_core -> clk_core","register QN -> register SI",189,13.7781
"scan chain","clk_half -> clk_half","register QN -> register SI",46,3.3534
"scan chain","clk_qtr -> clk_qtr","register QN -> register SI",58,4.2282
"top register to top register","clk_core -> clk_core","register QN -> register D",2,0.1458
"top register to top register","clk_core -> clk_qtr","register QN -> register D",682,49.7178
"top register to top register","clk_half -> clk_qtr","register QN -> register D",11,0.8019
"top register to top register","clk_qtr -> clk_half","register QN -> register D",13,0.9477
