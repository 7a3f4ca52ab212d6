Lane route 3
============

The lane rebuilt from an empty build folder, from synthesis to GDS and its
views, with the RTL of commit 6130c59 and the flow of commit 69749aa (the
clock-tree hook's shared procedures moved to ``flow/common/clock_tools.tcl``
unchanged; the run picked up the moved file)::

   make lane-abstract NUM_CORES=8
   make lane-route-report NUM_CORES=3

The settings are those of ``runs/lane_route_2``. Detailed routing ended with
no violation (``DRT-0199 Number of violations = 0``). Placement now ran on
eight threads where routes 1 and 2 placed on six, so the placement differs and
the worst setup slack moved from +35.1 ps to +39.7 ps.

=====================================  =========  =========
figure                                 SS         FF
=====================================  =========  =========
worst setup slack, func                +39.7 ps   +145.0 ps
worst hold slack, func                 +27.1 ps   +11.7 ps
``clk_core`` insertion, mean           227.9 ps   136.5 ps
``clk_half`` insertion, mean           238.7 ps   143.7 ps
``clk_qtr`` insertion, mean            236.8 ps   137.6 ps
worst crossing pair offset             18.2 ps    12.1 ps
=====================================  =========  =========

The route report writes the mean insertion per clock beside the lane's views
(``meq_lane_slow.insertion`` and ``meq_lane_fast.insertion``), and the top's
clock tree balances its registers against those figures. The report excerpts
are ``route_report_slow.txt`` and ``route_report_fast.txt``; cells by Vt:
41,701 cells, SLVT 28.6%.
