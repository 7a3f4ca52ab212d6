Top placement 3
===============

The same netlist as ``runs/top_place_2`` with the five SRAM pairs spread at
an even step along the row (preset and snapshot at the west edge, the record
pairs after them, the last flush with the east edge), from the floorplan of
commit 9f2417b::

   make top-place NUM_CORES=6
   make top-congestion

The floorplan check passed (30 channels, widest 11.988 um, four open areas of
about 96 x 54 um). Global routing of the placed database overflowed by 6,294,
against 1,158 with the record pairs side by side (``congestion.txt``)::

   M2   26.39%   518
   M4   25.88%  1915
   M6   32.83%  3834

The overflow sat at x = 280 to 320 um over the whole height of the band and
the SRAM row: the middle pair (record pair 1) stood in the path of all the
traffic around the error unit, the recorder and the partial-sum tree at the
centre, with only the 12 um band and M6 over the pair to pass it. The spread
floorplan was dropped; the top is routed from ``runs/top_place_2``'s
placement.

Timing with ideal clocks at the slow corner was better than with the pairs
side by side (``clk_half`` to ``clk_qtr`` -192.3 ps against -290.7 ps,
``clk_core`` to ``clk_qtr`` -78.2 ps against -169.6 ps), since the write
multiplexers stood nearer their SRAMs, but the same two paths fail.
