Top sign-off 5
==============

A whole sign-off run of the routed top of ``runs/top_eco_2`` (the top of
``runs/top_route_4`` after the second ECO round), with the lane of
``runs/signoff_lane_3``, at commit 0b4105e with ``signoff/pending`` empty,
from 03:33 to 05:00 beside the tree step of a ``make signoff`` run::

   signoff run signoff/meq_top.toml -j 6 --record

``signoff.txt`` holds its lines (the mutant survivors' notes left out).

Verdict: ``SIGNOFF PASS meq_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. The pending row ``meq_top:slack`` is removed: the
main run of the same database (``--only`` every group but drc, lvs, gatesim
and record) had failed slack only because the row had nothing left to cover.

Figures (``report.json``; the run wrote them into ``runs/signoff.csv``):

- slack: setup +10.7 ps at SS in func (-9.0 ps in ``runs/signoff_top_4``),
  hold +14.8 ps at FF in func and in shift (-3.6 and -7.5 ps); setup in
  shift +371.0 ps at SS; hold at SS +31.2 ps (func), +32.6 ps (shift);
- electrical: passes at every corner in both modes;
- 33,136 placed cells of the top's own, 4,274.3 um2 of cell area, 569,653 um
  of wire, 0 router violations;
- power 136.85 mW, of which 127.91 mW for the SRAMs (as stated) and the
  lanes at 11.24 mW each from the lane's own run;
- static IR drop VDD 1.07%, VSS 1.03% (limit 2%);
- clock: latest mean arrival 532.4 ps (``scan_clk`` at SS), skew 82.4 ps,
  port skew 14.8 ps, clock slew 36.0 ps;
- DRC: 0 violations on 269 of the die's 1,342 windows (217,686 markers in 17
  rules that stock blocks break too, not judged), 82 minutes;
- LVS 7 of 7, gate-level simulation 24 of 24, mutants and coverage pass;
  the levels check reads the lane's whole run (``runs/signoff_lane_3``).
