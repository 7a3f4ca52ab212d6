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

After the builder, each clock gets a BUFx12 entry buffer at its pin, so that the lane's
insertion no longer depends on the driver that the constraints assume (a
BUFx2 into 70 um of wire to the root of the tree had cost 43 ps at SS). Delay
buffers go in at the root of ``clk_qtr``, behind the hand-off clock gate and
at the root of ``clk_half``, one at a time while the worst arrival offset of
the crossing register pairs shrinks, at both corners. The hook's own lines,
offsets in ps (launch or delayed side less the other, placement parasitics):

===========================  =======  ============  ============  =========
delayed side                 pairs    SS before     SS after      buffers
===========================  =======  ============  ============  =========
``clk_qtr``                  25       -80.5, -71.6  -9.4, -0.5    3 BUFx4
coefficient branch           96       -15.6, -7.4   -5.4, 2.8     1 BUFx4
``clk_half``                 3,119    -78.7, -55.2  -7.7, 15.8    3 BUFx4
===========================  =======  ============  ============  =========

At FF the same buffers left -12.0 to -6.5, -2.1 to 3.4 and -8.1 to 14.6 ps.
Timing repair after the tree fixed 8 setup endpoints and put in 582 hold
buffers for the 15 ps margin, on scan paths as far as its log shows (the worst
hold before it was 0.5 ps short of zero).

Global routing had no overflow (M2 41.8%, M3 38.8%, M4 6.5%, M5 3.6% used).
With its parasitics, 738 endpoints missed setup by up to 130.6 ps, all of them
SE pins of the scan enable, which the flow's constraints leave free at
1 GHz; repair took the worst slack to +1.0 ps, with 32 more hold buffers. The
crossing offsets there stayed within -8 and +17 ps, so detailed routing went
ahead.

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

Clock arrival at the launching register less that at the capturing
register, worst over the crossing register pairs, ps:

==========  ==========  ======  ==============  ==============
launch      capture     pairs   SS              FF
==========  ==========  ======  ==============  ==============
clk_core    clk_qtr     24      -14.3 to -3.6   -3.6 to 3.9
clk_half    clk_core    2,382   -4.0 to 17.9    -5.5 to 10.7
clk_half    clk_qtr     737     -3.0 to 7.3     1.2 to 10.2
clk_qtr     clk_core    97      -1.6 to 7.7     -6.1 to 4.1
==========  ==========  ======  ==============  ==============

Crossing register pairs differ by at most 17.9 ps at SS (``clk_half`` to
``clk_core``) and 10.7 ps at FF. These are the lane's own figures; the
hand-off table of the requirements needs flat timing of both levels, which
has not been made.

The worst setup path at SS is a MIMO partial product, line register to
product register::

   u_mimo/line[15]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)     0.5  242.0 ^
   u_mimo/line[15]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)     66.1  308.1 ^
   u_mimo/place2885/Y (BUFx5_ASAP7_75t_L)                   45.9  354.1 ^
   u_mimo/_10164_/Y (INVx3_ASAP7_75t_L)                     56.3  410.4 v
   u_mimo/place2618/Y (BUFx2_ASAP7_75t_L)                  114.0  524.3 v
   ...
   u_mimo/low_q[1][52]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)        3.7 1131.0 ^
   data required time                                            1175.9
   slack (MET)                                                     44.9

The worst hold at FF (11.4 ps) is a scan path into the coefficient registers
(``u_mimo/high_q[1][61]`` to ``u_tap_xfer/coef[94]/SI``).

Detailed routing ended with 0 violations (523, then 5, then 0 in its
iterations). The lane has 41,699 cells, 5,384 um2 of cells, 59% of the core,
16.1% LVT, 55.3% RVT and 28.6% SLVT.

The first whole sign-off run on this database is in ``runs/signoff_lane_1``.
