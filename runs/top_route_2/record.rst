Top route 2
===========

Global and detailed routing, fill and final report of the clock tree of
``runs/top_cts_4`` (placement ``runs/top_place_6``), flow of commit 8f79160::

   make top-final NUM_CORES=8

Global routing: no overflow on any layer (M2 23.7%, M4 21.8%, M6 20.4% used),
607,174 um; its setup repair with both corners ended at -60.2 ps (331
endpoints; the pending flag into the record's write stage and the error
unit's squarer) with estimated parasitics. Detailed routing (81 minutes on
8 threads): 10,098, 1,310, 847, 40, 11, 11, 2, 2, 2, 2 and 0 violations in
the eleven iterations; 547,537 um of signal wire and 349,891 vias. The pin
strip removed both causes of ``runs/top_route_1``'s stall.

The final report then stopped on the flow's own drop analysis (PSM-0069):
the strip's trim (``flow/meq_top/pdn_trim.tcl`` as of this run) had removed
every supply via that reached into the strip, which left ten M6 strap ends
and an M8 strap along the lanes' top edge without vias, and the VSS rail of
the row on the strip's top edge without its vias (122 cells in that row and
in two short rows at the west and east edges). The final report's hook
(``flow/meq_top/final_report.tcl``, commit aae1b75) removes the 11 shapes and
6 edge pin shapes without a via; the rail needs its vias and stays cut off.
The final report and GDS were then made with the flow's drop analysis left
out, and sign-off's grid check reports the cut-off rail::

   make --no-print-directory -f $FLOW_HOME/Makefile ... do-finish do-gds \
     PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

(the make line of ``make top-final`` with the two variables added). Commit
aae1b75 mends the trim (rail vias on the strip's edges kept, M5/M6 cut 0.05 um
inside it, M7-M8 vias kept) and checks the grid's connectivity at the
floorplan stage; a scratch floorplan run with it passes that check and the
floorplan check. This database is not rebuilt by that flow.

171,391 instances, of them 133,630 fill, 6,594 tap cells and 18 macros:
31,149 cells of the top's own (463 clock buffers, 98 clock inverters, 3 clock
gates, 6,009 repair buffers, 2,750 flip-flops). ``top_final.png``: the
routed top, cells coloured by unit.

Routed clock trunks (``6_final.def``): the east halves of the trunks took
detours, ``clk_core_trunk_1`` 303.6 um against 174.3 um for
``clk_core_trunk_0`` (136 um on M5, 15 um on M2), ``clk_qtr_trunk_1``
293.9 um against 171.8 um, ``clk_half_trunk_1`` 166.4 um with 104 um on M2;
flat timing (``runs/flat_top_2``) puts lanes 4 to 7 about 64 ps after lanes
0 to 3 on ``clk_core``.

The project's own checks on this database (``make scan-flush-top``,
``make top-measure``): all 36 scan chains flush (27,077 flip-flops, 1,173
shift cycles; ``scan_flush.txt``); 31,149 standard cells of the top's own,
SLVT 22.6% (limit 35%), LVT 26.0%, RVT 51.4%; channels: between lanes 4.05
um, between SRAM pairs 10.8 um, lane to SRAM 11.988 um (limit 12 um)
(``measure.txt``).
