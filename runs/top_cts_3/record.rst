Top clock tree 3
================

The clock-tree step on the placement of ``runs/top_place_5`` with the flow of
commit 456b286: SLVT gates and trunks, a spine to eight register columns per
clock, a tree below each column tap, and each column balanced on its own::

   make top-cts

The database came from ``runs/top_place_5`` after its east and west M4 pins
were reshaped in place (0.2 x 0.024 um, as ``flow/meq_top/pins.tcl`` now draws
them; the cells did not move). The make recipe stopped after the tree step had
written ``4_1_cts.odb``, on a moved log file; the two hold sessions were then
run by their recipe lines. ``clock_balance.txt`` holds the hook's and the
repair's lines.

Columns. 19 column taps: ``clk_core`` 8, ``clk_half`` 4, ``clk_qtr`` 7. Ahead
of the taps and the lane trunks, 134 BUFx4 delay buffers bring every branch to
the 520 ps target at the slow corner (23 branches, 509.5 to 528.7 ps). Top
register insertion after balancing (estimated parasitics, clock wires on M5):

==========  ==================  ==================  ==========
clock       slow min to max     fast min to max     lanes slow
==========  ==================  ==================  ==========
clk_core    72.9 / 536.8 ps     38.6 / 343.0 ps     510.5 ps
clk_half    492.9 to 514.8 ps   350.5 to 368.4 ps   515.6 ps
clk_qtr     489.4 to 520.4 ps   350.8 to 372.7 ps   513.8 ps
==========  ==================  ==================  ==========

The 72.9 ps register is ``u_clkgen/u_core_en`` on the clock root; the next
``clk_core`` register is within the band of the others (mean 519.8 ps). In
``runs/top_cts_2`` the same clock spread to 615 ps.

Timing. Setup repair with both corners ended at -110.9 ps (TNS -421.7 ps, 312
endpoints; -5,930.5 ps in ``runs/top_cts_2``). With the fast corner alone,
798 endpoints failed hold before repair (worst -23.6 ps, against -101.9 ps in
``runs/top_cts_2``); repair to the 15 ps margin inserted 2,448 buffers (4,115
before) and ended at +13.1 ps. The slow corner then needed none (+26.6 ps).
A scratch session on ``4_cts.odb`` with the slow corner alone found six
setup misses, the worst -4.2 ps (``u_error`` ``clk_qtr`` to ``clk_core``
into the shared squarer) and -1.4 ps (``scan_in[0]`` into lane 0, a 136 ps
slew on the unbuffered port wire, which global routing's port buffers
address).
