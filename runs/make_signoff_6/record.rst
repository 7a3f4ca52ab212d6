make signoff run 6 (not finished)
=================================

``make signoff`` in a fresh clone with an empty ``build/``, for the first
layout of the top from the repaired RTL of commit ``51ac55e`` (the tap
manager's automatic snapshots and the bridge's write-back during a quarter
reset). The lane's RTL is unchanged. The run was started on 2026-12-24 and
followed the commits of that day::

   git clone REPOSITORY && cd CLONE && make signoff

The lane's stages from synthesis to global route ran first as ``make
lane-eco`` at ``e799731``, before the RTL change, and ``make signoff`` took
them as up to date by their stamps, since the lane's inputs did not change.
The driver was started at ``f585c2b``; the checkout was moved to ``5eee0c9``
while the lane ran (the bench's runs, in ``designs/meq_top.json``, which the
top's synthesis reads), so every top stage ran at ``5eee0c9`` or later.

Clock-tree stage stopped
------------------------

At ``5eee0c9`` the top's clock-tree stage stopped after 1.2 minutes::

   source flow/meq_top/cts.tcl
   Error: cts.tcl, 90 invalid command name "NULL"

The hook walks the ``clk_qtr`` register tree from ``clk_qtr_regs`` to find
its leaf buffers and followed the output net of every buffer. The tree
builder had put dummy loads on the ``clk_qtr`` leaf nets (CTS-0207, "Dummy
loads inserted", on ``clk_qtr_regs_1`` and others), and a dummy load is a
buffer whose output has no net. The repaired bridge adds 46 registers on
``clk_qtr``. The walk passed the trees of release 1.0, so they had no dummy
load below ``clk_qtr_regs``. Commit
``241ccf8`` passes over a buffer without an output net, as the shared tree
walk in ``flow/common/clock_tools.tcl`` already did, and ``make signoff``
resumed from the clock-tree stage.

Results so far
--------------

- Lane: ``SIGNOFF PASS meq_lane: 28 passed`` with the release bars
  (``signoff_lane.txt``), with the figures of ``runs/make_signoff_4`` and
  ``runs/make_signoff_5`` to the printed digits (setup +0.026843 ns, hold
  +0.010917 ns, 11.221 mW). Flat timing of the lane, its scan flush, the
  reset simulation of both levels (on the repaired RTL) and the lane's
  measurements passed (``summary_first.txt``).
- Top, placement, ideal clocks, slow corner (``place_timing_func.txt``):
  setup -21.5 ps on ``clk_core`` to ``clk_qtr``, 149 endpoints, on the
  known path from ``u_combine/hold_pending`` to ``u_record/write_data_q``
  through placement buffers (+5.7 ps in ``runs/top_place_7``). No path of
  the repaired bridge or tap manager is among the failing ones.
- Top, clock tree: setup -4.8 ps at SS after the stage's repair (the flow's
  estimate).
- Top, global route: overflow 0. The clock balance brought the branches to
  504.8 to 532.3 ps (target 520.0) and predicted 54.8 to 55.6 ps of margin
  at the lane pairs (54.0 to 55.1 in ``runs/make_signoff_5``). Hold repair:
  -6.0 ps (5 endpoints) before, +15.0 ps after at FF with 232 cells; +39.9 ps
  at SS. Setup +0.2 ps at SS on the global routes (the flow's estimate).
  After the last session two broadcast pair-buffer inputs exceed the slew
  limit (``bcast_cfg_wdata_30_p3_buf/A`` 382.9 ps against 320), which the
  ECO stage repairs in the same way as in ``runs/make_signoff_4``.
- Top, crossings: ``signoff run signoff/meq_top.toml --only crossings`` on
  the placed database of this run (copied as ``6_final.odb`` into a scratch
  work folder given with ``-D top=``) passes with the static entry narrowed
  to bits 26 to 31 of each lane's ``cfg_rdata``: 48 crossings, 8 lanes of
  6 bits (``crossings_place.txt``).

Not run
-------

The top's detailed route ended its first pass with 11,510 violations
(12,240 in ``runs/make_signoff_4``) and was in its second when this record
was written; its final stage, ECO stage, sign-off, flat timing, scan flush,
measurements, lane clock budget, clock table and views have not run. On
this machine a stage takes 2.1 to 2.6 times as long as in
``runs/make_signoff_4`` (lane flow 93.2 minutes against 39.2, top clock tree
49.9 against 23.3, global route 65.9 against 29.4). At those ratios the
remaining stages need about 8 hours (detailed route 64.8 minutes, ECO stage
134.7 and the checks after it about 25 in ``runs/make_signoff_4``).
