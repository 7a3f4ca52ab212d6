Flat timing of the top 3
========================

The project's flat timing (``scripts/flat_timing.tcl`` in sta, one corner and
mode a session) of the routed top of ``runs/top_route_3`` (its final netlist
and parasitics) with the routed lane's netlist and parasitics linked in eight
times, and the hand-off clock table; scripts of commit 81101f3::

   FLAT_THREADS=2 make flat-top

Sessions: functional mode PASS at SS, FAIL at FF (hold in four clock pairs);
shift mode PASS at both. ``meq_top.MODE.CORNER.rpt`` hold the slack by clock
pair and the insertion by group; ``clock_table.rst`` (also
``doc/clock_table.rst``) is the hand-off table. Every loaded driver carries
parasitics.

Hand-off table: every limit met. Latest register at SS: ``clk_core``
529.6 ps (limit 600; 612.9 ps in ``runs/flat_top_2``), ``clk_half`` 556.7
ps and ``clk_qtr`` 556.1 ps (limit 710); skew within a clock 35.8, 71.6 and
55.0 ps at SS, 63.6, 47.9 and 40.9 ps at FF (limit 100). Crossing register
pairs within -22.6 to +30.3 ps at SS and -14.0 to +20.8 ps at FF (limit 60,
design target 35); +81.1 and -74.4 ps before. The lanes receive ``clk_core``
within 502.6 to 515.1 ps mean at SS (lanes 4 to 7 came 64 ps late before).

Timing at SS: setup and hold met in every clock pair (worst setup +13.0 ps,
``clk_qtr`` to ``clk_core``). At FF, hold misses: ``clk_qtr`` to
``clk_core`` -14.4 ps on 356 endpoints, the lanes' tap hand-off
(``u_adapt/acc_q`` into ``u_tap_xfer/coef``), ``clk_half`` to ``clk_qtr``
-7.2 ps on 34 (the top's ``u_regs`` into ``u_record``, as sign-off reports),
``clk_core`` -1.7 ps and ``clk_half`` to ``clk_core`` -1.2 ps on one each.
In every lane ``clk_core`` arrives 3 to 10 ps after ``clk_qtr`` at FF (the
balance is made at SS); the lane's own hand-off margin (+11.7 ps hold in its
sign-off) does not cover that. Sign-off of the top reads the lanes' timing
views and does not see these paths. -52.7 ps on 238 endpoints in
``runs/flat_top_2``.
