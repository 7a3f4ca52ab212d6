make signoff run 7: release 1.1
================================

``make signoff`` from an empty ``build/`` in a fresh clone at commit
``6ed514f`` (RTL of ``51ac55e``), started at 07:19 and ended at 12:46 on
2026-12-24, without a stop::

   git clone REPOSITORY && cd CLONE && make signoff     # 6ed514f

``summary.txt`` is the driver's summary: **all 14 steps passed**, in 327
minutes. ``stages.txt`` lists every stage's time. The picture
``top_final.png`` was made afterwards from this run's final database by
``make top-final-picture``.

================== ==================================================================
Step               Result
================== ==================================================================
lane flow          36.9 min; lane netlist md5 5aea72f6d5c8c53cddb15354e6cc8819
top flow           259.1 min: synthesis 1.8, floorplan 2.4, placement 6.4, clock
                   tree 22.0, global route 32.2, detailed route 56.7 (11,510
                   violations after the first pass, none after the twelfth),
                   final 7.1, ECO stage 130.4 in two rounds; top netlist md5
                   4c03e8e751ce7b780387d5396a64bc37
top ECO stage      before it, at SS setup +8.1 ps, at FF hold +0.3 ps (the flow's
                   figures); round 1 added 125 cells (slow func), 161 hold
                   buffers (fast func) and 46 (fast shift); its check read setup
                   +3.2 ps at SS, short of its 5 ps margin, so round 2 added 32,
                   13 and 1 cells
lane sign-off      ``SIGNOFF PASS meq_lane: 28 passed``, release bars
                   (``signoff_lane.txt``): setup +26.8 ps, hold +10.9 ps,
                   11.221 mW, the figures of release 1.0
top sign-off       ``SIGNOFF PASS meq_top: 30 passed``, release bars, DRC, LVS,
                   gate-level simulation and the levels check included
                   (``signoff_top.txt``): setup +5.3 ps at SS, hold +14.2 ps,
                   26,382 synthesized cells, 4,264.9 um2 of the top's own cells,
                   136.69 mW, static IR drop VDD 1.07%, VSS 0.96% (limit 2%);
                   crossings pass with the static entry on bits 26 to 31 of each
                   lane's ``cfg_rdata`` (``crossings.txt``)
flat timing        passes in func and shift at SS and FF at both levels, every
                   register measured (``flat_slack.txt``): top func setup +5.3 ps
                   at SS (``clk_core`` to ``clk_qtr``), hold +10.9 ps at FF; shift
                   hold +5.9 ps at FF
clock table        every limit met (``clock_table.rst``): latest register at SS
                   508.0 ps (``clk_core``), 506.8 (``clk_half``), 513.0
                   (``clk_qtr``); skew within a clock at most 58.8 ps (SS) and
                   37.9 ps (FF); crossing pairs -27.2 to +34.4 ps (SS), -16.0 to
                   +26.5 ps (FF)
lane clock budget  passes at SS and FF on the final database
                   (``lane_budget.slow.rpt``, ``lane_budget.fast.rpt``)
scan flush         36 chains, 27,123 flip-flops, 1,173 shift cycles, 0 failing
                   (top); 4 chains, 3,041 flip-flops (lane)
other checks       reset simulation, measurements and views pass; the top has 32,854 routed standard cells of its own, SLVT
                   22.87% (``measure_top.txt``); the lane 42,613, SLVT 28.02%
                   (``measure_lane.txt``)
================== ==================================================================

Against release 1.0 (``runs/make_signoff_4``), the top's setup slack at SS
fell from +11.8 to +5.3 ps; the worst path now ends in ``clk_qtr`` from
``clk_core``. The 46 registers that the repaired bridge adds are ``clk_qtr``
registers (7,001 against 6,955).
