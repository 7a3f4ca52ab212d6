Top placement 6
===============

The top placed on the floorplan of commit 896f4c2 (a 2.16 um pin strip above
the lanes without rows or M5/M6 supply metal, the grid's M5 straps off the
west and east edges, each lane's scan ports at the north edge over that
lane), with the RTL of 2d52b17 and the routed lane's views
(``runs/lane_route_3``); flow files of commit 8f79160 (the stages up to
placement unchanged since 896f4c2)::

   make top-place NUM_CORES=8
   make top-check-floorplan
   make top-picture NUM_CORES=2
   make top-place-timing NUM_CORES=2

28,170 cells at placement (28,236 in ``runs/top_place_5``); LVT 26.3%,
RVT 50.1%, SLVT 23.6%; 69% of the core's free area. The floorplan check
passes: 8 lanes at a 73.44 um pitch, 10 SRAMs in 5 face-to-face pairs, 39
channels, widest 11.988 um against 12 um, the 96 playback pins under their
lanes (``top_place.png``: cells coloured by unit, as in ``runs/top_place_5``).

Timing with ideal clocks at the slow corner (``place_timing_func.txt``,
``place_timing_shift.txt``): the functional mode misses setup by 66.1 ps on
243 ``clk_core`` to ``clk_qtr`` endpoints (-2.6 ps on one endpoint in
``runs/top_place_5``). The worst path runs from ``u_combine/hold_pending`` to
``u_record``'s write stage through six repeaters (the pending flag selects
about 128 write-data registers along the record SRAMs); the clock-tree step's
setup repair works on it next. Hold is at least 40.5 ps. The shift mode meets
setup and hold. The scan ports into the lanes, -121.3 ps at sign-off on the
old pin places, now meet setup by 232 ps with ideal clocks (``scan_in[2]``
into lane 0).
