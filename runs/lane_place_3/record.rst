Lane placement 3
================

The lane at NTAPS 2 after two RTL changes: ``pb_ready`` has its own copy of the
core reset stage beside its pin, kept through synthesis by
``flow/common/synth_keep.tcl``, and the top's clock generator enables its
always-on gate from a kit flop. Made at commit 0cf4e83 plus the keep hook
(committed with this record) by::

   make lane-place lane-place-timing lane-place-picture

Timed at the slow corner with ideal clocks, the functional constraints, 5%
derates and each clock's uncertainty (``place_timing.func.rpt``).

==========  ==========  =======  =====  =======
launch      capture     setup    hold   failing
==========  ==========  =======  =====  =======
clk_core    clk_core       67.8   40.6  0
clk_core    clk_half      254.6  135.7  0
clk_core    clk_qtr       222.9   83.7  0
clk_half    clk_core      127.2   71.9  0
clk_half    clk_half      775.5   40.3  0
clk_half    clk_qtr     1,067.4  173.0  0
clk_qtr     clk_core      370.2   67.8  0
clk_qtr     clk_qtr     1,729.7   40.6  0
==========  ==========  =======  =====  =======

The ``pb_ready`` port, at -57.1 ps in placement 2, no longer limits. The worst
``clk_core`` path is now the low partial product of the MIMO stage, from the
MIMO line register through its fan-out buffers into a 12 x 6 multiply::

   u_mimo/line[15]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)    62.7    62.7 ^
   u_mimo/place2885/Y (BUFx5_ASAP7_75t_L)                   48.8   111.5 ^
   u_mimo/_10164_/Y (INVx3_ASAP7_75t_L)                     55.8   167.3 v
   u_mimo/place2618/Y (BUFx2_ASAP7_75t_L)                   95.9   263.2 v
   ...
   u_mimo/low_q[1][52]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)        2.5   864.6 ^
   slack (MET)                                                      67.8

========================  ============  ============
figure                    placement 2   placement 3
========================  ============  ============
cells at placement        40,805        40,809
cell and tap area         5,272 um2     5,273 um2
utilization               57.4%         57.4%
SLVT share                29.2%         29.2%
worst clk_core setup      -57.1 ps      +67.8 ps
worst hold (ideal)        40.6 ps       40.3 ps
========================  ============  ============

The floorplan check (``make lane-check-floorplan``) then passed twelve of its
thirteen rules and failed ``supply_connections``: the 1,293 buffers that
placement adds were not joined to the supply nets. The flow now runs
``global_connect`` after detailed placement (``flow/common/connect_supplies.tcl``);
this database predates that change.
