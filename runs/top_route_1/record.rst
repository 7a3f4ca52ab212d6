Top route 1
===========

Global and detailed routing of the clock-tree database of ``runs/top_cts_3``
(flow of commit aacde8b)::

   make top-grt
   make top-route

Global routing (``5_1_grt``): no overflow after 9 extra iterations (14.1%
usage; M2 26.0%, M4 21.9%, M6 19.6%). Its setup repair, with both corners
and global-route parasitics, found 619 failing endpoints and ended on
``u_lane0/scan_in[3]`` at -201.5 ps without moving it: the scan ports stand at
the north centre and reach the lanes over up to 300 um of unbuffered wire.
A scratch session on ``5_1_grt.odb`` with the slow corner alone and
estimated parasitics found 26 setup misses: 19 ``clk_half`` to ``clk_core``
from ``u_regs`` into ``u_combine`` (worst -22.2 ps), five scan ports into
lanes (worst -61.8 ps), and two ``clk_qtr`` to ``clk_core`` paths in
``u_error`` (-4.2 ps).

Detailed routing did not converge. Violations after each iteration: 11,608,
1,693, 1,145, 339, 304, 299, 293, 291, 288, 286, 284. The run was stopped in
its 11th optimization iteration, before it wrote a database.
``drc_iter10_summary.txt`` groups the router's report of the 10th iteration
(``scripts/drc_summary.py REPORT --die-width 605.232 --row "lane top edge=145.3"``):

- 243 at the lanes' top edge, nearly all between the top grid's M5 straps
  and the lanes' signal pins. Each lane has 334 pins on M5 along its top
  edge at a 0.144 um pitch; the top's M5 straps (0.12 um, a pair every
  5.4 um) run down to that edge in the band, and 18 of the 26 straps over
  a lane stand within 0.3 um of a pin. No escape is left for those pins.
- 30 at the west and east edges: the AXI, reset and output pins on M4 meet
  the supply via stacks of the first and last M5 strap (x = 0.3 um).

The cure is in the power grid and the floorplan, not the router: keep the
band's M5 straps and their via stacks out of a strip above the lanes' pin
row, and move the grid's first and last M5 straps away from the die's west
and east edges. Both change the floorplan stage, so the top is placed again.
A second detailed route from the same global route, with the router's
iterations capped (``make top-route DETAILED_ROUTE_END_ITERATION=6``), took
the same course (11,608, 1,693, 1,145, 339, 304, 299, 293) and wrote a routed
database with 293 violations (``drc_final_summary.txt``: 248 at the lanes' top
edge, 34 at the west and east edges, 11 elsewhere; 220 with a supply
net among their sources, 73 between signals beside them), which the top's first sign-off run and flat timing
read.

``top_final.png`` is the routed top (the capped route's database), cells
coloured by unit, drawn by ``flow/common/layout_picture.tcl`` and
``layout_picture.py`` from ``6_final.odb`` (the recipe of ``make
top-final-picture``, run directly so that no stage before it was rebuilt).

The project's own checks on the routed top, with the commands of the
Makefile:

- ``make scan-flush-top`` (``scan_flush.txt``): all 36 chains pass, the 32
  lane chains (1,013, 1,013, 239 and 776 flip-flops in each lane) and the
  top's four (864, 865, 273 and 747), 27,077 flip-flops in 1,173 shift
  cycles; each reset synchronizer's first stage is followed by its second.
- ``make top-measure`` (``measure.txt``): 31,561 standard cells, SLVT 22.7%
  against 35%; every channel between macros within 12 um (widest 11.988 um).
