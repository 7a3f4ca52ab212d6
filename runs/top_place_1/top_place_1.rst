Top placement, run 1
====================

The first run of the top through global and detailed placement, on the lane's
placed abstract. It was made from the repository root with::

    make top-place top-place-timing top-check-floorplan top-congestion top-picture \
      NUM_CORES=4 POST_FLOORPLAN_TCL=

``POST_FLOORPLAN_TCL=`` leaves out the scan flip-flop swap, which stops on the
lane macro (``[ERROR FLW-0701] scan: no scan twin for sequential cell
meq_lane``); the top's flip-flops are plain ``DFFHQN`` here. The lane is the
abstract of its placed database (69.39 x 138.78 um, slow and fast views), and
the SRAM has a typical view only, so every figure below is an estimate. Timing
is at the slow corner with ideal clocks and placement parasitics.

Floorplan
---------

``check_floorplan.txt`` has the measured channels. All rules passed.

============================== ==================
item                           measured
============================== ==================
die                            605.232 x 199.260 um
lane pitch, lane channel       73.440 um, 4.050 um (no cells)
port buffer strip              6.480 um
band above the lanes           11.988 um
SRAM pair channels             10.800 um (five)
lane 0 to west edge            10.800 um
lane 7 to east edge            10.962 um
widest channel                 11.988 um (limit 12)
SRAM row middle (open area)    384.0 x 54.0 um
============================== ==================

Timing
------

``place_timing_func.txt`` and ``place_timing_shift.txt`` are excerpts of the
reports. Worst setup and hold slack by clock pair, functional mode:

========== ========== ========= ======== =======
launch     capture    setup ps  hold ps  failing
========== ========== ========= ======== =======
clk_core   clk_core   10.2      41.3     0
clk_core   clk_half   10.7      106.6    0
clk_core   clk_qtr    -12.8     35.5     3
clk_half   clk_core   50.7      125.3    0
clk_half   clk_half   376.4     43.2     0
clk_half   clk_qtr    121.0     82.2     0
clk_qtr    clk_core   46.7      186.4    0
clk_qtr    clk_half   696.4     98.0     0
clk_qtr    clk_qtr    1370.3    40.7     0
========== ========== ========= ======== =======

Shift mode: scan_clk to scan_clk, 9570.4 ps setup, 72.1 ps hold. Port paths
keep 190 ps (``eq_``), 145 ps (``pb_``) and 677 ps (``axi_``).

The three failing endpoints are two scan inputs into lanes 0 and 7 (the lane's
model times ``scan_in`` against its flip-flops whatever ``scan_en`` is, and
the ports stand at the north centre, up to 300 um away) and one register path,
``u_combine/hold_pending`` to ``u_preset/u_ram/ce_in`` (-10.0 ps). That path
leaves a ``clk_core`` register at the east end of the band and passes through
the recorder, the SRAM bridge and the tap manager to the preset SRAM at the
west edge, 550 um in one ``clk_core`` cycle. Registering ``hold_pending`` on
``clk_qtr`` in the recorder before any use would end it there.

Cells
-----

31,829 standard cells are placed (taps left out), above the 30,000 of the
specification's ceiling for the top; the error unit has half of them.

============ ====== =========
unit         cells  area um2
============ ====== =========
u_error      15655  1852.7
u_combine    6627   989.7
u_tapmgr     2519   261.3
u_record     1901   247.5
u_bridge     1711   177.7
u_regs       1527   170.2
u_axil       500    64.2
other        1389   143.4
============ ====== =========

Threshold voltages: LVT 22.0%, RVT 56.7%, SLVT 21.3%.

Congestion
----------

Placement ended at a routability-weighted congestion of 1.36. Global routing
of the placed database (``congestion.txt``, ten congestion iterations) leaves
9,794 overflow, all but 316 horizontal (M6 5,470, M4 3,019, M2 989). Three
quarters of it lies over the record SRAM row, where only M6 runs horizontally
above the SRAMs, and most of the rest in the band below it. The nets there are
the SRAMs' read data into the bridge (``rec_rdata``, 512 bits from eight SRAMs
into one read multiplexer) and the bridge's and recorder's own nets. Choosing
the addressed 32-bit half at each SRAM, and combining each face-to-face pair
in its channel, would cut the read data crossing the row from 512 to 128 wires.

What was not run
----------------

Clock tree, routing, the power grid's drop analysis and sign-off were not run.
The scan swap and chain stitching were left out.
