Top sign-off 4
==============

Sign-off of the routed top of ``runs/top_route_4`` (after its ECO stage),
with the lane of ``runs/signoff_lane_3``, sign-off configuration of commit
024a320, in three runs side by side, each in its own folder::

   signoff run signoff/meq_top.toml -j 5 --out build/signoff/meq_top --record --only \
     lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,bench,coverage,mutants,frozen,rebuilt,faults,record
   signoff run signoff/meq_top.toml -j 6 --out build/signoff/top_drc --only drc
   signoff run signoff/meq_top.toml -j 2 --out build/signoff/top_lvs --only lvs,gatesim

``signoff.txt``, ``signoff_drc.txt`` and ``signoff_lvs_gatesim.txt`` hold
their lines.

Electrical now passes at every corner in both modes (38 pins over the slew
limit at SS in ``runs/signoff_top_3``); the check failed only because the
pending row ``meq_top:electrical`` had nothing left to cover, and the row is
removed. LVS (7 of 7) and gatesim pass. DRC passes (3 of 3 items; the deck
ran on 269 of the die's 1,342 windows, and 217,018 markers in 17 rules that
stock blocks break too are not judged), in 78 minutes on six threads. Every
other group of the main run passes: lock, design, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power (136.84 mW),
ir (VDD 1.07%, VSS 1.03%), corners, parasitics, clocks, sdc, constrained,
exceptions, levels, goals, bench, coverage and mutants; not applicable:
frozen, antenna, rebuilt, faults. The run wrote the top's 18 figures into
``runs/signoff.csv``.

Slack is open, on its narrowed pending row:

- setup -9.0 ps at SS in func, 10 endpoints (-38.0 ps in all):
  ``u_regs/restart`` (``clk_half``) into ``u_combine/hold_data[193]``
  (``clk_core``), through a chain of the placer's LVT buffers (BUFx2, BUFx3,
  BUFx10, BUFx6f) to 56 loads. The ECO's slow session had met setup on its
  estimate (+0.9 ps); the fast session's 410 hold cells and the extraction
  after the route took it back;
- hold -3.6 ps at FF in func, 2 endpoints (SRAM write data of ``u_rec_b2``,
  -4.1 ps in all; the SRAM's view is typical only);
- hold -7.5 ps at FF in shift, 65 endpoints (-216.3 ps in all), AXI inputs
  into ``u_axil``: in shift the port budgets count from the mean
  ``scan_clk`` arrival, which a ``clk_core`` register sets (317 ps at FF),
  while the AXI registers sit on the ``clk_half`` tree (369 ps at FF). The
  flow and the ECO repair hold with the functional constraints only, so no
  stage repairs the shift-mode port paths. (``runs/signoff_top_3`` had -7.2
  ps in both modes on 35 endpoints.)

The next step is a second ECO round with a hold session in shift mode and
setup kept at SS.
