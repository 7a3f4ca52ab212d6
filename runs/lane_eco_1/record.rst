Lane ECO 1
==========

The ECO stage on the routed lane of ``runs/lane_route_5`` (commit 1409f9f:
``lane-eco`` in the Makefile runs ``flow/meq_top/eco.tcl`` on the lane), run
with the stage's commands on eight threads::

   make -f $FLOW_HOME/Makefile ... WORK_HOME=build/flow/meq_lane run RUN_SCRIPT=flow/meq_top/eco.tcl \
     RUN_LOG_NAME_STEM=6_eco_slow CORNERS=slow ECO_REPAIR_DESIGN=1 ECO_SETUP=1 ECO_ROUTE=1 \
     ECO_IN=6_1_eco_in.odb ECO_OUT=6_1_eco_out.odb ECO_SPEF=.../6_final_route.spef ECO_SDC=constraints/meq_lane.flow.sdc
   ... do-6_report do-gds
   ... run RUN_SCRIPT=flow/meq_lane/route_report.tcl (slow, fast)
   ... run RUN_SCRIPT=flow/common/abstract.tcl (slow, typical, fast)

The session read the routed database with the final stage's extraction at
the slow corner, with the flow's constraints (``scan_en`` and ``scan_mode``
free, the enable timed on ``clk_core``). Before repair (``eco_before.txt``):
29 SE pins of ``u_cfg`` over the 320 ps slew limit (worst 345.9 ps), worst
setup -16.1 ps on 55 scan-enable endpoints, worst hold +28.3 ps.
``repair_design`` on the extracted parasitics found the 2 nets and put one
buffer in each; ``repair_timing -setup`` brought the flow's setup to +0.5 ps;
3 cells were added and 7 nets routed again. Detailed routing ended with no
violation.

After the ECO (``route_report_slow.txt``, ``route_report_fast.txt``, the
flow's report with the larger of the two corners' budget): 42,628 cells
(LVT 15.7%, RVT 56.2%, SLVT 28.1%); setup +22.0 ps at SS, hold +5.5 ps at FF
(``clk_core`` to ``clk_qtr`` with the slow corner's 50 ps budget); mean
insertion at SS 229.3 / 237.4 ps (``clk_core`` / ``clk_half``). OpenSTA on the
final netlist and parasitics with the functional constraints finds no slew or
capacitance violation at SS or FF (``report_check_types -max_slew
-max_capacitance -violators`` prints nothing).

The lane's sign-off on this database is ``runs/signoff_lane_3``.
