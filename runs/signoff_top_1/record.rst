Top sign-off 1
==============

The first sign-off run of the routed top: the database of ``runs/top_route_1``
(293 detailed-route violations), flow of commit aacde8b with the GDS merge and
buffer names of the commits after it, sign-off configuration of commit
0b4e614 (before the ``[[allow]]`` and ``[[crossing]]`` entries that this run
asked for)::

   signoff run -j 6 signoff/meq_top.toml --out build/signoff/meq_top \
     --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals

Bench, coverage and mutants were run on their own this session (see the
README); gatesim, drc and lvs were left out (the GDS carries the router's
shorts). Verdict: ``SIGNOFF FAIL``; ``signoff.txt`` holds its lines. The
failing items of equiv, rtl, placement, macros, grid, antenna, power, ir,
corners, parasitics, electrical, sdc, constrained, exceptions and levels were
only their pending rows, which had nothing left to cover: every check of
those groups passed, and the rows were removed.

Figures (report.json): 26,210 synthesized cells, 31,561 placed top cells
(341,209 with the lanes), worst setup -121.3 ps (SS, functional mode;
+11.6 ps at FF), worst hold -49.4 ps (FF), static IR drop 9.3 mV, 1.32% of
the supply against the top's 2.0% (feed points under the bumps of
``signoff/meq_top.power.toml``), power 135.7 mW (127.7 mW of it in the lanes
and SRAMs). Mean register clock arrival of the top's registers at SS:
602.5 ps (``clk_core``), 549.3 ps (``clk_half``), 591.6 ps (``clk_qtr``),
against 509.5 to 528.7 ps for the branches in the clock-tree step's estimate
(``runs/top_cts_3``): the routed clock wires are slower than the estimate on
M5, by 30 to 80 ps.

Open items from this run:

- routing: the detailed-route violations, as ``runs/top_route_1``.
- slack: setup on the scan ports into the far lanes (``scan_in[3]`` into
  ``u_lane0``, -121.3 ps, 26 endpoints) in the functional mode, hold at FF
  on AXI address registers into the preset SRAM (-49.4 ps, 303 endpoints).
- clocks: clock slew 87.2 ps at TT against 60 ps on 36 clock pins of
  ``u_record``'s write stage.
- structure: the two constant AXI response bits and the four unread low
  address bits; crossings: the three reset pins and the lanes' constant
  ``cfg_rdata`` bits 26 to 31. Both are listed in ``signoff/meq_top.toml``
  after this run and not run again.

A second run of the two groups with the new entries, on the same database
(``signoff run -j 2 signoff/meq_top.toml --only structure,crossings --out
build/signoff/top_sc_s3``), passed every item of both; their pending rows
were removed.
