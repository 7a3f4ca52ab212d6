Lane route 1
============

The lane of placement 3 taken through the clock tree, global and detailed
routing, fill and GDS, from the RTL of commit 595d86d with the flow of commit
58e057b, by::

   make lane-cts lane-grt lane-route lane-final lane-route-report lane-picture

The clock-tree hook (``flow/meq_lane/cts.tcl``) builds one BUFx12 tree per
clock with leaf clusters of at most 16 sinks within 20 um, then balances the
three trees to each other and repairs timing with the constraints read again
after the tree. Hold is repaired with a 15 ps margin at both corners, because
flat timing reads hold inside a block a few ps worse than the block alone.

Timing from the routed database with its extracted parasitics and propagated
clocks, one corner a session (``route_report_slow.txt``, ``route_report_fast.txt``):

==========  ==========  ==========  =========  ==========  =========
launch      capture     setup SS    hold SS    setup FF    hold FF
==========  ==========  ==========  =========  ==========  =========
clk_core    clk_core       44.9       27.7       145.6       11.4
clk_core    clk_half      285.2       54.3       360.8       47.8
clk_core    clk_qtr       236.0       45.6       302.7       21.9
clk_half    clk_core       95.0       73.8       414.2       30.8
clk_half    clk_half      766.0       31.7       843.8       14.9
clk_half    clk_qtr     1,005.0      144.4     1,398.5       69.2
clk_qtr     clk_core      351.9       42.7       413.7       15.9
clk_qtr     clk_qtr     1,718.9       32.7     1,800.0       13.4
==========  ==========  ==========  =========  ==========  =========

Clock arrival at the registers, ps, from the lane's clock pins:

==========  =========  =======  =========  =======  =========
clock       registers  mean SS  spread SS  mean FF  spread FF
==========  =========  =======  =========  =======  =========
clk_core    2,026      228.4    20.6       136.9    13.8
clk_half    239        237.9    7.7        142.9    7.5
clk_qtr     776        235.1    9.7        135.8    8.4
==========  =========  =======  =========  =======  =========

Crossing register pairs differ by at most 17.9 ps at SS (``clk_half`` to
``clk_core``) and 10.7 ps at FF. These are the lane's own figures; the
hand-off table of the requirements needs flat timing of both levels, which
has not been made.

Detailed routing ended with 0 violations (523, then 5, then 0 in its
iterations). The lane has 41,699 cells, 5,384 um2 of cells, 59% of the core,
16.1% LVT, 55.3% RVT and 28.6% SLVT.

The first whole sign-off run on this database is in ``runs/signoff_lane_1``.
