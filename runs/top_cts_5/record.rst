Top clock tree 5
================

The clock-tree step on the placement of ``runs/top_place_7`` with the flow of
commit e1419eb::

   make top-cts

(eight threads, as the make rule sets). Change against ``runs/top_cts_4``:
registers in a channel between two SRAMs get a tap of their own
(``flow/meq_top/clock_trunks.tcl``), so that no leaf crosses an SRAM; the
write stage of the record had 121.4 ps of clock slew at TT on a leaf that
joined two channels (``runs/signoff_top_2``). ``clock_balance.txt`` holds the
hook's and the repairs' lines.

Columns. 26 register taps (``clk_core`` 11, ``clk_half`` 5, ``clk_qtr`` 10),
of them 9 in the five SRAM channels. Every branch, the lane trunks and the
enable register's included, is within 488.3 to 511.2 ps at the slow corner in
the estimate (target 500), with 178 BUFx4 delay buffers in all (135 in
``runs/top_cts_4``); the enable register takes 16 and comes to 501.0 ps.

Leaves. 274 leaf nets, the widest spanning 64.5 um, 3 over 30 um (12 in
``runs/top_cts_4``).

Timing. Setup repair with both corners: worst setup -27.1 ps, TNS -841 ps
(estimated parasitics, both corners loaded). Hold at the fast corner alone:
-21.1 ps on 799 endpoints before repair; 2,218 buffers bring it to +11.3 ps
with no failing endpoint; the slow corner then needs none (+32.9 ps); setup
at the slow corner afterwards +0.07 ps.

The global-route stage of the next run removes the delay buffers of this
step and balances the branches again on the global routes
(``flow/meq_top/clock_balance_grt.tcl``).
