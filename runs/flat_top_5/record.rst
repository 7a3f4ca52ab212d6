Flat timing 5
=============

Flat timing of the routed top of ``runs/top_route_4`` with the lane of
``runs/signoff_lane_3`` linked in for ``u_lane0`` to ``u_lane7``, with the
script of commit 2d269fb (``runs/flat_top_4``), and the lane clock budget
check on the same top::

   FLAT_THREADS=2 make flat-top
   make top-clock-budget BUDGET_DIR=build/budget/top_route_4

Verdicts (``verdicts.txt``): func at SS FAIL (2 classes), shift at SS PASS,
func at FF FAIL (2 classes), shift at FF FAIL (1 class). Every register is
measured in both modes (27,078 on ``scan_clk``, 17,938 / 2,185 / 6,955 on the
three functional clocks). Worst slack in ps by clock pair:
``meq_top.func.slow.txt`` and the other excerpts.

The lanes' tap hand-off (design review case L1) now meets hold at FF:
``clk_qtr`` to ``clk_core`` +47.3 ps (-14.4 ps on 356 endpoints in
``runs/flat_top_3``), and no endpoint inside a lane fails in any clock pair at
SS or FF. The misses left are the top's:

- func SS, setup: -17.5 ps at 4 ``clk_core`` endpoints, from the core reset
  register ``core_rst_n_q`` through the four pair buffers of ``rst_core_n``
  into ``u_lane6/pb_ready`` and lane 7 (the lane's timing view at its
  ``rst_core_n`` pin, which sign-off reads, does not show it); -9.0 ps at 10
  ``clk_half`` to ``clk_core`` endpoints, sign-off's own setup path
  (``u_regs/restart`` into ``u_combine``);
- func FF, hold: -1.7 ps at 6 ``clk_half`` endpoints (``axi_wstrb[2]`` into
  ``u_axil``) and -3.6 ps at 2 SRAM write-data pins of ``u_rec_b2``;
- shift FF, hold: -11.9 ps at 71 endpoints, the AXI inputs into ``u_axil``
  (sign-off: -7.5 ps at 65).

Clock table (``clock_table.rst``, also ``doc/clock_table.rst``): every limit
met. Latest register at SS 533.0 ps (``clk_core``, limit 600), 563.4 ps
(``clk_half``) and 557.1 ps (``clk_qtr``, limit 710); skew within a clock
at most 77.4 ps (``clk_half`` at SS, and ``scan_clk``; limit 100); crossing
pairs -21.9 to +36.4 ps at SS and -17.4 to +26.5 ps at FF (limit 60).

Lane clock budget on this top (``lane_budget.slow.rpt``,
``lane_budget.fast.rpt``): PASS at both corners; worst over the lanes 70.5 ps
of setup and of hold extra at SS (budget 80), 42.9 ps at FF (budget 50).
