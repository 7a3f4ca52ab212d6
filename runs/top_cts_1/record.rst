Top clock tree 1
================

The clock-tree step of the top on the placement of ``runs/top_place_2``,
with the hooks of the working tree after commit 8354ebc (committed with this
record)::

   make top-cts

The first run was stopped in its last detailed placement, after the timing
repair. A second run with the same inputs finished in 1,051 s with the same
figures and wrote ``4_cts.odb`` (in the build folder, not committed). What both
showed is in ``clock_balance.txt``.

Clock structure. The trunk hook split each clock generator gate into a trunk
to the eight lane pins and a register net (1,729, 273 and 737 top sinks), the
tree builder built the three register nets, and the ten SRAM clock pins were
hung on the ``clk_qtr`` register tree. Mean register arrivals at the slow
corner, lanes counted as pin arrival plus the lane's own 228 to 239 ps:

================  ==========  ==========  =============  ==========
branch            before      pads        after          fast corner
================  ==========  ==========  =============  ==========
clk_core lanes    538.5 ps    1           564.0 ps       342.0 ps
clk_core top      434.8 ps    6           578.9 ps       348.0 ps
clk_half lanes    568.2 ps    0           568.2 ps       347.5 ps
clk_half top      355.5 ps    9           572.6 ps       349.2 ps
clk_qtr lanes     545.3 ps    1           571.0 ps       341.8 ps
clk_qtr top       419.6 ps    6           563.8 ps       348.6 ps
================  ==========  ==========  =============  ==========

The six branches meet within 16 ps of each other at the slow corner and
within 8 ps at the fast corner, but at 568 ps, not the plan's 520 ps: the
slowest branch, the ``clk_half`` trunk, sets the target, and its lane pins
see 330 ps (mux 43 ps, gate 90 ps, three trunk buffers and 280 um of wire).
The ``clk_core`` top registers spread from 65 ps (``u_clkgen/u_core_en``,
which is clocked ahead of the gate) to 664 ps; the latest are over the
600 ps limit, and where the tree builder leaves them is not yet known.

Setup repair (worst 5% of the endpoints, 300 iterations) ended at -227.4 ps
with 897 failing endpoints: the two RTL paths of ``runs/top_place_2`` and
the scan-mode test enable of the clock gates, which the flow's constraints
leave free on ``clk_core`` (it is a constant in both sign-off modes).

Hold repair at a 15 ps margin found 2,265 failing endpoints (worst -516.6 ps)
and inserted 3,727 buffers, ending at -487.9 ps on
``u_clkgen/phase_q[0]/SI``. That worst one is a scan path from
``u_core_en``, clocked 500 ps earlier ahead of the gate, into the first
flip-flop after the gate: the chain crosses from one clock tree to another
without a lockup latch.

The repaired database was then timed again in a session of its own with only
the fast corner loaded (the flow's constraints, estimated parasitics, a scratch
script that groups the failing hold endpoints by clock pair and unit). 958
endpoints still fail hold there, against the 2,265 that the repair's
two-corner session found before its buffers, so the two sessions do not see
the same hold times. The largest groups:

=====  ========  =============================================================
count  worst ps  launch and capture
=====  ========  =============================================================
117    -134.4    ``clk_core``, ``u_combine`` scan paths (SI)
128    -105.1    ``clk_core``, ``u_combine`` data paths
44     -129.7    ``clk_qtr``, ``u_tapmgr`` scan paths
68     -117.7    ``clk_qtr``, lanes and tap manager into the snapshot SRAM
51     -117.6    ``clk_core``, ``u_error`` scan paths
91     -63.5     ``clk_core``, lanes 4 to 6 into ``u_combine``
86     -70.5     ``clk_core`` to ``clk_qtr``, ``u_combine`` into ``u_record``
=====  ========  =============================================================

In the same session the ``clk_core`` clock pins of ``u_combine`` arrive between
334 and 478 ps, so the tree builder's ``clk_core`` register tree has about
145 ps of skew at the fast corner, which the hold misses inside one clock
follow.

What follows, before the next clock-tree run: ``u_core_en`` leaves the chains
or gets a lockup latch; the scan-mode pin gets the same setup exception as
``scan_en`` in the flow's constraints; the skew of the ``clk_core`` register
tree is traced to its cause (the tree builder's clustering over a 600 um band,
or the balance buffers); hold is judged and repaired with one corner a session;
and the ``hold_pending`` path is mended in the RTL.
