Top clock tree 4
================

The clock-tree step on the placement of ``runs/top_place_6`` with the flow of
commit 8f79160::

   make top-cts NUM_CORES=8

Changes against ``runs/top_cts_3``: the clk_core gate's enable register
(``u_clkgen/u_core_en``) on a branch of its own from the clock root, balanced
like the columns; the balance target of the placement estimate at 500 ps (the
routed clock of ``runs/top_route_1`` came 21 to 60 ps later than the
estimate); leaves of at most 12 registers within 12 um (16 within 20 before).
``clock_balance.txt`` holds the hook's and the repairs' lines.

Columns. 19 column taps (``clk_core`` 7, ``clk_half`` 5, ``clk_qtr`` 7); the
register columns follow the placement, and some hold only two to four
registers. Every branch, the lane trunks and the enable register's included,
is within 488.2 to 512.8 ps at the slow corner in the estimate (target 500),
with 4 to 16 BUFx4 delay buffers ahead of each top branch and one or none
ahead of the lane trunks. The enable register, at 110.2 ps on the root
before, takes 16 and comes to 497.3 ps (SS) and 284.6 ps (FF).
``clk_core`` top registers at the slow corner: 491.2 to 517.9 ps, mean
501.6 ps; the lanes' registers 504.8 ps. (The hook's figures for the top
registers of ``clk_half`` and ``clk_qtr`` mix the corners up to their gates
with both corners loaded; the branch figures, measured from each gate, are
the ones balanced.)

Leaves. 265 leaf nets, the widest spanning 63.0 um, 12 over 30 um; the same
report on the tree of ``runs/top_cts_3`` gives 218 nets, 69.0 um and 25.

Timing. Setup repair with both corners: worst setup +0.7 ps (the placement's
-66.1 ps on the pending flag into the record's write stage is repaired). Hold
at the fast corner alone: -70.3 ps before repair; 1,994 buffers (2,448 in
``runs/top_cts_3``) bring it to +14.8 ps, no failing endpoint; the slow
corner then needs none (+38.0 ps); setup at the slow corner afterwards
+10.6 ps.
