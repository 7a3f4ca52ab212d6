Lane placement 2
================

The lane at NTAPS 2, taken through global and detailed placement (``3_place``)
and timed at the slow corner with ideal clocks, its constraints, the 5% derates
and the uncertainty of each clock. Made by::

   make lane-place lane-place-timing lane-place-picture
   signoff run signoff/meq_lane.toml --early build/flow/meq_lane/results/asap7/meq_lane/base/3_place.odb --out build/signoff/meq_lane.early

Synthesis kept the units apart (cells and area at the slow corner, before the
scan swap):

=============  =======  ==========
unit           cells    area um2
=============  =======  ==========
u_adapt         12,994     1,550.0
u_xfir          12,549     1,566.9
u_mimo          10,133     1,196.6
u_capture        3,238       382.5
u_nco            2,254       273.5
u_cfg            1,343       165.7
u_tap_xfer         199        33.5
meq_lane            11         1.4
total           42,721     5,170.3
=============  =======  ==========

The outline script sized the die from that area, the 3,040 scan flip-flops
(222.7 um2 more) and the growth measured in placement 1: 69.39 by 138.78 um,
core 67.23 by 136.62 um. At ``3_place`` the lane has 40,805 cells and
5,272 um2 of cells and taps, 57.4% of the core. Of the cells 15.8% are LVT,
55.0% RVT and 29.2% SLVT (33.0% at synthesis).

Worst slack per clock pair, in ps:

==========  ==========  =======  =====  =================
launch      capture     setup    hold   failing endpoints
==========  ==========  =======  =====  =================
clk_core    clk_core     -57.1    40.6  1
clk_core    clk_half     265.5   127.8  0
clk_core    clk_qtr      231.6    93.8  0
clk_half    clk_core     161.9    84.5  0
clk_half    clk_half     778.4    40.8  0
clk_half    clk_qtr    1,172.6   155.8  0
clk_qtr     clk_core     371.1    68.2  0
clk_qtr     clk_qtr    1,725.7    40.7  0
scan_clk    scan_clk   7,545.7    40.6  0 (shift mode)
==========  ==========  =======  =====  =================

The one failing endpoint is the ``pb_ready`` port. Its register is the lane's
core reset stage, which also drives the reset of every clk_core unit, so its
output carries the head of a seven-level buffer tree::

   pb_ready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     116.0   116.0 ^
   place3099/Y (BUFx2_ASAP7_75t_L)                60.7   176.7 ^
   _06_/Y (INVx11_ASAP7_75t_SL)                   15.0   191.7 v
   output188/Y (BUFx2_ASAP7_75t_L)                74.1   265.7 v
   pb_ready (out)                                 11.4   277.1 v
   output external delay                        -750.0   220.0
   slack (VIOLATED)                                        -57.1

The same tree reaches the integer delay line (``u_capture/delay_taps``) with
51 ps to spare and the FIR line with 55 ps. The data path itself is not the
limit: the worst clk_core stages are the tap and data inputs of the MIMO
partial products (92 and 97 ps), the partial-sum register (114 ps) and the
NCO table (149 ps). The fix is in the RTL: a reset stage register of its own
for ``pb_ready`` (with a keep attribute, since synthesis merges equal
registers), or one reset stage per unit.

In shift mode 96 SI pins are reported unconstrained. Their chain
predecessors are the coefficient registers behind the hand-off clock gate,
whose test enable is held at 1 there; OpenSTA passes no rising edge through
an ICG so held, and sign-off times these registers itself.

The early sign-off run (lock, taps, sdc, constrained, exceptions in both
modes) passed, with the lane's port budgets added to its configuration.
