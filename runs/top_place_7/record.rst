Top placement 7
===============

The top placed on the floorplan of commit e1419eb (the grid's M7 straps, a
pair every 10.8 um, join M6 to the M8 mesh in place of the M5-to-M8 via
stacks; the trim removes vias drawn on strap ends), with the RTL of 2d52b17
and the routed lane's views (``runs/lane_route_3``)::

   make top-place NUM_CORES=8
   make top-check-floorplan
   make top-picture NUM_CORES=2
   make top-place-timing NUM_CORES=2

The grid's connectivity check at the floorplan stage passes on both rails
(PSM-0040); the trim cut 226 M5 and M6 shapes, removed 346 vias in the pin
strip and 85 vias on strap ends. The floorplan check passes (8 lanes at a
73.44 um pitch, 10 SRAMs in 5 face-to-face pairs, 39 channels, widest
11.988 um against 12 um, the 96 playback pins under their lanes).

28,173 cells at placement (28,170 in ``runs/top_place_6``); LVT 26.3%,
RVT 50.1%, SLVT 23.5%; 69% of the core's free area (``top_place.png``:
cells coloured by unit).

Timing with ideal clocks at the slow corner (``place_timing_func.txt``,
``place_timing_shift.txt``): the functional mode meets setup, worst +5.7 ps
on ``clk_core`` to ``clk_qtr`` (-66.1 ps on 243 endpoints in
``runs/top_place_6``), and hold by at least 40.6 ps; the shift mode meets
setup and hold (72.5 ps).

A probe of the new grid before this run (not kept): the grid of this
floorplan, written as DEF and streamed with the platform's layer map, was run
through the platform's KLayout deck on four windows of 60 x 120 to 120 x 140
um (west edge, centre, east lanes, south). M6.W.2 and V7.M7.EN.1 did not
occur, nor V7.AUX.1 once the strap-end vias were removed; the other markers
lay on the windows' cut edges or were the V5/V6/V7 AUX.2 rules, which the
routed GDS of ``runs/top_route_2`` shows in the same windows and sign-off did
not report. The old grid, probed the same way, showed M6.W.2.
