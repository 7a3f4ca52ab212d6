Lane route 4
============

The lane rebuilt from the clock-tree stage with the lane clock budget
(commit e50f136: ``constraints/meq_lane.clock_budget.tcl`` added to the
functional constraints as inter-clock uncertainty; design plan, Clock tree,
Budget at the lane pins). Placement is that of ``runs/lane_route_3``: the
budget changes inter-clock uncertainty, which the flow first uses in the
repair after the tree, and the placed database of route 3 was copied into a
work folder of its own (``build/flow/lane_b``). The stages were run with the
ORFS commands of the lane's rules, on eight threads::

   make -f $FLOW_HOME/Makefile ... WORK_HOME=build/flow/lane_b do-cts
   ... do-grt
   ... do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   ... do-finish do-gds
   ... run RUN_SCRIPT=flow/meq_lane/route_report.tcl (slow, fast)
   ... run RUN_SCRIPT=flow/common/abstract.tcl (slow, typical, fast)

(``...`` stands for the same ``make`` command line with ``NUM_CORES=8``, the
project's ``DONT_USE_CELLS`` and ``DESIGN_CONFIG=flow/meq_lane/config.mk``.)

Tree step: with the budget, 813 hold endpoints (the clock crossings) failed
before repair, and ``repair_timing`` inserted 1,480 hold buffers
(``RSZ-0032``); after it the flow's worst setup slack was +15.1 ps and worst
hold slack +15.0 ps on both corners together. Global route added 26 more hold
buffers. Detailed routing ended with no violation (9,228 after the first
pass, ``DRT-0199 Number of violations = 0`` after the last), in 42 minutes.

Routed lane (``route_report_slow.txt``, ``route_report_fast.txt``; the flow's
report loads both corners' budget as the larger of the two): 42,619 cells
(LVT 15.7%, RVT 56.2%, SLVT 28.1%), 59% utilization; worst setup +17.1 ps at
SS (``clk_core``, was +39.7 in route 3), worst hold +6.3 ps at FF
(``clk_core`` to ``clk_qtr`` with the slow corner's 50 ps budget). Mean
insertion at SS 228.5 / 238.6 / 236.8 ps (``clk_core`` / ``clk_half`` /
``clk_qtr``), within 0.6 ps of route 3; the LEF is identical to route 3's.

Sign-off (``signoff run signoff/meq_lane.toml -D lane=build/flow/lane_b
--out build/signoff/lane_b -j 4 --record``, excerpt in ``signoff.txt``):
``SIGNOFF FAIL meq_lane``, 26 checks passed, electrical failed. Slack passes
in both modes at every corner with the per-corner budget (setup +17.1 ps,
hold +11.5 ps). Electrical: slew over 320 ps on 11 pins at SS, 27 at TT and
31 at FF, worst 325.6 / 331.8 / 350.2 ps at the SE pins of ``u_cfg/offset[8]``
and ``[9]``, on the scan enable's fanout. The global-route stage's repair had
found 4 slew violations on its estimate with its 20% margin and left these
nets; the hold buffers of the budget moved cells in ``u_cfg`` and lengthened
the enable's branches there.

Cause and fix: the estimate at global route reads these nets more than 20%
under the extracted slew. The lane's repair at global route now keeps a 30%
margin (``flow/meq_lane/config.mk``), and the lane is routed again from the
global-route stage on the same tree (``runs/lane_route_5``).
