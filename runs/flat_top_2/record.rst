Flat timing of the top 2
========================

The project's flat timing (``scripts/flat_timing.tcl`` in sta, one corner and
mode a session) of the routed top of ``runs/top_route_2`` (its final netlist
and parasitics) with the routed lane's netlist and parasitics linked in eight
times, and the hand-off clock table; flow and scripts of commit aae1b75
(the script counts the divided clocks' registers only with their own
clock since 8f79160)::

   FLAT_THREADS=2 make flat-top

Sessions: functional mode FAIL at SS (11 limits or clock pairs missed) and
at FF (12), shift mode PASS at both. ``meq_top.MODE.CORNER.rpt`` hold the
slack by clock pair and the insertion by group; ``clock_table.rst`` (also
``doc/clock_table.rst``) is the hand-off table. Every loaded driver carries
parasitics.

Against ``runs/flat_top_1``: the clock generator's enable register now sits
among the other ``clk_core`` registers (its own branch); the latest
``clk_core`` register came from 637.9 to 612.9 ps (SS) and ``clk_half`` to
``clk_core`` pairs from +95.5 to +81.1 ps; flat setup at SS from -86.3 to
-0.6 ps. What remains follows the routing of the clock trunks: lanes 0 to 3
receive ``clk_core`` at 502.9 to 503.8 ps mean (SS) and lanes 4 to 7 at 565.9
to 568.5 ps, ``clk_qtr`` 516.5 to 521.2 against 572.3 to 592.5 ps, since the
router took the east halves of the trunks on detours (``runs/top_route_2``);
within each lane the spread stays 20.6 ps. The top's own ``clk_core``
registers arrive at 581.9 ps mean (506.1 to 612.9 ps), 80 ps after the clock
tree step's estimate, and one top ``clk_half`` register at 642.3 ps. In
flat hold at FF, 238 ``clk_half`` to ``clk_core`` endpoints fail (worst
-52.7 ps), inside the lanes that receive ``clk_core`` late; sign-off of the
top, which reads the lanes' timing views, does not see these.
