Top route 4
===========

The top routed again from its placement (``runs/top_place_7``, the placed
database copied into a work folder of its own, ``build/flow/top_b``, taken as
``build/flow/meq_top`` once routed), with:

- the broadcast buses' repeaters (commit 024a320,
  ``flow/meq_top/bus_repeaters.tcl``, sourced ahead of the clock trunks):
  144 broadcast lane pins, 576 pair buffers added, 172 placement buffers
  removed (``FLW-0874``);
- the last global-route session repairing slew on its own routes (024a320);
- the ECO stage (commits aa23242 and earlier: one detailed route for its
  sessions, slew and setup in the slow session, hold in the fast one);
- the lane of ``runs/lane_route_4`` (views copied before the global-route
  stage; the tree step had used the views of ``runs/lane_route_3``, whose
  LEF is identical and whose insertion differs by under 1 ps), and for the
  final report, GDS and sign-off the lane of ``runs/lane_eco_1``.

The stages were run with the ORFS commands of the top's rules (``make -f
$FLOW_HOME/Makefile ... WORK_HOME=build/flow/top_b`` with the lane views of
``build/flow/top_b/lane``): ``do-4_1_cts`` and the two hold sessions on six
threads, ``do-grt``, the balance session and the two hold sessions on eight,
``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc`` and ``do-finish
do-gds`` on eight, and the ECO sessions and final report on twelve.

Tree step (70 min for ``4_1_cts``): the trunks and taps as in route 3 (26
register nets), the balance to 500 ps at SS, hold at FF -18.7 ps on 805
endpoints before repair, 2,183 hold cells after (+10.4 ps), none at SS;
setup -13.0 ps after the slow session (+0.1 in ``runs/top_cts_5``).

Global-route stage: no overflow (``Total ... 0 / 0 / 0``). The stage's
repair found 317 slew violations and inserted 531 buffers in 313 nets (151
and 169 in route 3: the pair buffers' 147 um hops read slow on the
estimate). The balance on the global routes put 171 delay buffers in and
left the branches 505.8 to 532.3 ps (target 520). Hold at FF: 157 endpoints
failing by at most 0.9 ps, 159 cells, then +15.0 ps. The last session
repaired slew on its own routes (103 violations, 144 buffers), then setup
(382 endpoints, worst -106.5 ps before, -39.2 ps after, on the global
routes' estimate); hold at SS +39.2 ps. The worst setup paths ran from the
core reset register at the west end through the four pair buffers of
``rst_core_n`` to lanes 6 and 7, and into ``u_error``; with placement
parasitics the same database met setup (+3.4 ps), so detailed routing was
started, and the ECO stage was left to judge the routed database.

Detailed route: 10,852 violations after the first pass, none after the
tenth (``DRT-0199``), 82 minutes on eight threads beside the lane's route.

Routed database before the ECO, on its own extraction: setup -4.3 ps at SS,
hold -15.2 ps at FF (flow constraints), and slew over 320 ps at seven
broadcast pair buffers' inputs (worst 363.4 ps at
``bcast_err_data_11_p0_buf/A``). The lane clock budget holds at every lane at
SS and FF (``scripts/lane_clock_budget.tcl`` on this database:
``lane_budget_before_eco.slow.rpt`` and ``.fast.rpt``; worst 71.7 ps of
setup and of hold at SS against 80, 43.7 / 42.6 ps at FF against 50).

ECO stage: the slow session repaired 127 slew violations with 123 buffers and
setup to +0.9 ps (13 endpoints), without routing; the fast session repaired
hold to +15.0 ps with 410 cells and routed once.

Sign-off of the result: ``runs/signoff_top_4``. The ECO stage took 2
minutes for its slow session, 49 minutes for the fast session with its
detailed route (twelve threads, beside the lane's ECO and sign-off), and 9
minutes for the final report and GDS (times from the run's log).

Cells (sign-off's figures): 26,210 synthesized; cell area 4,259.9 um2;
wire length 569,770 um; power 136.84 mW. The project's measurement of the
final database (``measure.txt``, ``scripts/measure.tcl``): 32,967 standard
cells of the top's own (31,427 in route 3), LVT 24.8%, RVT 54.1%, SLVT 21.1%
(limit 35%); every channel between macros within 11.988 um (limit 12).
Scan flush of the final netlist with the lane's linked in (``make
scan-flush-top``, ``scan_flush.txt``): 36 chains, 27,077 flip-flops, 1,173
shift cycles, 0 failing.

Open from this run, for the next rebuild:

- the chain of pair buffers puts the farthest lane of ``rst_core_n`` four
  BUFx4 and 440 um from the core reset register at the west end; flat timing
  of this top misses setup by 17.5 ps on that path into lane 6
  (``runs/flat_top_5``), which the lane's Liberty view at its pin does not
  show to sign-off. A stronger pair buffer for the resets, or their source
  at the row's centre, is the fix to try;
- seven pair buffers' inputs read 320 to 363 ps of slew after extraction
  before the ECO mended them: the hops from a source at one end are long
  for BUFx4 on the layers the router gives them.
