make signoff run 5 (not finished)
=================================

``make signoff`` from an empty ``build/`` in a fresh clone at commit
``add632a`` (release 1.0), started at 06:49 on 2026-12-23 on a machine of the
same kind (15 cores, 48 GiB) as that of ``runs/make_signoff_4``::

   git clone REPOSITORY && cd CLONE && make signoff     # add632a

Its aim was the one run from an empty ``build/`` without a stop that
``runs/make_signoff_4`` did not make. It could not end: this machine ran every
stage 1.2 to 2.8 times slower than the machine of ``runs/make_signoff_4``, at
the same thread counts, so the whole run would take about 10 hours, more than
the time the machine was held. When this record was written at 12:12, the run was in the top's detailed
route (eighth pass, 126 minutes in), and the machine was to be given back
before the run could end; what it had done up to then is recorded here.

Stage times
-----------

``stages.txt`` lists the stages that ran, from the driver's step logs.

=================== ================== ==================
Stage               make_signoff_4     this run
=================== ================== ==================
lane-synth          2.1 min            5.9 min
lane-floorplan      1.8                3.4
lane-place          5.3                10.1
lane-cts            4.4                8.9
lane-grt            2.7                6.2
lane-route          10.4               19.1
lane-final          2.5                4.2
lane-eco            10.0               21.9
lane flow in all    39.2               80.0
top-synth           2.1                2.8
top-floorplan       3.2                3.7
top-place           7.4                11.6
top-cts             23.3               40.9
top-grt             29.4               50.7
top-route           64.8               over 126, not ended
top-final           5.9                not run
top-eco             134.7 (resumed)    not run
=================== ================== ==================

The top's ECO stage and the checks after it took about 160 minutes in
``runs/make_signoff_4``. At the ratios above (1.7 to 2.2 for the stages that
run on 14 threads) they would take about 4.5 hours here, after about 5.5 hours
for the stages that ran.

Results so far
--------------

- Lane: every stage from synthesis to the views ran from empty and passed.
  ``SIGNOFF PASS meq_lane: 28 passed`` with the release bars
  (``signoff_lane.txt``). Its figures are the same as in
  ``runs/make_signoff_4``, to the digits that sign-off prints: setup
  +0.026843 ns, hold +0.010917 ns, 42,724 synthesized cells, 5,408.9 um2 of
  cells, 1.4956e+05 um of wire, 11.221 mW. The build repeats on another
  machine at the pinned thread counts.
- Top, global route: the clock balance predicted 54.0 to 55.1 ps of margin for
  the four lane pairs (``5_1_balance.log``, FLW-0852), the same figures as in
  ``runs/make_signoff_4``.
- Top, detailed route: 12,240 violations after the first pass, as in
  ``runs/make_signoff_4``; then 1,713, 1,090, 50, 21, 19 and 19 after the
  second to the seventh pass (``5_2_route.log``, DRT-0199), against nine
  passes to none in 64.8 minutes there.

What this run does not show
---------------------------

It does not show one ``make signoff`` from an empty ``build/`` that passes
without a stop. The release's figures stay those of ``runs/make_signoff_4``,
which passed all 14 steps after one resume at a later commit that changed
only the top's ECO stage. On a machine of this speed the run from empty needs
two holdings of the machine; ``make signoff`` resumes by its stamps, so the
second invocation starts from the first stage that did not finish.
