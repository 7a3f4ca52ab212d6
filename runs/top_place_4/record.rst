Top placement 4
===============

A third arrangement of the SRAM row, tried on the netlist of
``runs/top_place_2``: record pairs 0 and 1 and then the preset and snapshot
pair at the west edge, record pairs 2 and 3 at the east edge, the middle of
the row open. It was placed from a scratch copy of the floorplan script that
differs from ``flow/meq_top/floorplan.tcl`` of commit 8354ebc only in the
five ``place_pair`` calls::

   place_pair rec_a0 rec_b0 at x = 0
   place_pair rec_a1 rec_b1 at x = 44.24 um
   place_pair preset snap   at x = 88.48 um
   place_pair rec_a2 rec_b2 at x = die width - 88.48 um
   place_pair rec_a3 rec_b3 at x = die width - 44.24 um

   make top-place FOOTPRINT_TCL=<scratch copy> NUM_CORES=6
   make top-congestion

Global routing of the placed database overflowed by 7,960
(``congestion.txt``), against 1,158 with all four record pairs side by side
at the east end and 6,294 with the pairs spread evenly. Of the three
arrangements, the first leaves the most routing room at the centre, where
the error unit, the recorder and the partial-sum tree meet, and it stays.
