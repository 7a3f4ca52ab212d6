Hold buffers 1
==============

The routed top of ``runs/top_route_3`` carries 2,286 hold buffers among its
31,427 cells (7.3%). This run counts them by clock pair and kind of path and traces
what made each one necessary, with ``scripts/hold_buffers.tcl`` from the
checkout's root (two threads, about ten minutes)::

   openroad -no_splash -no_init -exit -threads 2 scripts/hold_buffers.tcl

Inputs: ``6_final.odb`` and ``6_final.spef`` of the top, the lane views
``meq_lane_fast.lib`` and ``meq_lane_slow.lib`` with the lane's insertion
reports beside them, the platform's NLDM Liberty of the corner with
``fakeram_256x64.lib``, ``constraints/meq_top.flow.sdc``, ``.func.sdc`` and
``.shift.sdc`` (read with ``::clock_tree_built`` set), the tree step's
``4_cts.odb`` and the four hold repair logs (``4_2_hold_fast``,
``4_3_hold_slow``, ``5_1_hold_fast``, ``5_1_hold_slow``).

The script runs five sessions, one after another: the fast corner with the
flow's constraints, the tree step's database, the fast corner in the
functional and in the shift mode, and the slow corner in the functional mode
(clock arrivals only). For every buffer it takes every hold path through its
output at FF (``find_timing_paths -through``, one path per endpoint) and
classifies the buffer by its worst one. The kind comes from the flow's
constraints, which the repair read (functional clocks, ``scan_en`` and
``scan_mode`` free), so every buffer has a path there. Its output is
``summary.txt`` and ``hold_buffers.csv`` (by class) and ``details.csv`` (by
start and end pin), copied here. ``build/hold_buffers/buffers.csv`` lists
every buffer.

Identification
--------------

``repair_timing -hold`` names its cells ``hold<N>``, and in this database
most names carry the prefix of the module the cell sits in
(``u_record/hold12436``). Only 663 are at the top level, and a search for
``hold<N>`` alone finds those. With the prefix the script finds 2,286, all
``BUFx2``: 2,218 that are also in ``4_cts.odb`` (``hold12335`` to
``hold14552``) and 68 from the global route (``hold14735`` to ``hold14802``).
The logs inserted 2,218 and 0 at the tree step and 68 and 0 at the global
route, so the counts agree with the logs and with ``runs/top_cts_5`` and
``runs/top_route_3``. The slow session's setup repair at the global route
removed 3 buffers, none of them a hold buffer, since every inserted hold
buffer is still there. 16 of the buffers are now SLVT
(``BUFx2_ASAP7_75t_SL``), all of them on ``clk_core`` to ``clk_qtr``
transfers. They were RVT in ``4_2_hold_fast.odb`` and SLVT in
``5_1_grt_balanced.odb``. The swap is most likely from the global-route
stage's setup repair, but that stage's log was overwritten
(``runs/top_route_3``), so this is not confirmed.

Counts
------

FF figures are from the fast corner with ``6_final.spef``. The slack without
the buffers is the worst path's slack less the delay of the hold buffers on
it, taken in the flow's constraints. It is an estimate, because it ignores
the change in load and wire. Arrivals are the mean of the early and late
rising-edge arrival at the launch and capture clock pins in the functional
mode. For a lane they include the lane's own mean insertion from its report.
Area is the Liberty cell area (0.0729 um2 for each ``BUFx2``).

============================= ==================== ===== ====== ======= ======= ============= =============
Kind                          Launch to capture    Count Area   Func    Slack   FF arrival    SS arrival
                                                         um2    slack   without launch/capt.  launch/capt.
============================= ==================== ===== ====== ======= ======= ============= =============
SRAM input                    clk_qtr to clk_qtr   1,013 73.85  4.2     -35.7   335.5 / 341.5 519.1 / 527.0
SRAM input                    clk_half to clk_qtr  70    5.10   -3.8    -42.7   331.6 / 356.6 518.8 / 548.8
top register to top register  clk_core to clk_qtr  682   49.72  5.8     -28.6   328.2 / 334.7 514.8 / 520.2
top register to top register  clk_half to clk_qtr  11    0.80   -7.2    -25.5   326.2 / 353.5 519.9 / 553.3
top register to top register  clk_qtr to clk_half  13    0.95   33.7    0.0     348.8 / 339.2 541.0 / 527.2
top register to top register  clk_core to clk_core 2     0.15   18.3    1.7     326.6 / 324.0 514.4 / 509.6
port (AXI inputs)             clk_half to clk_half 200   14.58  11.9    -26.9   port / 337.3  port / 524.3
scan chain (SI)               clk_core to clk_core 189   13.78  11.5    -18.1   328.0 / 329.2 515.4 / 517.2
scan chain (SI)               clk_qtr to clk_qtr   58    4.23   19.4    -13.9   343.3 / 345.5 532.3 / 535.4
scan chain (SI)               clk_half to clk_half 46    3.35   18.6    -9.9    333.4 / 335.8 522.3 / 525.1
lane output to top register   clk_core to clk_core 2     0.15   32.5    27.4    341.8 / 332.7 538.5 / 525.2
all                                                2,286 166.65
============================= ==================== ===== ====== ======= ======= ============= =============

The functional mode gives every buffer the same clock pair as the flow's
constraints. It also times the SI pins with ``scan_en`` at 0. No buffer
serves a path into a lane input, and none serves a scan enable pin.
The tree step put in 1,071 of the SRAM buffers, 696 of the register
transfers, 252 of the scan buffers and 199 of the port buffers. The global
route added 41 scan, 12 SRAM, 12 register, 2 lane and 1 port buffer.
214 buffers also feed endpoints of a second kind. In 150 of them a Q pin
drives both a D path and the next SI pin, and 41 feed both a register and an
SRAM. Each such buffer is counted under its worst path. By
unit the largest groups are ``u_combine`` into ``u_record`` (496),
``u_record`` into the eight record SRAMs (953) and ``u_combine`` into
``u_error`` (179).

Causes
------

SRAM inputs, 1,083 buffers (47% of the count). The SRAM view sets a hold time
of 50 ps on every input pin, in a flat table. A register's clock-to-Q is 27
to 39 ps. ``hold_paths.txt``, through ``u_snap/hold12959``, shows
``u_tapmgr/left_q[4]`` launched at 327.0 ps (early) into ``u_snap/u_ram``
clocked at 379.2 ps (late), with a CRPR credit of -24.4 ps, 8.0 ps of
uncertainty and ``50.0 library hold time``. Three buffers bring the path to
+22.9 ps. On average the SRAM clocks are 6.0 ps later than their launch
registers at FF and 7.9 ps later at SS. Most of the requirement is the
model's hold time. The view is typical only, so these figures are estimates.

Clock-domain crossings, 706 register buffers, plus the 70 ``clk_half`` SRAM
buffers. The divided clocks leave the clock generator through their own gates,
so a crossing shares only the root mux. That gives a CRPR credit of 5.7 ps,
against 10 to 39 ps on paths within one clock. Through ``hold14301``, the same
``u_combine/ret_data[43]`` launch gets -21.3 ps into a ``clk_core`` SI pin
and -5.7 ps into ``u_error/in_data_q[43]`` on ``clk_qtr``. With the 5% early
and late derates, the early-to-late spread at a capture clock pin is 43 to
46 ps at FF (class means). Almost none of that spread is credited on a
crossing. The data paths of these transfers (``u_combine/ret_data`` into
``u_error/in_data_q``, ``u_combine`` into ``u_record/write_data_q``) are
short, so their clock-to-Q and little logic cannot cover the spread.

A difference between the corners, with the tree balanced at SS and apart at
FF, does not show as a cause. On the
``clk_core`` to ``clk_qtr`` pairs the capture register is 6.5 ps later than
the launch at FF and 5.3 ps later at SS. The class means of FF skew less SS
skew are within 6.1 ps for every class.

``clk_half`` into ``clk_qtr``, where the routed top still fails hold. Here
the capture clock is 25 to 27 ps later than the launch at FF and 30 to 33 ps
later at SS. The ``u_record`` control registers and the ``u_preset`` SRAM
are at the late end of ``clk_qtr``. In the functional mode at FF this class
has the endpoints at -7.2 ps (``u_record/decim_q[5]``), -3.8 ps
(``u_preset/u_ram`` write data) and -0.1 ps (``u_record/running_q``, through
``hold14357``).

AXI inputs, 200 buffers. The minimum input delay is 0 ps from the mean
``clk_half`` arrival, taken on an early-derated reference. Through
``hold12352`` the data reach the port at about 313 ps. The ``u_axil``
capture register is clocked at 363.7 ps late, with a CRPR credit of only
-10.4 ps, so the D pin requires 366.3 ps and the path needs 53 ps beyond
the port. Four hold buffers, the input buffer and one gate give it 76 ps
(+22.3 ps). The requirements give only the 800 ps maximum for
these ports. The 0 ps minimum is the project's own choice.

Scan chains, 293 buffers. The repair timed every Q-to-SI hop with the
functional clocks. The chains cross clock leaves: 187 of the 189 ``clk_core``
SI buffers join registers on different leaf nets (read from ``6_final.v``),
for example ``u_combine/quad_q[0][67]`` into ``quad_q[1][62]``, with a
credit of -21.3 ps. After routing, 231 of the 293 lie only on paths that would
meet hold at FF with no hold buffer at all (estimate as above).

Lanes. Two buffers serve lane outputs into top registers. Both came from the
global route, and those paths keep +27.4 ps without them. No buffer serves a
top register into a lane input, so the lane's input hold requirements
(65 to 120 ps from its clock pin in ``meq_lane_fast.lib``) are met without
buffers. The lane registers (pin arrival plus the lane's mean insertion) are
later than the top's ``clk_core`` registers at both corners: 338.1 against
328.3 ps at FF and 534.0 against 515.5 ps at SS. That helps hold into the top.

Repair margin. The flow repairs to +15 ps (``HOLD_SLACK_MARGIN``) at estimated
parasitics. 288 buffers (21.0 um2) lie only on paths that meet hold at FF
after routing, in the functional mode, with all of their hold buffers removed:
231 scan, 26 SRAM, 14 ``clk_core`` to ``clk_qtr``, 13 ``clk_qtr`` to
``clk_half`` and 4 others.

What is structural and what a rebuild could take
------------------------------------------------

=================================================== ========= ============================================
Cause                                               Buffers   Standing
=================================================== ========= ============================================
SRAM view's 50 ps hold time                          1,083    structural with this view
crossings between the gated clock branches (5% OCV)  706      structural with the clock plan and derates
AXI minimum input delay of 0 ps                      200      structural with the constraint
scan order across clock leaves                       293      231 meet without buffers (estimate)
15 ps repair margin                                  288      not needed after routing (estimate)
late ``clk_qtr`` branches against ``clk_half``       81       balance, and the remaining hold misses
=================================================== ========= ============================================

A rebuild could take these changes. None of them was tried in this run:

* A smaller hold margin at the last repair, or a trim after routing that takes
  out buffers whose paths keep positive slack at both corners in both modes.
  The 288 buffers above are a floor for what it would remove.
* Scan stitching that keeps each chain's hops within a clock leaf, so the
  hops share more of the tree and get more CRPR credit.
* A ``clk_qtr`` balance target for ``u_record``'s control registers and the
  ``u_preset`` SRAM that is nearer to the ``clk_half`` registers feeding them.
  The remaining hold misses are on these pairs.
* Hold cells. ``HB1xp67`` to ``HB4xp67`` are excluded by the platform's
  ``*xp*`` don't-use pattern. At FF (10 ps slew, 1.44 fF) ``HB4xp67_ASAP7_75t_R``
  gives 42 ps for 0.102 um2, against 16.7 ps for 0.0729 um2 from
  ``BUFx2_ASAP7_75t_R``. Most chains are two or three buffers long, so by
  these tables they might take about half the area. Pin access and DRC of
  these cells were not checked.

Open for later area recovery: the SRAM and crossing buffers (1,789 in all,
130 um2) carry 43 to 46 ps of early-to-late clock spread that is mostly
uncredited, on top of the SRAM hold time. The per-buffer list with flow,
functional and shift slacks is ``build/hold_buffers/buffers.csv``.

Shift mode
----------

In the shift mode no path through any hold buffer is timed, so the shift
column is "not timed" for every class. ``report_disabled_edges`` lists the
clock gates' CLK-to-GCLK arcs as disabled by the constant ``SE=1``. The
register clock pins show ``scan_clk`` but carry no arrival, and the only hold
endpoint left is the core gate's ENA pin (``shift_mode.txt``). The scan
chain buffers would see the same hops on ``scan_clk``, but this run gives no
shift figure for them. Sign-off's own shift-mode figures were not examined
here.

Checks and what was not run
---------------------------

The script stops with exit 2 when it finds no hold buffer or cannot classify
one. It was run once on ``3_place.odb``, which has no hold buffer, and stopped
as it should (``bad_input.txt``)::

   hold_buffers: ERROR part fast.flow failed: no hold buffer (no cell named hold<N>) in build/flow/meq_top/results/asap7/meq_top/base/3_place.odb

Also run, in sessions of their own: an instance count of seven of the flow's
databases (``4_1_cts`` to ``6_final``) to find how the buffers are named, and
``report_checks`` through seven of the buffers in the functional mode and into
one SI pin in the shift mode (``hold_paths.txt``, ``shift_mode.txt``, with
clock tree lines left out). The leaf nets, skews and the margin estimate come
from the script's files in ``build/hold_buffers``, read with short throwaway
scripts.

Not run: hold paths at SS or TT through the buffers (the slow session reads
clock arrivals only), the removal of any buffer, and a rebuild with any of the
changes above. The slacks without buffers are estimates, not timed results.
