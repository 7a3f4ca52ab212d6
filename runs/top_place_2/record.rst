Top placement 2
===============

The top placed with the routed lane's views (``runs/lane_route_3``), RTL of
commit 69749aa (error unit sharing its multipliers, SRAM read chain) and the
flow of commit 7ab8158 (scan stitch of the top's own flip-flops)::

   make top-place NUM_CORES=8
   make top-congestion top-place-timing top-check-floorplan top-picture

The synthesized top has 26,193 cells (30,027 with the unshared error unit of
the first synthesis this session); 28,678 cells at placement. The scan swap
made 2,740 scan flip-flops, stitched in chains of 865, 865 (``clk_core``), 273
(``clk_half``) and 737 (``clk_qtr``). The floorplan check passes.

Global routing of the placed database overflowed by 1,158 (9,198 in
``runs/top_place_1``), nearly all of it horizontal, between x = 400 and
550 um over the record SRAM pairs (``congestion.txt``)::

   M2   28.19%   89
   M4   24.37%  180
   M6   24.63%  870

Over an SRAM only M6 runs east and west. The four record pairs stood side by
side at the east end, so the write data and addresses for the far pairs
crossed the near ones on M6. The next placement spreads the five SRAM pairs
along the row with open areas between them (``runs/top_route_1``).

Timing with ideal clocks at the slow corner (``place_timing_func.txt``) shows
two long paths that the floorplan alone does not cure:

============================  ========  ===========================================
clock pair                    setup ps  path
============================  ========  ===========================================
``clk_half`` to ``clk_qtr``   -290.7    AXI request address, bridge select, the
                                        ten-stage SRAM read chain, byte merge and
                                        record write-data multiplexer, into the
                                        SRAM's ``wd_in``: 2 ns for 600 um
``clk_core`` to ``clk_qtr``   -169.6    ``u_combine/hold_pending``, recorder free
                                        flag, bridge start, SRAM ``ce_in``: 1 ns
                                        for 550 um
============================  ========  ===========================================

Both are open. The first needs the bridge's window select held in a
``clk_qtr`` register from the start of the access, so that the chain is timed
over 4 ns; the second needs the recorder's free flag to be known one
``clk_core`` cycle earlier. Both change the RTL and are listed in the README.
