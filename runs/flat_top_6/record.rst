Flat timing 6
=============

Flat timing of the routed top of ``runs/top_eco_2`` (the top of
``runs/top_route_4`` after a second ECO round) with the lane of
``runs/signoff_lane_3`` linked in for ``u_lane0`` to ``u_lane7``, at commit
0b4105e, in the top's work folder of the ECO round (``build/flow/top_eco2``,
since taken as ``build/flow/meq_top``)::

   FLAT_TOP_NETLIST=build/flow/top_eco2/results/asap7/meq_top/base/6_final.v \
   FLAT_TOP_SPEF=build/flow/top_eco2/results/asap7/meq_top/base/6_final.spef \
   FLAT_THREADS=2 scripts/flat_timing.sh build/flat/top_eco2 meq_top
   python3 scripts/clock_table.py build/flat/top_eco2 --out build/flat/top_eco2/clock_table.rst

Verdicts (``verdicts.txt``): PASS in func and shift at SS and FF. Every
register is measured in both modes (27,078 on ``scan_clk``, 17,938 / 2,185 /
6,955 on the three functional clocks). Worst slack in ps by clock pair is in
``meq_top.func.slow.txt`` and the other excerpts. The smallest:

- func SS, setup: +10.7 ps ``clk_half`` to ``clk_core`` (-9.0 in
  ``runs/flat_top_5``), +11.9 ps ``clk_core`` to ``clk_core`` inside
  ``u_error`` (-17.5 in flat_top_5 on the ``rst_core_n`` chain into lanes 6
  and 7, now behind BUFx12f pair buffers and no longer the worst path; its own
  slack was not reported);
- func FF, hold: +11.5 ps ``clk_core`` to ``clk_core``, +13.7 ps ``clk_qtr``
  to ``clk_qtr`` (-3.6 at two SRAM pins), +14.6 ps ``clk_half`` to
  ``clk_half`` (-1.7 at AXI inputs);
- shift FF, hold: +8.1 ps (-11.9 at 71 AXI inputs).

Clock table (``clock_table.rst``): every limit met. Latest register at SS
533.1 ps (``clk_core``, limit 600), 563.4 ps (``clk_half``) and 557.1 ps
(``clk_qtr``, limit 710); skew within a clock at most 77.2 ps at SS (``clk_half``
and ``scan_clk``) and 82.4 ps at FF (``scan_clk``), limit 100; crossing pairs
-21.8 to +38.1 ps at SS and -17.5 to +27.7 ps at FF (limit 60). The table
names the work folder that the run read.
