Top sign-off 2
==============

Sign-off of the routed top of ``runs/top_route_2`` (final database and GDS
made with the flow of commit 8f79160 and the final-report hook of aae1b75),
sign-off configuration of commit aae1b75, in three runs side by side, each in
its own folder::

   signoff run signoff/meq_top.toml -j 6 --out build/signoff/meq_top --only \
     lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,bench,coverage,mutants
   signoff run signoff/meq_top.toml -j 2 --out build/signoff/top_gatesim --only gatesim
   signoff run signoff/meq_top.toml -j 2 --out build/signoff/top_drc --only drc,lvs

``signoff.txt``, ``signoff_gatesim.txt`` and ``signoff_lvs.txt`` hold their
lines. The third run was stopped once lvs had finished, since drc at two
jobs would have taken hours (269 windows); drc then ran alone with ten jobs
(57 minutes, ``signoff_drc.txt``)::

   signoff run signoff/meq_top.toml -j 10 --out build/signoff/top_drc --only drc

drc (269 of the die's 1,342 windows): open, 3 of 5 items pass; 447 markers
of M6.W.2 (M6 wider than 640 nm across) and 95 of V7.M7.EN.1 (V7 enclosure
by M7), along y = 152.4 to 153.2 um at the 5.4 um pitch of the grid's M5
straps: the via stacks of ``flow/meq_top/pdn.tcl``'s M5-to-M8 connection
under the 1.6 um M8 straps, whose M6 and M7 landings are 1.536 um tall
(read from the database). 150,551 markers of 17 rules that stock blocks
break too are not judged.

Passed: lock, design, size, placement, structure, equiv, crossings,
electrical, parasitics, corners, exceptions, constrained, macros, sdc,
coverage, power, bench, rtl, mutants, levels, and gatesim (24 of 25 items)
and lvs (7 of 8); routing (6 of 7), goals (2 of 3), gatesim and lvs failed
only on their pending rows, which had nothing left to cover and were
removed. Antenna: not applicable (the kit has no antenna rules).

Failed or open:

* grid: 904 pins and shapes cut off from VSS, the rail of the row on the
  pin strip's top edge (the strip's trim of that run removed its vias);
  ir: error, VSS not in one piece. Commit aae1b75 mends the trim.
* slack: setup -16.0 ps at SS in the functional mode (``pb_valid[0]`` into
  lane 0, 4 of 7,468 endpoints); hold -51.9 ps at FF (32 endpoints,
  ``u_combine``'s scan inputs and ``u_error``'s squarer), -37.4 ps at TT,
  -12.7 ps at SS. In ``runs/signoff_top_1``: setup -121.3 ps, hold -49.4 ps
  (303 endpoints).
* clocks: clock slew 121.4 ps at TT on 25 register clock pins of
  ``u_record``'s write stage (limit 60); port skew 68.6 ps at SS (limit 50)
  on ``u_clkgen/phase_q[0]``, the register of the ``div_sync`` port, at
  513.3 ps against a mean of 581.9 ps.

Figures (``report.json``): 26,210 synthesized cells, 31,149 placed cells
of the top's own (341,209 with the lanes), worst setup -16.0 ps, worst hold
-51.9 ps, mean register clock arrival 581.9 ps (``clk_core``, SS), clock
skew 138.0 ps, power 136.2 mW (127.7 mW in the lanes and SRAMs, 3.8 mW in
the clock), throughput 8 GS/s in and 4 GS/s out, loop 30 cycles.
