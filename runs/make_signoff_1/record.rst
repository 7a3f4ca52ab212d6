Closing make signoff run 1
==========================

One ``make signoff`` from an empty ``build/`` of a fresh clone at commit
``217e6e3``, started at 09:16 on 2026-12-22 (the third start of the closing
run; the first two, at ``f140f96`` and ``33e7f28``, lost their build folder
when the machine was replaced)::

   git clone <repository> ms && cd ms && ln -sfn /var/cache/brolga-meq/ms_build build
   make signoff

Stage times (``stages.txt``, from the step logs in ``build/make_signoff/``):
lane flow to its ECO 105.8 minutes, lane views 8.3 minutes, top through global
route 139.6 minutes. When this record was written at 14:20 the top's detailed
route stage was running. The top's final report, its ECO stage, the top's
sign-off and the project's checks had not run.

The lane's whole sign-off ran beside the top's flow on the lane that this run
built (``signoff_lane.txt``)::

   signoff run -j 8 signoff/meq_lane.toml --out build/signoff/meq_lane

``SIGNOFF PASS meq_lane: 28 passed``, with the record check passing (14 of 14
items within the recorded figures of ``runs/signoff.csv``). Figures: setup
+26.8 ps, hold +10.9 ps, cell area 5,408.9 um2 in a die of 9,629.9 um2, wire
length 149,560 um, power 11.221 mW. These are the same figures as the
make-built lane of the first start on the machine before, so the lane's build
repeats at the pinned thread counts (6 for synthesis to placement, 8 from the
clock tree on). They differ from the hand-built lane of ``runs/signoff_lane_3``
(setup +22.0 ps, hold +12.9 ps), which was built stage by stage with the
stages' earlier hooks.

The top's global-route stage read the worst hold at SS at +39.5 ps with no
failing endpoint before its slow-corner hold session, which added 148 cells.

Not done in this run: everything after the top's detailed route. The run
resumes by its stamps with the same command on the same ``build/``; from
the top's detailed route it needs about 4.5 hours (route about 1 hour, final
report, ECO stage about 1.5 hours, top sign-off beside the project's checks
about 1.5 hours).

Later on the same day the top's detailed route stage passed in 77.7 minutes
and its final report stage in 11.0 minutes; the ECO stage was then running.

CI (``.ci/run`` with an empty HOME, in a fresh clone at ``24d27fe``, beside
this run) passed: 14 checks passed, 0 failed.
