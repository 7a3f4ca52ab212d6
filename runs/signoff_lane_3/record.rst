Lane sign-off 3
===============

Sign-off of the routed lane of ``runs/lane_eco_1`` (lane clock budget of
commit e50f136, tree of ``runs/lane_route_4``, routes of
``runs/lane_route_5``, ECO of ``runs/lane_eco_1``), with the sign-off
configuration of commit 024a320, one whole run::

   signoff run signoff/meq_lane.toml --out build/signoff/meq_lane -j 4 --record

``SIGNOFF PASS meq_lane: 27 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record`` (``signoff.txt``). The run wrote the lane's
12 figures into ``runs/signoff.csv``.

Slack passes in both modes at every corner, with the lane clock budget as
inter-clock uncertainty at each corner's own figures: setup +22.0 ps, hold
+12.9 ps (route 3 without the budget: +39.7 and +11.7). Electrical passes
(29 SE pins over the slew limit before the ECO). Synthesized cells 42,724,
cell area 5,412.3 um2 in a die of 9,629.9 um2 (the specification's outline
goal is 9,440 to 9,820 um2), wire length 149,780 um, power 11.237 mW.

The project's own checks on the same database, run after the sign-off:

- flat timing of the lane alone (``make flat-lane``, ``FLAT_THREADS=2``): all
  four sessions pass; hold at FF +5.5 ps (``clk_core`` to ``clk_qtr``, with the
  larger of the two corners' budget, since the session names no corner),
  setup at SS +22.0 ps; every register measured in both modes (3,041 on
  ``scan_clk`` in shift); clock table in ``flat_clock_table.rst`` (no limit
  missed);
- scan flush (``make scan-flush-lane``): 4 chains, 3,041 flip-flops, 0 failing
  (``scan_flush.txt``);
- measurements (``make lane-measure``): 42,634 standard cells, 58.93%
  utilization with taps 59.41% (target 58% +/- 3), SLVT 28.11% (limit 35%)
  (``measure.txt``).
