Lane route 5
============

The lane of ``runs/lane_route_4`` routed again from the global-route stage,
on the same tree, with the repair at global route keeping a 30% slew margin
in place of 20% (``flow/meq_lane/config.mk`` of commit b73d6fa).
Commands as in route 4, in the work folder ``build/flow/lane_c`` (taken as
``build/flow/meq_lane`` once routed), on six threads::

   make -f $FLOW_HOME/Makefile ... WORK_HOME=build/flow/lane_c do-grt
   ... do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   ... do-finish do-gds
   ... run RUN_SCRIPT=flow/meq_lane/route_report.tcl (slow, fast)
   ... run RUN_SCRIPT=flow/common/abstract.tcl (slow, typical, fast)

Global route's repair found 8 slew violations on its estimate (4 in route 4)
and inserted 13 buffers in 8 nets. Detailed routing ended with no violation
(9,265 after the first pass).

Sign-off was started (``signoff run signoff/meq_lane.toml --out
build/signoff/meq_lane -j 4 --record``) and stopped after its timing groups,
since electrical failed again (``signoff_partial.txt``): slew over 320 ps on
29 pins at SS, 31 at TT and 32 at FF, worst 345.9 / 353.0 / 373.0 ps, at the
same SE pins of ``u_cfg``. Slack passed in both modes at every corner.

Cause, read from the routed lane at FF with its extracted parasitics: the
pins are the 67 loads of ``net3075``, driven by one ``BUFx16f`` (output slew
19.6 ps) over a 17 x 23 um cluster of ``u_cfg`` registers. The net's wire has
5.8 kOhm of resistance in its tree, and 75 to 90 fF of pin capacitance hang
on it, so the far pins see the wire's RC, not the driver. The net is the
scan enable's branch that setup repair at the tree step and at global route
restructured (``rebuffer`` and ``clone`` cells on its loads): the flow's
constraints time ``scan_en`` on ``clk_core`` with a 500 ps input delay, which
the enable's tree misses by up to 55 ps there. The estimate at global route
reads the net well under the limit, so no margin on that estimate finds it.
A wider margin is therefore no fix; the routed lane is mended by the ECO
stage on its extracted parasitics (``runs/lane_eco_1``).
