Flat timing of the top 1
========================

The project's flat timing (``scripts/flat_timing.tcl`` in sta, one corner and
mode a session) of the routed top of ``runs/top_route_1`` (its final
netlist and parasitics) with the routed lane's netlist and parasitics linked
in eight times, and the first hand-off clock table::

   FLAT_THREADS=2 make flat-top

Sessions: functional mode FAIL at SS (11 clock pairs or limits missed) and at
FF (9), shift mode PASS at both; ``meq_top.MODE.CORNER.rpt`` hold the slack by
clock pair and the insertion by group; ``clock_table.rst`` (also
``doc/clock_table.rst``) is the hand-off table. Every loaded driver carries
parasitics.

What the table shows at SS: the lanes' registers arrive at 522.8 to 562.6 ps
for ``clk_core`` (within each lane 20.6 ps), the top's own ``clk_core``
registers at 602.5 ps mean and up to 637.9 ps, over the 600 ps limit, and the
clock generator's enable register (on the root, at 88.5 ps) makes the
``clk_core`` spread 549.5 ps. ``clk_half`` to ``clk_core`` pairs reach
+95.5 ps (SS) against 60 ps, from the top's late ``clk_core`` registers.
The routed top clock runs 60 to 80 ps later than the clock-tree step's
estimate with M5 wires, which balanced the branches at 520 ps; the next
clock-tree run must balance against a better estimate or correct after
routing. Worst flat setup at SS: -86.3 ps (``clk_core`` to ``clk_qtr``), hold
-12.1 ps (``clk_core``).
