Top ECO 2
=========

A second round of the ECO stage on the routed top of ``runs/top_route_4``
(its database after the first round, which ``runs/signoff_top_4`` signed
off but for slack), at commit 0b4105e, in a copy of its work folder
(``build/flow/top_eco2``, taken as ``build/flow/meq_top`` once checked). The
sessions are those that ``make top-eco`` now runs (``ECO_SESSIONS = slow:func
fast:func fast:shift``), with sign-off's own parasitics of
``runs/signoff_top_4`` (``SS.spef`` and ``FF.spef`` of its parasitics folder,
copied to ``build/eco2_spef``) and one edit, ``flow/meq_top/eco_reset_drive.tcl``,
which gives the twelve reset pair buffers the cell that
``flow/meq_top/bus_repeaters.tcl`` now gives them. Each session is the ORFS
command of the rule (``make -f $FLOW_HOME/Makefile ... run
RUN_SCRIPT=flow/meq_top/eco.tcl CORNERS=<corner> ECO_SDC=<mode's SDC>
ECO_SPEF=<corner's SPEF> ECO_SETUP_MARGIN=15``) on seven threads, beside the
lane of a ``make signoff`` run on eight; then ``do-6_report do-gds``.

The first attempt's shift session found no register clocked (worst hold
+252.7 ps): the kit's clock gates drop their rising arc when the test enable
is held at 1, as the flat timing script had found. ``eco.tcl`` now reads the
sequential libraries without that condition, and the round was run again
from its start.

========================= ================= ================================= ===========================
Session                   Before            Repair                            After, on the estimate
========================= ================= ================================= ===========================
slow, func (flow SDC)     setup -9.0 ps     12 reset buffers to BUFx12f;      setup +15.5 ps
                                            15 slew violations, 12 buffers;
                                            setup on 87 endpoints: 15 cells
                                            resized, 1 cloned
fast, func (flow SDC)     hold -3.6 ps      60 endpoints, 62 hold buffers     hold +15.0 ps
fast, shift (sign-off's   hold -1.6 ps      69 endpoints, 94 hold buffers     hold +15.0 ps
shift SDC)
========================= ================= ================================= ===========================

With sign-off's parasitics the sessions start from sign-off's own figures
(setup -9.0 ps at SS, hold -3.6 ps at FF in func). In shift the session read
-1.6 ps where sign-off had read -7.5 ps on the AXI inputs.

Detailed route of the 337 nets left without wires: 1,598 violations after the
first pass, none after the fourth (``DRT-0199``), 56 minutes on seven
threads. Sessions took 3, 2 and 62 minutes, the final report and GDS 10.

Results on this database: flat timing passes at SS and FF in both modes
(``runs/flat_top_6``); sign-off in ``runs/signoff_top_5``.
