Top clock tree 2
================

The clock-tree step on the placement of ``runs/top_place_5``, flow of
commit 2d52b17 with the SLVT gates and trunks of 456b286 (one tree per
clock below the gate, as in ``runs/top_cts_1``)::

   make top-cts

The step now repairs setup with both corners and hold in one session per
corner (``flow/common/hold_repair.tcl``, fast then slow).

Balance. The SLVT gates (ICGx3) and trunks (BUFx12f, BUFx24) brought the
lanes' register arrival at the slow corner from 538.5 to 485.9 ps
(``clk_core``), 568.2 to 517.0 ps (``clk_half``) and 545.3 to 488.3 ps
(``clk_qtr``), so that the balance target is the plan's 520 ps again. The
``clk_core`` top registers then spread from 430 to 615 ps at the slow corner
(the 72.9 ps one is ``u_clkgen/u_core_en``, on the clock root).

Timing. Setup repair ended at -115.2 ps in the two-corner session, -77.3 ps
at the slow corner alone. With the fast corner alone, 1,017 endpoints failed
hold (worst -101.9 ps) and the repair inserted 4,115 hold buffers; the slow
corner then needed one.

Diagnosis. The worst hold path (``worst_hold_path.txt``, a session of its
own with the fast corner, estimated parasitics and the clock wires on M5)
runs between two neighbouring ``u_combine`` flip-flops on different leaves of
the ``clk_core`` register tree. The capture leaf hangs 120 um from its
parent, behind two long-wire buffers that the tree builder's
``-repair_clock_nets`` inserted (``wire12219``, ``wire12218``, 65 ps), and
drives a heavy load (71 ps); the launch leaf arrives 139 ps earlier.
Scratch sessions that built only the trees on this placement at the fast
corner (``tree_probe.txt``): one tree over all 1,729 ``clk_core`` top
registers spread them from 260.5 to 400.8 ps (5th to 95th percentile 263.5
to 382.8 ps); with the top's registers split into eight columns, one over
each lane, and a tree built below each column's tap, the spread inside a
column is at most 15 ps and the whole clock spreads 273 to 301 ps between
the 5th and 95th percentile before the columns are balanced. A second
probe showed the trunks' cells decide the lanes' arrival: with the ICGx1 and
LVT trunks of ``runs/top_cts_1``, 361.7 ps at ``u_lane0/clk_core``.

The skew of 145 ps that ``runs/top_cts_1`` reported was measured with the
platform's clock wire resistance (51 ohm/um); with the M5 estimate that the
tree step uses, the same database spreads ``clk_core`` over 103 ps.

What followed (commit 456b286): a spine from the gate to one tap in each of
eight columns, the builder limited to the column nets, and each column
balanced as a branch of its own (``runs/top_cts_3``).
