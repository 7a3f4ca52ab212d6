Closing make signoff run 3
==========================

``make signoff`` in the build folder of ``runs/make_signoff_2``, at commit
``7edad1b``, started at 20:49 and ended at 22:34 on 2026-12-22. Only the top's
clock balance at global route had changed (``flow/meq_top/clock_balance_grt.tcl``),
so the stamps kept the lane and the top through its clock tree, and the run
rebuilt the top from its global-route stage::

   git pull && make signoff

Result
------

``summary.txt`` is the driver's summary: 12 of 14 steps passed.

================== ==================================================================
Step               Result
================== ==================================================================
top flow           81.8 min: global route 27.7, detailed route 19.9, final report
                   6.1, ECO stage 28.0 (one round; its check found nothing short of
                   5 ps)
lane sign-off      ``SIGNOFF PASS meq_lane: 28 passed``, release bars (same lane)
top sign-off       ``SIGNOFF PASS meq_top: 30 passed``, release bars, record check 20
                   of 20 (``signoff_top.txt``): setup +13.6 ps at SS, hold +10.8 ps
flat timing, lane  passes
flat timing, top   **missed**: every path passes in func and shift at SS and FF
                   (``flat_slack.txt``), but the clock table's crossing skew from
                   ``clk_qtr`` to ``clk_core`` is -61.8 ps at SS against 60 ps
                   (``clock_table.rst``)
lane clock budget  **missed**: 4 lane clock pairs at SS (by up to 0.2 ps) and 12 at
                   FF (by up to 4.8 ps), at lanes 0 and 1, ``clk_half`` against
                   ``clk_core`` and ``clk_qtr`` (``lane_budget.slow.rpt``,
                   ``lane_budget.fast.rpt``)
scan flush, reset simulation, measurements, views
                   pass
================== ==================================================================

The balance
-----------

``balance.txt`` holds the balance's lines. For each lane pair it chose one
``clk_qtr`` delay buffer and, for lanes 0 to 3, one ``clk_half`` delay
buffer. From the last round's arrivals on the global route's estimate, the
smallest margin to the three windows before s is taken off comes to 42.9 to
48.0 ps (computed here from ``balance.txt``; the budget holds where it
exceeds s, about 42 ps at SS). One BUFx6f delay buffer at a pair's trunk
buffer gave 13 ps for ``clk_half`` and 29 to 34 ps for ``clk_qtr`` on the
estimate; in the first try's balance the ``clk_qtr`` trunk's estimate had
moved by up to 22 ps between reroutes with no buffer changed.

The routed top before the ECO stage kept the budget at both corners. Run by
hand with ``scripts/lane_clock_budget.tcl`` on the final stage's netlist and
parasitics (``lane_budget_before_eco.slow.txt``, ``.fast.txt``), it passed at
SS and FF, with at least 10.5 ps to spare at SS.

The ECO stage then moved the lanes' clock pins: at SS ``clk_half`` at lane 0
arrived 15.3 ps earlier (late 315.4 to 300.1 ps), and ``clk_core`` at lane 7
11.2 ps earlier, with the same clock cells in the netlist before and after
(compared by instance name and cell). The ECO's last session routes the whole
top again from its guides, which takes the clock nets' detailed routes with
it; whether that or something else moved the arrivals was not traced. The
same ECO moved ``clk_qtr`` to ``clk_core`` crossing skew past 60 ps at SS.
The ECO added 1,022 cells (782 in the fast functional session, from -10.2 ps
of hold), against 429 in two rounds in ``runs/make_signoff_2``.

What this leaves open
---------------------

The lane clock budget and the crossing skew limit are kept by the routed top
before its ECO stage and lost in it. The next step is to keep the clock nets'
routes through the ECO (route only the nets that the ECO touches, as the
metal-only ECO of the kit notes does), and to run the lane clock budget check
in the ECO stage's own checking round. Neither was tried in this session.

The best routed top remains that of ``runs/make_signoff_2``: it passes the
whole sign-off at both levels with the release bars, flat timing and the
clock table, and misses only the lane clock budget at SS (by up to 12.5 ps).

The cause, traced after the run
-------------------------------

``trunk_coupling.txt`` compares the run's two extractions of the top, before
and after the ECO stage (``scripts/net_coupling.py`` on the SPEF files and
``scripts/clock_path.tcl`` on the netlists with them, at SS). The clock cells
on the path to ``u_lane0/clk_half`` are the same, and each cell's delay moved
by at most 2.2 ps. The change is in one net: from the output of
``clk_half_trunk_buf`` to the input of ``clk_half_trunk_0_buf`` the wire delay
fell from 54.9 to 38.3 ps. ``clk_half_trunk`` kept its resistance to the ohm
(3,735.5 ohm, the same route), and its capacitance fell from 72.0 to 55.7 fF:
78% of it was coupling before the ECO stage and 54% after. Before the ECO
stage signal wires ran beside the trunk at minimum spacing
(``bcast_tap_wdata_41_p1`` 12.9 fF, ``u_tapmgr/net10908`` 8.7 fF,
``bcast_err_data_45_p1`` 6.3 fF), and the ECO stage's detailed route of the
whole top put other wires there. The three trunks' coupling share was 67 to
78% before the ECO stage. ``clk_core_trunk`` moved the same way, by less
(70.9 to 66.9 fF).

So the lanes' clock arrivals depend on which signal wires the detailed router
puts beside the trunks, and any detailed route of the top can move them by
this much. Keeping the clock nets' wires through the ECO would not have
changed that, since the neighbours moved. Commit ``d2aad71`` routes the upper
clock nets (trunks, spines, lane pair branches and the upper levels of the
register trees) with a non-default rule of twice the minimum spacing, from
the global-route stage on, so that no signal wire runs beside them at
minimum spacing.
