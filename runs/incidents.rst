Open items and incidents of the top
===================================

This file holds the detail behind the open items of the README and the
incidents that shaped the routed top. Each figure names the run that made it,
and the runs' own records hold the tool lines.

The items of the first three sections below are closed, and the sections are
kept as they were written when the items were open. Signal slew was closed by
the broadcast repeaters (``runs/signoff_top_4``), flat hold inside the lanes
by the lane clock budget (``runs/flat_top_5``), and hold at FF, with the setup
and shift-mode hold misses that followed, by the ECO stage's sessions by
corner and mode (``runs/top_eco_2``, ``SIGNOFF PASS meq_top`` in
``runs/signoff_top_5``).

Reset chain and the lane views
------------------------------

Flat timing of ``runs/top_route_4`` missed setup by 17.5 ps at SS on 4
``clk_core`` endpoints (``runs/flat_top_5``): from the core reset register at
the west end through the four BUFx4 pair buffers of ``rst_core_n`` into the
reset registers of lanes 6 and 7. The far lanes' pins had 100 to 150 ps of
slew. The lanes' timing views give the pin one setup time, written for one
input slew, so sign-off of the top passed these paths. The reset pair buffers
are now BUFx12f (``flow/meq_top/bus_repeaters.tcl``, and on the routed top
``flow/meq_top/eco_reset_drive.tcl``), and flat timing of ``runs/top_eco_2``
passes (``runs/flat_top_6``).

ECO in shift mode
-----------------

The first attempt of the second ECO round ran its shift session and found no
register clocked (worst hold +252.7 ps): with the test enable held at 1 the
kit's clock gates drop their rising arc in OpenSTA, as the flat timing script
had found. ``flow/meq_top/eco.tcl`` reads the sequential libraries without
that condition, and the round was run again from its start. On the same
database and parasitics the shift session then read -1.6 ps of hold at FF on
the AXI inputs where sign-off had read -7.5 ps; the cause of that difference
was not found.

Hold at FF
----------

Sign-off of the routed top of ``runs/top_route_3`` misses hold at FF by
7.2 ps in both modes (``runs/signoff_top_3``). The worst path runs from
``u_regs/rec_decim[5]`` into ``u_record/decim_q[5]``. 35 endpoints miss, by
83.3 ps in all. Setup and the SS and TT corners meet hold.

The global-route stage repairs hold on the global routes' parasitics with a
15 ps margin. In ``runs/top_route_3`` that repair took hold at FF from
+0.8 ps to +14.9 ps with 68 buffers. The routed clock and data then came out a
little apart from that estimate.

============================ ========================= ==========
Sign-off run                 Hold at FF                Endpoints
============================ ========================= ==========
``runs/signoff_top_1``       -49.4 ps                  303
``runs/signoff_top_2``       -51.9 ps                  32
``runs/signoff_top_3``       -7.2 ps                   35
============================ ========================= ==========

``make top-eco`` (a hold ECO on the routed database, one corner at a time)
is to mend the rest. It has not yet written a database on any routed top. On
a copy of the routed top of ``runs/top_route_2`` at FF it inserted 517 hold
buffers with a 15 ps margin and sent 947 nets to be routed again. The first
pass of its detailed route took 43 minutes on four threads and left 699
violations, and the trial was stopped. That trial has no run record, and its
figures were kept in the README of commit ``7ab4b25``. On the routed top of
``runs/top_route_1`` the ECO had stopped on a deprecated router option, which
commit ``8f79160`` removed.

Signal slew
-----------

Sign-off's electrical check of ``runs/top_route_3`` reads a signal slew over
the 320 ps limit on 38 pins at SS and on 23 at TT and FF
(``runs/signoff_top_3``). The routed database shows two causes.
``tap_wdata[10]``, ``[13]`` and ``[15]`` are each driven by one INVx4 in
``u_tapmgr`` to the eight lanes over 655 um without a repeater, which gives
533 ps at SS. A BUFx3 of ``u_combine`` drives 24 gate inputs, which gives
about 400 ps. The global-route stage's ``repair_design`` left both on its
estimate. The routed top of ``runs/top_route_2`` passed the electrical check,
and why the routed slews of ``runs/top_route_3`` came out so much higher has
not been traced. An ECO with ``repair_design`` on the routed database
(``ECO_MAX_WIRE`` of ``make top-eco``, or a slew repair step) is to mend it.

Flat hold at FF inside the lanes
--------------------------------

Flat timing of both levels misses hold at FF by 14.4 ps on 356 ``clk_qtr``
to ``clk_core`` endpoints inside the lanes (``runs/flat_top_3``). These are
the tap hand-off paths, ``u_adapt/acc_q`` into ``u_tap_xfer/coef``. In every
lane ``clk_core`` arrives 3 to 10 ps after ``clk_qtr`` at FF, because the
top's clock balance is made at SS. The lane's own margin on the hand-off
(+11.7 ps in ``runs/signoff_lane_2``) does not cover that. The same flat run
also gives -7.2 ps on 34 ``clk_half`` to ``clk_qtr`` endpoints of the top,
which sign-off reports too, and -1.7 ps and -1.2 ps on one endpoint each.
``runs/flat_top_2`` had -52.7 ps on 238 endpoints. Sign-off of the top reads
the lanes' timing views and does not see paths inside a lane. The work that
is to close this gives the lane's constraints a budget for the offset between
its clock pins and checks at the top that every lane keeps it (the lane clock
budget check). It is in progress.

Flat timing in shift mode
-------------------------

The shift-mode runs of ``runs/flat_top_3`` report a pass, but the hand-off
clock table of that run (``doc/clock_table.rst``) gives the ``scan_clk``
arrival of one register only (504.9 ps at SS, 288.0 ps at FF, spread 0.0).
The other registers of the chains got no propagated ``scan_clk`` arrival in
those runs and were not measured. A check that measures nothing must
fail, so the script is being fixed, and the shift figures of
``runs/flat_top_3`` are not results.

Clock balance of the top
------------------------

The top's clock reaches the insertion and skew limits of the hand-off table
only since ``runs/flat_top_3``. The runs before it show what moved the clock.

=================== ======================= ========================================
Flat run            Latest ``clk_core``     Cause and change that followed
                    register, SS
=================== ======================= ========================================
``runs/flat_top_1`` 637.9 ps                The routed clock wires on M5 ran 60 to
                                            80 ps slower than the clock-tree
                                            estimate. The clock generator's enable
                                            register sat on the root. The next tree
                                            put it on a branch of its own and
                                            balanced at 500 ps in the estimate.
``runs/flat_top_2`` 612.9 ps                The router took the east halves of the
                                            trunks on detours (``clk_core_trunk_1``
                                            303.6 um against 174.3 um), and lanes 4
                                            to 7 got ``clk_core`` about 64 ps late.
                                            The clock nets above the leaves are now
                                            routed ahead of every other net.
``runs/flat_top_3`` 529.6 ps                Every trunk half is 147.0 to 147.5 um.
                                            Every table limit is met.
=================== ======================= ========================================

In ``runs/top_route_3`` the branches are balanced again on the global routes
(``flow/meq_top/clock_balance_grt.tcl``). 169 BUFx4 delay buffers put every
branch within 506.0 to 533.4 ps at SS against a target of 520 ps, so the
branches stay 27 ps apart. Each round routes the changed clock nets again,
which moves the arrivals by up to 15 ps beyond a delay buffer's own step. The
balance makes its delay buffers in the database, which leaves the resizer's
parasitics inconsistent (EST-0104) for a repair later in the same OpenROAD
run. It therefore runs in an OpenROAD run of its own.

Power grid
----------

The grid of the top changed three times before its sign-off passed.

======================= =============================================== ==========================
Run                     What failed                                     Change
======================= =============================================== ==========================
``runs/top_route_1``    Detailed routing stalled at 293 violations,     A pin strip above the
                        248 of them at the lanes' top edge, where the   lanes without rows or M5
                        grid's M5 straps stood within 0.3 um of the     and M6 supply metal, and
                        lanes' M5 pins                                  the first and last M5
                                                                        straps moved off the edges
``runs/signoff_top_2``  904 pins and shapes cut off from VSS, because   The trim keeps the rail
                        the strip's trim removed the rail vias of the   vias on the strip's edges
                        row on its top edge                             (commit ``aae1b75``)
``runs/signoff_top_2``  DRC: 447 markers of M6.W.2 and 95 of            M7 straps join M6 to the
                        V7.M7.EN.1 at the M5-to-M8 via stacks           M8 mesh (commit
                                                                        ``e1419eb``)
``runs/signoff_top_3``  none: grid, IR drop and DRC pass
======================= =============================================== ==========================

The grid cleanup (``flow/meq_top/supply_cleanup.tcl``, used by the trim and by
the final report's hook) counts a supply shape as joined when any via of its
net on its layer overlaps it. Whether the grid is in one piece is left to
OpenROAD's ``check_power_grid``, which the trim runs at the floorplan stage.

Route incidents
---------------

The first final netlist of ``runs/top_route_3`` gave each of the balance's
169 delay buffers the name of its output net, and the scan flush's simulator
refused that netlist. Each such cell was renamed on ``5_route.odb`` to its
name with ``_buf``, which is how commit ``81101f3`` names them, and the final
stage was run again. After the final stage, a ``make top-final-picture``
started the global-route stage again, since the hooks committed during the
run were newer than its database. It was stopped, and ``5_1_grt.odb`` was
restored from ``5_1_grt_hold_slow.odb``. The routed and final files were not
touched. Because of both, ``runs/top_route_3`` is not a rebuild by one
``make signoff`` run.
