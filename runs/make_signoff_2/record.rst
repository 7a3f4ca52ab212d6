Closing make signoff run 2
==========================

One ``make signoff`` from an empty ``build/`` of a fresh clone at commit
``eb25ebb``, started at 16:08 on 2026-12-22 and ended at 19:42 (3 hours 34
minutes)::

   git clone <repository> ms && cd ms && ln -sfn /var/cache/brolga-meq/ms_build build
   make signoff

At this commit the stages from the clock tree on run on 14 threads
(``ROUTE_CORES``), synthesis to placement on 6, and each sign-off run on 12
(``SIGNOFF_CORES``) with the release bars (``signoff run --release``).

Result
------

``summary.txt`` is the driver's summary. 13 of its 14 steps passed; the lane
clock budget check (``make top-clock-budget``) missed at SS.

================== ==================================================================
Step               Result
================== ==================================================================
lane flow          39.7 min, synthesis to the ECO stage (``stages.txt``)
lane views         3.6 min
top flow           143.1 min, synthesis to the ECO stage; the ECO stage's check
                   read -0.4 ps of hold at FF in func and shift after its first
                   round, and its second round ran (45.6 min in all)
lane sign-off      ``SIGNOFF PASS meq_lane: 28 passed``, release bars, record
                   check 14 of 14 (``signoff_lane.txt``)
top sign-off       ``SIGNOFF PASS meq_top: 30 passed``, release bars, record
                   check 20 of 20, DRC in 1,411 s (``signoff_top.txt``)
flat timing        passes in func and shift at SS and FF at both levels, every
                   register measured (``flat_slack.txt``, ``clock_table.rst``)
scan flush         lane 4 chains, 3,041 flip-flops; top 36 chains, 27,077
                   flip-flops; 0 failing
reset simulation   passes at both levels
measurements       lane 59.37% with taps (58% +/- 3), SLVT 28.02% (lane) and
                   21.51% (top) of 35%, widest channel 11.988 um of 12 um
                   (``measure_lane.txt``, ``measure_top.txt``)
lane clock budget  **missed at SS**: 32 of 48 lane clock pairs over budget, by up
                   to 12.5 ps; passes at FF (``lane_budget.slow.rpt``,
                   ``lane_budget.fast.rpt``)
views              written for both levels
================== ==================================================================

Sign-off figures: lane setup +26.8 ps, hold +10.9 ps, 5,408.9 um2 of cells,
power 11.221 mW, the same as the make-built lanes of ``runs/make_signoff_1``
on 8 routing threads. Top setup +16.1 ps at SS, hold +15.0 ps, 4,246.6 um2
of own cells, wire length 572,250 um, power 136.8 mW. The top has 32,776
routed standard cells of its own (``measure_top.txt``).

Flat timing, worst slack in ps (``flat_slack.txt``): top func setup +16.1 at
SS (``clk_qtr`` to ``clk_core``), hold +10.5 at FF (``clk_core``); top
shift hold +9.3 at FF. The clock table (``clock_table.rst``) meets every
limit: latest register at SS 528.8 ps (``clk_core``, limit 600), 565.1 ps
(``clk_half``) and 539.0 ps (``clk_qtr``, limit 710); skew within a clock at
most 86.9 ps (``scan_clk``, SS) of 100; crossing pairs -47.6 to +27.9 ps at SS
and -27.0 to +21.4 ps at FF, of 60.

The lane clock budget miss
--------------------------

The lane's constraints carry, as inter-clock uncertainty, a budget for what
the top's clock distribution adds between two of the lane's clocks at its
pins (design plan, Clock tree, Budget at the lane pins). For clocks A and B
the hold budget A to B bounds late(B) - early(A) at the pins, so the
nominal offset d of B's arrival from A's must lie in
``s - hold(B to A) <= d <= hold(A to B) - s``, with s the spread between
early and late arrival (about 42 ps at SS). At SS that wants ``clk_half`` 7
to 38 ps before ``clk_core`` at the lanes' pins.

The top's clock balance at global route brought every branch, the lanes'
included, to one target arrival at the registers. With the lane's own
insertion delays (``clk_half`` 7.1 ps longer than ``clk_core`` at SS) that
puts ``clk_half`` about 7 ps before ``clk_core`` at the pins, the edge of
the window, and one delay buffer (about 12 ps) decides the side. In this run
``clk_half``'s lane branches got one buffer and reached the pins 1.3 ps
before ``clk_core`` (u_lane0, late arrivals 321.8 and 323.1 ps), and
``clk_qtr``'s none (299.8 ps). ``runs/top_eco_2``, which passed the check,
had ``clk_half`` 32 ps before ``clk_core``.

Flat timing, which times the lanes' own paths with the real arrivals, passes
every pair that missed its budget: at SS ``clk_half`` to ``clk_core`` setup
+21.8 ps, ``clk_core`` to ``clk_half`` hold +103.6 ps, ``clk_qtr`` to
``clk_half`` hold +60.4 ps, ``clk_half`` to ``clk_qtr`` setup +338.0 ps.
The miss is of the contract between the levels, not of a timed path.

Fix, first try (commit ``eec04ad``): the balance aimed the lanes' branches
at the middle of each pair's window, ``(hold(A to B) - hold(B to A)) / 2``
from the budget file, which does not depend on s: ``clk_half``'s pins 22.5 ps
and ``clk_qtr``'s 10 ps before ``clk_core``'s at SS. The same ``make
signoff`` resumed from the top's global-route stage. On the global route's
estimate its balance left lanes 4 to 7's ``clk_qtr`` branches 24.7 ps past
their aim, since one delay buffer (BUFx4 in LVT) gives 29.1 ps at SS there
(measured with OpenSTA on this run's routed top, by swapping the buffer's
cell: BUFx2 SLVT 21.2 ps, BUFx4f SLVT 17.5 ps, BUFx6f SLVT 16.0 ps). By the
window arithmetic above that pattern misses the ``clk_half`` to ``clk_qtr``
budget by about 15 ps, so the run was stopped during detailed route.

Fix, second try (commit ``7edad1b``): the lanes' ``clk_half`` and ``clk_qtr``
branches no longer go to the common target. For each lane pair the balance
chooses their delay buffer counts (0 to 3) for the largest smallest margin
to the three windows, from the present arrivals, the ``clk_core`` branch's
arrival and each site's measured step, with BUFx6f in SLVT (16 ps) as their
delay buffer. ``make signoff`` resumed again from the top's global-route
stage; the result is in ``runs/make_signoff_3``.

Not kept: the step logs and databases of this run stay in its build folder,
outside the repository.
