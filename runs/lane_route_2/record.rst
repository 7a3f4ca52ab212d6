Lane route 2
============

The clock-tree database of ``runs/lane_route_1`` routed again, globally and in
detail, after two misses that the first routed database showed at sign-off's
electrical check. Made by::

   make lane-grt lane-route lane-final lane-route-report lane-picture lane-abstract
   signoff run signoff/meq_lane.toml --only timing --out build/signoff/lane_timing_try

Cause and fix
-------------

Slew. Sign-off read 366 ps at SS and 377 ps at FF on 31 SE pins against the
320 ps limit. They hang on the scan enable's fanout nets, each a buffer with
60 or more SE pins (``net3074``, a BUFx10 into 66 pins and 83 fF). The
driver's own slew is 104 ps, and the wire's resistance adds the rest at the
far pins. With global-route parasitics the same pins read 345 ps, yet repair at
global route found one slew violation and left them. A slew margin of 20% for
that repair (``SLEW_MARGIN``) found three nets and split them with four
buffers. A fanout limit of 24 served too, but with 464 buffers.

Port buffers. Sign-off found ``scan_in[3:1]`` and ``scan_out[3:1]`` wired
straight to registers. The chains are stitched after global placement, when
the placer has already buffered the ports, so each chain's first SI pin and the
output of its last register meet the port. A hook before global routing
(``flow/common/port_buffers.tcl``) puts a BUFx2 beside each signal port that
has no buffer of its own and is not tied. It found these six ports. The
proper place is the stitching script; the hook then finds nothing.

Results
-------

Global routing had no overflow (M2 41.9%, M3 38.7%, M4 6.4%, M5 3.7% used).
Before repair 747 endpoints missed setup by up to 104.2 ps, all on SE pins;
repair took the worst slack to +0.6 ps and added 30 hold buffers. Detailed
routing took 40 minutes on 8 threads (8,945, 1,081, 553, 5, 1, 1 and 0
violations by iteration).

Timing from the routed database with its extracted parasitics and propagated
clocks, functional mode, one corner a session (``route_report_slow.txt``,
``route_report_fast.txt``), ps:

==================  =============  =============
figure              route 1        route 2
==================  =============  =============
setup, SS           +44.9          +35.1
hold, SS            +27.7          +29.5
setup, FF           +145.6         +144.7
hold, FF            +11.4          +11.9
hold in shift, FF   +11.4          +11.9
slew over limit     31 pins        0
unbuffered ports    6              0
DRC markers         0              0
cells               41,699         41,707
cell area           5,384 um2      5,385 um2
SLVT share          28.6%          28.6%
==================  =============  =============

Placement 3 had +67.8 ps of setup and +40.3 ps of hold with ideal clocks, on
40,809 cells and 5,273 um2. The cells are 16.1% LVT, 55.3% RVT and 28.6% SLVT.

Clock arrival at the registers, from the lane's clock pins, ps:

==========  =========  ===================  =======  ===================  =======
clock       registers  SS min, mean, max    spread   FF min, mean, max    spread
==========  =========  ===================  =======  ===================  =======
clk_core    2,026      220.3, 229.2, 241.5  21.2     131.7, 137.5, 146.1  14.4
clk_half    239        233.9, 237.6, 241.5  7.6      138.5, 142.6, 145.9  7.4
clk_qtr     776        229.6, 235.4, 239.8  10.2     132.0, 136.2, 141.6  9.6
==========  =========  ===================  =======  ===================  =======

Clock arrival at the launching register less that at the capturing register,
over the crossing register pairs, ps:

==========  ==========  ======  ==============  ==============
launch      capture     pairs   SS              FF
==========  ==========  ======  ==============  ==============
clk_core    clk_qtr     24      -15.3 to -1.5   -4.9 to 5.6
clk_half    clk_core    2,382   -5.7 to 16.0    -6.2 to 10.4
clk_half    clk_qtr     737     -3.0 to 7.2     1.3 to 10.2
clk_qtr     clk_core    97      -2.5 to 7.5     -7.1 to 3.9
==========  ==========  ======  ==============  ==============

The worst setup path at SS is the MIMO partial product of route 1, now with
35.1 ps to spare; the worst hold at FF is again a scan path into the
coefficient registers. The abstract for the top (LEF and one Liberty view a
corner) was written from this database with its extracted parasitics and the
built tree: ``ps_valid`` leaves 307 ps after the clock edge at SS and 182 ps at
FF, and ``pb_data[0]`` needs 169 ps of hold at SS.

Sign-off timing
---------------

The timing checks of sign-off on this database passed: parasitics, slack,
corners, constrained, exceptions, clocks and sdc. Electrical passed all 13 of
its own items and failed only on the pending row that still names its slew
miss. Sign-off's figures match the lane's report: setup +35.1 ps, hold
+11.9 ps, clock latency 238 ps, clock skew 21.2 ps, port skew 10.1 ps, clock
slew at TT 20.0 ps.

Not run: the whole sign-off (DRC, LVS, power and IR among them) on this
database, and flat timing of the two levels, which the hand-off table of
insertion and crossing skew needs.
