Top placement, run 1
====================

The first run of the top through global and detailed placement, on the
abstract of the routed lane. It was made from the repository root with::

    make top-place top-place-timing top-check-floorplan top-congestion top-picture \
      NUM_CORES=4 POST_FLOORPLAN_TCL=

``POST_FLOORPLAN_TCL=`` leaves out the scan flip-flop swap, which stops on the
lane macro (``[ERROR FLW-0701] scan: no scan twin for sequential cell
meq_lane``), so the top's flip-flops are plain ``DFFHQN`` here. The lane is
its abstract (69.39 x 138.78 um, slow and fast views) and the SRAM has a
typical view only, so every figure below is an estimate. Timing is at the slow
corner with ideal clocks and placement parasitics.

Floorplan
---------

``check_floorplan.txt`` lists the measured channels. All rules passed, and
both supplies pass ``check_power_grid``.

============================== ======================
item                           measured
============================== ======================
die                            605.232 x 199.260 um
lane pitch, lane channel       73.440 um, 4.050 um (no cells)
port buffer strip              6.480 um
band above the lanes           11.988 um
SRAM pair channels             10.800 um (five)
lane 0 to west edge            10.800 um
lane 7 to east edge            10.962 um
widest channel                 11.988 um (limit 12)
SRAM row middle (open area)    384.0 x 54.0 um
============================== ======================

Timing
------

``place_timing_func.txt`` and ``place_timing_shift.txt`` are excerpts of the
reports. Worst setup and hold slack by clock pair, functional mode:

========== ========== ========= ======== =======
launch     capture    setup ps  hold ps  failing
========== ========== ========= ======== =======
clk_core   clk_core   13.6      42.8     0
clk_core   clk_half   59.2      145.5    0
clk_core   clk_qtr    15.6      36.2     0
clk_half   clk_core   78.9      152.2    0
clk_half   clk_half   350.5     44.0     0
clk_half   clk_qtr    202.6     84.2     0
clk_qtr    clk_core   43.5      169.1    0
clk_qtr    clk_half   703.4     89.1     0
clk_qtr    clk_qtr    1394.1    41.7     0
========== ========== ========= ======== =======

Shift mode: ``scan_clk`` to ``scan_clk``, 9571.3 ps setup, 71.1 ps hold.

Most of the worst paths run between the scan ports at the north centre and the
lanes' scan pins, up to 300 um away; the lane's model times ``scan_in`` and
``scan_out`` against its flip-flops whatever ``scan_en`` is. The worst
register path (15.6 ps) leaves ``u_combine/hold_pending`` on ``clk_core`` in
the middle of the SRAM row and passes through the recorder, the SRAM bridge and
the tap manager to ``u_preset/u_ram/ce_in`` at the west edge, over 300 um in
one ``clk_core`` cycle. An earlier placement, on the placed lane's abstract,
missed it by 10 ps. Registering ``hold_pending`` on ``clk_qtr`` in the
recorder before any use would end the path there.

Cells
-----

31,772 standard cells are placed (taps left out), above the 30,000 of the
specification's ceiling for the top; the error unit has half of them.

============ ====== =========
unit         cells  area um2
============ ====== =========
u_error      15662  1852.3
u_combine    6667   993.1
u_tapmgr     2502   259.8
u_record     1869   241.9
u_bridge     1724   178.8
u_regs       1535   170.7
u_axil       513    65.2
other        1300   132.8
============ ====== =========

Threshold voltages: LVT 21.9%, RVT 56.8%, SLVT 21.3%.

Congestion
----------

Placement ended at a routability-weighted congestion of 1.23. Global routing
of the placed database (``congestion.txt``, ten congestion iterations) leaves
9,198 overflow, all but 276 of it horizontal (M6 4,984, M4 2,925, M2 1,013).
73% lies over the record SRAM row, where only M6 runs horizontally above the
SRAMs, and 21% in the band below it. The nets there are the SRAMs' read data
into the bridge (``rec_rdata``, 512 bits from eight SRAMs into one read
multiplexer) and the bridge's and recorder's own nets. Choosing the addressed
32-bit half at each SRAM, and combining each face-to-face pair in its channel,
would cut the read data that cross the row from 512 to 128 wires.

Earlier attempts
----------------

An exclusive region that fenced the playback port buffers into the strip
stalled global placement, on an abstract of the planned lane size: the
overflow stayed at 0.96 after 3,000 iterations, while the placer, which
averages it over the regions, took it for half that. The region was dropped;
the buffers stand in the strip without it, since the lanes close it off above.
The shared tap script added 11,596 taps, 3,084 of them in the channels between
lanes and outside any row, because it took the taps of every row segment at
one height as the row's own; the top uses its own tap script. The lower supply
rail of the row on the die's south edge was left unconnected (``PSM-0069`` on
VSS); that row is now left empty.

What was not run
----------------

Clock tree, routing, the power grid's drop analysis and sign-off were not run.
The scan swap and chain stitching were left out.
