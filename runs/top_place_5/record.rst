Top placement 5
===============

The top placed with the routed lane's views (``runs/lane_route_3``), on the
RTL and flow of commit 2d52b17 (pending flag brought to the SRAM enables
last, the clock generator's enable register off the chains, a 10.8 um
routing channel between the SRAM row and the north edge)::

   make top-place NUM_CORES=8
   make top-congestion NUM_CORES=4
   make top-place-timing NUM_CORES=2
   make top-check-floorplan TOP_ODB=build/flow/meq_top/results/asap7/meq_top/base/2_floorplan.odb
   make top-picture NUM_CORES=2

The synthesized top has 26,228 cells, 28,236 at placement. The die is
605.2 x 210.1 um (199.3 um before). The floorplan check passes: 39 channels,
widest 11.988 um against the 12 um limit, the new one 10.812 um between the
SRAM row and the north edge. The scan swap made 2,749 scan flip-flops and
left ``u_clkgen/u_core_en`` a plain flip-flop.

Global routing of the placed database (``congestion.txt``) ends with no
overflow, against 1,158 in ``runs/top_place_2``: the east-west wires to the
record SRAM pairs, which over the SRAMs had only M6, now also take M2, M4 and
M6 in the north channel. Global placement ran 30 routability iterations at a
routing overflow of about 188 in its own estimate.

Timing with ideal clocks at the slow corner (``place_timing_func.txt``): the
worst setup slack is -2.6 ps, one ``clk_core`` to ``clk_qtr`` endpoint,
against -290.7 ps (``clk_half`` to ``clk_qtr``, read chain) and -169.6 ps
(``clk_core`` to ``clk_qtr``, pending flag) in ``runs/top_place_2``. Hold
slack is at least 40.6 ps with ideal clocks. The shift mode meets setup and
hold on ``scan_clk``.
