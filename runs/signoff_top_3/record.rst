Top sign-off 3
==============

Sign-off of the routed top of ``runs/top_route_3`` (grid of commit e1419eb,
global-route hooks of 4a58a62, delay buffers renamed as in 81101f3),
sign-off configuration of commit 81101f3, in three runs side by side, each in
its own folder::

   signoff run signoff/meq_top.toml -j 5 --out build/signoff/meq_top --record --only \
     lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,bench,coverage,mutants,frozen,rebuilt,faults,record
   signoff run signoff/meq_top.toml -j 8 --out build/signoff/top_drc --only drc
   signoff run signoff/meq_top.toml -j 2 --out build/signoff/top_lvs --only lvs,gatesim

``signoff.txt``, ``signoff_drc.txt`` and ``signoff_lvs_gatesim.txt`` hold
their lines. The first
run wrote the top's 18 figures into ``runs/signoff.csv`` (``--record``).

Passed: lock, design, size, placement, structure, crossings, parasitics,
corners, equiv, power (136.5 mW), bench, rtl, macros, exceptions,
constrained, sdc, coverage, routing, mutants, levels, goals; gatesim (24 of
24 items) and lvs (7 of 7). Not applicable: rebuilt, frozen, faults (the
configuration lists none for the top), antenna (the kit has no antenna
rules).

Met now, failed only on their pending rows (which had nothing left to cover
and are removed):

* grid: both rails in one piece, every pin fed (904 pins and shapes cut off
  from VSS in ``runs/signoff_top_2``);
* ir: VDD 1.07%, VSS 1.04% against 2% (bump feed points); VSS was not in one
  piece before;
* clocks: clock slew 29.2 ps at TT against 60 (121.4 ps before, on the
  record's write stage); port skew 13.3 ps at SS against 50 for
  ``clk_core`` (68.6 ps before), 6.0 ps for ``clk_half``, 6.8 ps for
  ``clk_qtr``; mean register arrival 515.5, 523.0 and 529.5 ps at SS for
  ``clk_core``, ``clk_half`` and ``clk_qtr`` (design target 520 ps);
  sign-off's clock skew figure 78.5 ps;
* record: the top's figures had not been recorded.

Slack: setup met, +13.0 ps at SS (-16.0 ps in ``runs/signoff_top_2``); hold
-7.2 ps at FF in both modes, 35 endpoints, -83.3 ps in all
(``u_regs/rec_decim[5]`` into ``u_record/decim_q[5]``; -51.9 ps on 32
endpoints before); the slow and typical corners meet hold.

Electrical, new: signal slew over 320 ps on 38 pins at SS
(``u_tapmgr/_2235_/Y`` 533 ps, a ``u_combine`` net into 24 gate inputs at
about 400 ps) and on 23 at TT and FF. Read from the routed database
(6_final.odb, pins and drivers): ``tap_wdata[10]``, ``[13]`` and ``[15]`` are
each driven by one INVx4 in ``u_tapmgr`` to the eight lanes over 655 um of
pin span without a repeater, and the ``u_combine`` net comes from a BUFx3
into 24 loads. Why the routed slews exceed the global-route stage's estimate
this much has not been traced.

drc (``signoff_drc.txt``; 269 of the die's 1,342 windows, 67 minutes on
eight jobs beside the other runs): every judged rule passes, and the check
failed only on its pending row, which is removed. The M6.W.2 and V7.M7.EN.1
markers of ``runs/signoff_top_2`` are gone with the M5-to-M8 via stacks.
216,294 markers of 17 rules that stock blocks break too are not judged.
