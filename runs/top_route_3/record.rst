Top route 3
===========

Global route, clock balance, hold repair, detailed route, fill, final report
and GDS of the clock tree of ``runs/top_cts_5`` (placement
``runs/top_place_7``), flow of commit 4a58a62 (the global-route hooks; the
delay buffers' names mended afterwards in 81101f3, see below). The make rule
``top-grt`` was run as its steps, since the balance moved into a session of
its own while the stage ran (a first stage with the balance inside stopped on
EST-0104 in the stock repair after it); the detailed route and the final
stage ran on twelve threads::

   make ... NUM_CORES=8 do-grt          (the ORFS make line of make top-grt)
   make ... run RUN_SCRIPT=flow/meq_top/clock_balance_session.tcl ...   (the rule's
   make ... run RUN_SCRIPT=flow/meq_top/hold_repair_grt.tcl ... (twice) sessions)
   make ... NUM_CORES=12 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   make ... NUM_CORES=12 do-finish do-gds

Clock nets first. The stage's global route (no overflow; M2 23.4%, M4 20.1%,
M6 23.0% used) is followed by a second one in three incremental steps
(``flow/meq_top/clock_routes.tcl``): every net off its load pins, the 312
clock nets above the leaves routed on the empty die, then the 33,048 others
around them. Routed, every trunk half is 147.0 to 147.5 um long, almost all
on M6 (``clk_core_trunk_1`` 303.6 um in ``runs/top_route_2`` against 174.3 um
for the west half); the spine halves 117 to 248 um.

The stage's setup repair with both corners ended at -42.4 ps (209
endpoints, the record's write stage; -60.2 ps in ``runs/top_route_2``).

Clock balance on the global routes (``flow/meq_top/clock_balance_grt.tcl``,
``clock_balance_grt.txt``): the tree step's 178 delay buffers removed, the
39 branches measured from 139.8 ps (the enable register) to 507.0 ps at the
slow corner; the lane pairs of each clock within 1.2 ps of each other
(``clk_core`` 488 to 493 ps, as the scratch run on the previous tree
showed). After three rounds, 169 BUFx4 delay buffers put every branch
within 506.0 to 533.4 ps (target 520): the lanes' registers at 522.1 ps
(``clk_core``), 506.6 ps (``clk_half``) and 528.8 ps (``clk_qtr``), the top's
columns and channels within 508.3 to 533.4 ps. A round moves the arrivals
by up to 15 ps beyond the buffers' own steps, since the changed nets are
routed again.

Hold at the fast corner alone on the global routes: +0.8 ps before repair,
no failing endpoint; 68 buffers bring it to +14.9 ps. At the slow corner,
setup repair and then hold: 5 cells, setup +0.55 ps, hold +34.0 ps.

Detailed routing (56 minutes on 12 threads): 9,601, 1,184, 681, 23, 15, 15,
2, 2 and 0 violations in nine iterations; 532,632 um of signal wire and
342,862 vias.

The final report's drop analysis ran (the grid is in one piece; flow's own
figure 1.76%, not sign-off's). The first final netlist gave each of the
balance's 169 delay buffers the name of its output net, which the scan
flush's simulator refused. On ``5_route.odb`` each such cell was renamed to
its name with _buf (``$inst rename ${name}_buf`` for every instance whose name
is also a net's; 169 renamed, no other clash), which is how commit 81101f3
names them, and the final stage was run again on it.

The project's own checks on the final database (``make top-measure``,
``make scan-flush-top``): 31,427 standard cells of the top's own, SLVT
22.2% (limit 35%), LVT 25.7%, RVT 52.0%; channels: between lanes 4.05 um,
between SRAM pairs 10.8 um, lane to SRAM 11.988 um (limit 12 um)
(``measure.txt``); all 36 scan chains flush (27,077 flip-flops, 1,173 shift
cycles; ``scan_flush.txt``). ``top_final.png``: the routed top, cells
coloured by unit. Sign-off of this database: ``runs/signoff_top_3``.

After the final stage, a ``make top-final-picture`` started the
global-route stage again, since its inputs (the hooks committed during this
run) were newer than its database; it was stopped. It had overwritten the
stage's log and ``5_1_grt_stage.odb`` (both in ``build/``, not used by the
routed database) and removed ``5_1_grt.odb``, which was restored from
``5_1_grt_hold_slow.odb``, its source. The routed and final files were not
touched; the figures above were read before. The picture was then made with
the flow's ``run`` target directly.
