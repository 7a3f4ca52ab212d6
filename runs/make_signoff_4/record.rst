Closing make signoff run 4
==========================

``make signoff`` from an empty ``build/`` in a fresh clone, started at commit
``d2aad71`` at 23:36 on 2026-12-22, and resumed at commit ``1c52d27`` at
03:00 on 2026-12-23 after it stopped in the top's ECO stage::

   git clone REPOSITORY && cd CLONE && make signoff     # d2aad71
   git pull && make signoff                             # 1c52d27

The change under test is the non-default rule of ``d2aad71``: the top's upper
clock nets (trunks, spines, lane pair branches and the upper levels of the
register trees) are routed at twice the minimum spacing from the global-route
stage on. Its cause is in ``runs/make_signoff_3/record.rst`` (The cause,
traced after the run).

First run, at d2aad71
---------------------

``summary_first.txt`` is the driver's summary. The lane and every stage of the
top through its final report were built from empty and passed; the lane's
netlist and the top's placed database were identical, byte for byte, to those
of ``runs/make_signoff_2`` and ``runs/make_signoff_3`` (md5 of ``6_final.v``
and ``3_place.odb``). ``SIGNOFF PASS meq_lane: 28 passed`` with the release
bars. The top's global route had no overflow; the balance predicted 54.0 to
55.1 ps of margin for the four lane pairs before the spread s (about 42 ps
at SS) is taken off, against 42.9 to 48.0 ps in ``runs/make_signoff_3``.
Detailed routing took 64 minutes (19 in ``runs/make_signoff_3``): 12,240
violations after the first pass, and nine passes to reach none.

The routed top before the ECO stage keeps the lane clock budget at SS and FF
(``lane_budget_before_eco.slow.txt``, ``.fast.txt``, by hand with
``scripts/lane_clock_budget.tcl`` on the final stage's ``6_final.v`` and
``6_final_route.spef``). The least room is on ``clk_core`` to ``clk_half``:
setup 65.3 ps against 80 at SS, 39.0 against 50 at FF. The trunks' coupling
share fell from 67 to 78% to 32 to 39% (``trunk_coupling.txt``), and the lanes'
clock pins see ``clk_core`` 38 to 46 ps earlier than the routed top of
``runs/make_signoff_3`` before its ECO stage (late arrival 294 to 296 ps at
SS, against 333 to 341).

The ECO stage then stopped in its detailed route, in the fast shift session::

   [ERROR DRT-1231] Pin u_combine/hold_data\[57\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 189 DRT-1231

on a net that the ECO had not touched. Commit ``1c52d27`` destroys every
signal net's wires ahead of the ECO's detailed route and keeps their guides
(``flow/meq_top/eco_top.tcl``, around ``flow/meq_top/eco.tcl``, so that the
lane's ECO stage, which runs ``eco.tcl``, is unchanged). The router had routed
the whole top again in the ECO stage before too (``runs/make_signoff_3``).

Resumed run, at 1c52d27
-----------------------

The stamps kept the lane and the top through its final stage; the top's ECO
stage ran again from the routed database. Its first round added 254 cells
(95 in the slow functional session, 70 in the fast functional one and 89 in
the fast shift one) and routed with no violation after nine passes, 34,402
signal nets from their guides. On its extraction the lane clock budget holds
at SS and FF (``lane_budget_eco_round1.slow.txt``, ``.fast.txt``, by hand as
above), and no lane pin's clock arrival moved by more than 1.7 ps at SS and
1.6 ps at FF from the routed top before the ECO stage (15 to 17 ps in
``runs/make_signoff_3``). The stage's check then found hold at FF 3.8 ps in
func and shift, short of its 5 ps margin, and started a second round.

Result
------

``summary.txt`` is the driver's summary of the resumed run: **all 14 steps
passed** (started 03:00:31, ended 05:40:33 on 2026-12-23). ``stages.txt``
lists the stages of both invocations.

================== ==================================================================
Step               Result
================== ==================================================================
lane flow          39.2 min in the first run (``stages.txt``); up to date when resumed
top flow           first run: synthesis to the final stage 136.1 min, detailed route
                   64.8; resumed: ECO stage 134.7 min in two rounds (the first
                   round's check read 3.8 ps of hold at FF, short of its 5 ps margin)
lane sign-off      ``SIGNOFF PASS meq_lane: 28 passed``, release bars
                   (``signoff_lane.txt``): setup +26.8 ps, hold +10.9 ps
top sign-off       ``SIGNOFF PASS meq_top: 30 passed``, release bars, record check 20
                   of 20, DRC in 1,321 s (``signoff_top.txt``): setup +11.8 ps at SS,
                   hold +14.3 ps, 4,252.1 um2 of the top's own cells, 136.65 mW,
                   static IR drop VDD 1.22%, VSS 1.02% (limit 2%)
flat timing        passes in func and shift at SS and FF at both levels, every
                   register measured (``flat_slack.txt``): top func setup +11.8 ps
                   at SS, hold +10.9 ps at FF; shift hold +7.7 ps at FF
clock table        every limit met (``clock_table.rst``): latest register at SS
                   507.6 ps (``clk_core``), 516.0 (``clk_half``), 513.1
                   (``clk_qtr``); skew within a clock at most 63.0 ps (SS) and
                   44.3 ps (FF); crossing pairs -48.3 to +37.0 ps (SS), -29.0 to
                   +28.4 ps (FF)
lane clock budget  passes at SS and FF on the final database (``lane_budget.slow.rpt``,
                   ``lane_budget.fast.rpt``)
scan flush, reset simulation, measurements, views
                   pass; the top has 32,775 routed standard cells of its own, SLVT
                   21.35% (``measure_top.txt``), widest channel 11.988 um
================== ==================================================================

This is not one uninterrupted ``make signoff`` from an empty ``build/`` at one
commit: the run from empty at ``d2aad71`` stopped in the top's ECO stage, and
the second invocation at ``1c52d27`` ran that stage and everything after it
again, as the driver's stamps decide. Between the two commits only the top's
ECO stage changed (``flow/meq_top/eco_top.tcl`` and its rule), and that stage
ran in full. A run from an empty ``build/`` at ``1c52d27`` without a stop was
not made; from the stage times above it would take about 5 hours.

The picture ``top_final.png`` was made afterwards from the final database of
this run by ``make top-final-picture``.
