=============================
BROLGA-MEQ integration notes
=============================

``meq_top`` is delivered as a hard block for the acquisition ASIC. It holds
eight hardened lanes (``meq_lane``), ten SRAMs and the top's own logic, and
it connects to the chip only through the pins below and its supply straps on
M9. The ports, bus protocols and registers are specified in the BROLGA-MEQ
interface specification, and the function in the BROLGA-MEQ equalizer
specification.

Every figure below names the run that made it. The sign-off, timing, clock,
power and scan figures come from ``runs/make_signoff_7``: ``make signoff``
from an empty build folder at commit ``6ed514f``, without a stop, which
passed all its steps, its sign-off runs at both levels with the release bars.
The placement figures are read from the final database of
``runs/make_signoff_7`` (project measurement) and from the lane's LEF, which are the same as those of
``runs/top_route_3`` and ``runs/lane_route_3``.

Changes from release 1.0
========================

Release 1.1 is built from the RTL of commit ``51ac55e``, in which two units of
the top's own logic differ from release 1.0 (commit ``add632a``, RTL of commit
``2d52b17``). The lane, the ports, the outline, the pins and the supply straps
are the same. Views of release 1.0 carry the two defects below and are
replaced by those of release 1.1.

* Automatic snapshots stop after the twelfth. In release 1.0 they did not stop
  when a snapshot request fell due at the ``clk_qtr`` edge at which the
  snapshot into slot 11 started (``SNAP_INTERVAL`` 1, or a request that waited
  behind the snapshot into slot 10). The tap manager then wrote slots 12 to 15
  and went on over slot 0, and a host access to the preset or snapshot SRAM
  waited, and the AXI port with it, until a half or quarter reset.
* An SRAM window access that a quarter reset ends with SLVERR writes no SRAM
  word. In release 1.0, when the quarter reset began at the ``clk_qtr`` edge at
  which the bridge started the access, the next queued AXI write changed the
  SRAM word that its address named, although that write was answered SLVERR
  as well.

Outline and orientation
=======================

The block is a rectangle of 605.232 x 210.060 um (127,135 um2), with its
origin at the lower left corner. The core is the whole die. The views
describe the block in orientation N, and the edges below are named for that
orientation. The specification puts the playback port on the south edge, the
equalized output on the east edge and the AXI4-Lite port on the west edge, so
the chip places the block with those edges facing the acquisition memory's
playback port, the demodulator and the AXI4-Lite master.

Inside, from south to north, the block holds a 6.48 um strip of playback port
buffers, the row of eight lanes, a band of 11.988 um for the partial-sum tree
and the clock generator, the SRAM row, and a channel of 10.812 um along the
north edge.

================================ ======================= ============= =================
Instance                         Lower left corner, um   Orientation   Size, um
================================ ======================= ============= =================
``u_lane0`` to ``u_lane7``       (10.800 + 73.44 i,      N             69.39 x 138.78
                                 6.480), lane ``i``
``u_preset/u_ram``               (0.000, 157.248)        FN            16.72 x 42.00
``u_snap/u_ram``                 (27.520, 157.248)       N             16.72 x 42.00
``u_rec_aK/u_ram``, K = 0 to 3   (428.272 + 44.24 K,     FN            16.72 x 42.00
                                 157.248)
``u_rec_bK/u_ram``, K = 0 to 3   (455.792 + 44.24 K,     N             16.72 x 42.00
                                 157.248)
================================ ======================= ============= =================

The channels between lanes are 4.05 um wide, the channels between the SRAMs of
a pair 10.8 um, and the band between the lanes and the SRAM row 11.988 um
(``runs/make_signoff_7``, project measurement).

Pins
====

Every signal pin is one track wide (0.024 um) and reaches 0.2 um into the
block from its edge. Pins on the south and north edges are on M5, and pins on
the east and west edges are on M4.

====== ===== ============================================ ===============================================
Edge   Layer Ports                                        Position
====== ===== ============================================ ===============================================
south  M5    ``pb_valid[i]``, ``pb_data[10i+9:10i]``,     under lane ``i``, directly below the lane's own
             ``pb_ready[i]``                              pins, x = 44.460 to 46.572 for lane 0 and
                                                          73.44 um further east for each lane after it
north  M5    ``scan_mode``, ``scan_clk``, ``clk_core``,   x = 301.740 to 303.468 in this order, 0.432 um
             ``div_sync``, ``scan_en``                    apart, at the die centre
north  M5    ``scan_in[4i+3:4i]``,                        over lane ``i``, centred on it, 0.432 um apart
             ``scan_out[4i+3:4i]``                        (x = 43.980 to 47.004 for lane 0)
north  M5    ``scan_in[35:32]``, ``scan_out[35:32]``      x = 307.116 to 310.140, 6 um east of the centre
east   M4    ``eq_data[63:0]``, ``eq_valid``              y = 137.676 to 156.108, 0.288 um apart
west   M4    ``axi_*``, ``rst_core_n``, ``rst_half_n``,   y = 122.412 to 156.108, 0.288 um apart, the
             ``rst_qtr_n``                                AXI ports in name order from the south, then
                                                          the resets
====== ===== ============================================ ===============================================

The supply pins are described under Power.

Routing layers and keep-outs
============================

The block takes every routing layer, M1 to M9, and leaves none free for chip
routing across it. The chip reaches it only at the pins above and at the M9
supply straps.

====== ============================================================================
Layer  Use inside the block
====== ============================================================================
M1     supply rails under every row, cell pins
M2     supply rails under every row, signals
M3     signals
M4     signals, east and west pins, the SRAMs' signal and supply pins
M5     signals, south and north pins, supply straps of the top's cells (pairs of
       0.12 um every 5.4 um), lane signal pins
M6     signals, supply straps of the top's cells (0.288 um every 5.4 um), lane
       supply pins
M7     signals, supply straps (0.544 um, a pair every 10.8 um over the top's cells
       and every 5.4 um over the lanes)
M8     supply mesh (1.6 um, a VDD and a VSS strap every 8.64 um, east to west)
M9     supply mesh (1.6 um, a VDD and a VSS strap every 8.64 um, north to south),
       supply pins
====== ============================================================================

The top routes its signals on M2 to M7. The lanes route on M2 to M6, and their
LEF blocks M1 to M6 over x = 0.997 to 68.31 um of each lane's full height, so
the top's signals cross a lane only on M7. Inside the block, the channels between lanes
and a 2.16 um strip above the lanes' top edge hold no cells, and each SRAM has a
halo of 0.5 um. These keep-outs concern only the block's own layout.

Lane partition
--------------

The lane's views are handed off with the block's. The lane is 69.39 x
138.78 um (``runs/make_signoff_7``). Its signal pins are on M5, one
track wide and 0.192 um long, and its supply pins are 26 M6 straps for each of
VDD and VSS, 0.288 um wide, every 5.4 um, across x = 1.08 to 68.31 um.

====== ============================================================= ====================
Edge   Ports, west to east                                           x, um
====== ============================================================= ====================
north  ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``         1.020 to 2.316
north  ``cfg_*``                                                     3.420 to 13.644
north  ``tap_*``                                                     14.796 to 29.052
north  ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``                 30.204 to 30.492
north  ``clk_half``, ``clk_core``, ``clk_qtr``, about 1 um apart     33.708 to 35.676
north  ``err_data``, ``err_valid``                                   45.372 to 52.284
north  ``ps_data``, ``ps_valid``                                     53.436 to 67.260
south  ``pb_valid``, ``pb_data[9:0]``, ``pb_ready``                  33.660 to 35.772
====== ============================================================= ====================

Clocks
======

The block has two clock pins, ``clk_core`` (1.0 GHz from the chip's PLL) and
``scan_clk`` (100 MHz from a test pin), both at the north centre. A clock
multiplexer in the clock generator selects ``scan_clk`` when ``scan_mode`` is 1
and ``clk_core`` otherwise. Three clock gates of one cell type on the root
start the ``clk_core``, ``clk_half`` and ``clk_qtr`` trees, so the three
branches match in delay. ``clk_half`` (500 MHz) and ``clk_qtr`` (250 MHz) do
not leave the block. Each passes whole root pulses, so both rise with a
``clk_core`` rising edge and stay high for 500 ps.

Insertion delay
---------------

The specification limits the insertion delay at the latest register to
600 ps for ``clk_core`` and to 710 ps for the divided clocks, and the
neighbours balance their clocks to the block's insertion delay. Every port
budget counts from the mean arrival at the registers, so a neighbour balances
to the mean. The figures below are from the flat timing of the routed top
with the routed lanes in ``runs/make_signoff_7``, as its hand-off clock table
(``doc/clock_table.rst``) gives them.

============= ========================= ========================= ===========
Clock         SS min / mean / max, ps   FF min / mean / max, ps   Limit, ps
============= ========================= ========================= ===========
``clk_core``  465.8 / 476.6 / 508.0     283.2 / 302.6 / 318.7     600
``clk_half``  454.1 / 464.4 / 506.8     287.3 / 295.9 / 313.3     710
``clk_qtr``   461.3 / 470.9 / 513.0     287.5 / 294.6 / 321.1     710
``scan_clk``  465.4 / 485.4 / 524.2     290.0 / 306.8 / 327.9     none
============= ========================= ========================= ===========

The skew within a clock is at most 58.8 ps at SS (``scan_clk``) and 37.9 ps
at FF (``scan_clk``) against 100 ps, and crossing register pairs are within
-27.2 to +34.4 ps at SS and -16.0 to +26.5 ps at FF against 60 ps
(``runs/make_signoff_7``). Sign-off, which times the lanes by their timing
views, passes its clock checks (``runs/make_signoff_7``).

Phase of the divided clocks and ``div_sync``
--------------------------------------------

The divided clocks come from a free-running 2-bit phase counter on the
``clk_core`` tree. No reset stops or clears it. ``div_sync`` is a one-cycle
``clk_core`` pulse. When the counter samples it at edge E1, it loads 3, and
both divided clocks rise at the next edge E2, ``clk_half`` at every second and
``clk_qtr`` at every fourth ``clk_core`` edge after that. Before the first
``div_sync`` the divided clocks run with an undefined phase.

The AXI4-Lite port runs on ``clk_half``, which the block does not drive out.
The chip sends ``div_sync`` to this block and to the divider of the AXI
master on the same ``clk_core`` edge, so that the master's ``clk_half`` rises
on the same ``clk_core`` edges as the block's. The AXI budgets count from the
mean arrival of the block's ``clk_half`` at its registers.

The chip must send ``div_sync`` once, while the half and quarter domains are
in reset. It asserts ``rst_half_n`` and ``rst_qtr_n``, sends ``div_sync`` once
the lanes' logic of both domains is in reset (edge S+4 of each domain, see
Resets), and releases both resets after the pulse. A later ``div_sync`` that
matches the running phase changes nothing. One that moves the phase shortens
one period of ``clk_qtr`` to one, two or three ``clk_core`` cycles and may
shorten one period of ``clk_half``, so it needs both resets with it in the
same way. ``div_sync`` is timed as a ``clk_core`` input with 500 ps maximum
and 40 ps minimum input delay. Its register is the phase counter in the
clock generator at the die centre.

Port budgets
============

The budgets below are those that sign-off times in the functional mode
(``constraints/meq_top.func.sdc``). Each counts from the mean clock arrival at
the block's registers, with the setup uncertainty of the clock (3% of its
period, 30, 60 and 120 ps) and a hold uncertainty of 8 ps on top. Cells and
nets are derated by 5% each way, and the SRAMs by 10% each way, since they
have a typical view only. Every input is driven by a ``BUFx2_ASAP7_75t_R``,
and every input and output carries a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 12 19 19

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input delay, max / min, ps
     - Output delay, max / min, ps
   * - Playback
     - ``pb_valid``, ``pb_data``
     - south
     - ``clk_core``
     - 650 / 40
     -
   * - Playback ready
     - ``pb_ready``
     - south
     - ``clk_core``
     -
     - 600 / 0
   * - Equalized output
     - ``eq_data``, ``eq_valid``
     - east
     - ``clk_core``
     -
     - 450 / 0
   * - AXI4-Lite
     - ``axi_*``
     - west
     - ``clk_half``
     - 800 / 0
     - 800 / 0
   * - Divider phase
     - ``div_sync``
     - north
     - ``clk_core``
     - 500 / 40
     -
   * - Scan
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - ``clk_core``
     - 500 / 40
     - 500 / 0
   * - Resets
     - ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``
     - west
     - none
     - 500 max to the synchronizer
     -

In the shift mode every port keeps the same budget, counted on ``scan_clk``
(``constraints/meq_top.shift.sdc``). The reset pins are bounded by a maximum
delay of 500 ps from the pin to the first stage of their synchronizer, which
does not count the clock latency, and they have no hold check. The margins
that the budgets leave inside the block are derived in the equalizer
specification (Sizes and margins). Sign-off's sdc and constrained checks pass
with these budgets, and slack passes at every port in both modes
(``runs/make_signoff_7``).

Resets
======

The three reset pins are active low, asynchronous and independent. Each is
synchronized in the block on its own domain's clock by two plain flip-flops,
at assertion and at release, so a pin must stay low for at least three
periods of its clock: 3 ns for ``rst_core_n``, 6 ns for ``rst_half_n`` and
12 ns for ``rst_qtr_n``. No reset stops a clock. ``rst_half_n`` is the
ARESETn of the AXI4-Lite interface and must be asserted together with the
master's reset. In scan mode the synchronizers pass the pins directly.

With the pin first sampled low at edge S of its domain's clock, the block's
ready outputs are forced at S+2, its other outputs of that domain are reset
at S+3, the lanes' ``pb_ready`` is forced at S+3 and the lanes' logic is
reset at S+4. A release moves through the same stages.

No port accepts a transfer while the logic behind it is in reset. The
registered reset stage that resets the logic behind a port also forces that
port's ready output.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - During the reset
     - First cycle after the reset
   * - ``rst_core_n``
     - ``pb_ready`` is 0 and no sample is accepted. ``eq_valid`` is 0. No
       error word is valid, so the taps keep their values. The AXI port
       works.
     - ``pb_ready`` rises at release edge R+3, and a sample presented in that
       cycle is accepted at R+4 as sample 0 of a new segment.
   * - ``rst_half_n``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid`` and ``axi_irq`` are 0. Registers and lane configuration
       take their reset values, and data keep flowing with the reset
       configuration.
     - The ready outputs rise at release edge R+2, and an access presented in
       that cycle is accepted at R+3. The bridge request of an SRAM window
       access rises no earlier than R+6.
   * - ``rst_qtr_n``
     - An SRAM window access, or a write to ``REC_CTRL``, ``REC_RELEASE``,
       ``TAP_CTRL`` or ``SNAP_INTERVAL``, completes at once with SLVERR and
       has no effect. ``err_valid`` is 0, the taps are zero and ``eq_data``
       becomes 0. SRAM contents are kept.
     - An access or command presented in the first ``clk_half`` cycle after
       the top's quarter reset stage releases is performed normally.

The interface specification (Resets at the ports) gives the full behaviour.

Scan
====

The block has 36 scan chains of SDFH scan flip-flops, 32 in the lanes and
four in the top's own logic. Every chain stays within one clock tree, so no
chain has a lockup latch. The SRAMs and the clock generator's enable register
for the ``clk_core`` gate (``u_clkgen/u_core_en``) are on no chain. The chain
lengths are those of the routed top of ``runs/make_signoff_7``, whose scan flush
shifts every chain (27,123 flip-flops in 1,173 shift cycles of 10 ns) and
passes.

================================ ====================== ===================== ==========================
Chains                           Ports                  Clock tree            Flip-flops a chain
================================ ====================== ===================== ==========================
lane ``i``, chains 4i and 4i+1   ``scan_in[4i]``,       ``clk_core``          1,013
                                 ``[4i+1]``
lane ``i``, chain 4i+2           ``scan_in[4i+2]``      ``clk_half``          239
lane ``i``, chain 4i+3           ``scan_in[4i+3]``      ``clk_qtr``           776
top, chains 32 and 33            ``scan_in[32]``,       ``clk_core``          864 and 865
                                 ``[33]``
top, chain 34                    ``scan_in[34]``        ``clk_half``          273
top, chain 35                    ``scan_in[35]``        ``clk_qtr``           793
================================ ====================== ===================== ==========================

Each chain leaves on ``scan_out`` of the same index. The scan flip-flops have
only an inverted output, so a chain may invert the shifted pattern. A pattern
generator must take each chain's inversion from the final netlist, as the
scan flush does. In each reset synchronizer the first stage stands on the
chain right before the second.

============== ============= =========== =========================================================
Mode           ``scan_mode`` ``scan_en`` Clocks
============== ============= =========== =========================================================
functional     0             0           ``clk_core`` on the root, the divided clocks from the gates
scan shift     1             1           ``scan_clk`` on all three trees, every gate open, the reset
                                         synchronizers bypassed
============== ============= =========== =========================================================

Only these two modes are constrained and signed off. A capture cycle
(``scan_mode`` 1, ``scan_en`` 0) is not timed.

Power
=====

The block has one supply domain, VDD with its ground VSS. Its supply pins are its M9 straps, 70
for each net, 1.6 um wide and running north to south over the full height,
with a VDD and a VSS strap every 8.64 um (VSS from x = 1.191 um, VDD from
x = 5.511 um). The grid also ends in pin shapes of M1, M2, M6 and M8 on the
west and east edges. The M9 and M8 mesh feeds the lanes' M6 supply pins and
the top's M6 straps through M7 straps, and each SRAM's M4 supply pins from
the M5 straps.

The specification allows a static IR drop of 3% per rail. The levels' drops
add, so the block's 3% is shared out as 2.0% for the top's grid, from the
bump feed points to the lanes' pins and the top's cells, and 1.0% for the
lane's own grid. The drop in the chip's bumps and package is not part of the
block's analysis, which takes ideal supplies at the feed points.

The analysis assumes flip-chip bumps of 16 um over the block, on a 50 um
pitch for each rail, with the VSS bumps offset from the VDD bumps by half a
pitch in both directions, so that neighbouring bumps are 35 um apart. The
array is centred on the die. VDD bumps stand at (15.116 + 50 i, 17.530 + 50 j)
um and VSS bumps at (40.116 + 50 i, 42.530 + 50 j) um, for i from 0 to 11 and
j from 0 to 3, 48 bumps for each rail. Each bump feeds every M9 strap of its
net under its pad at four points along the strap, 352 feed points for each
rail (``flow/meq_top/bumps.tcl``, written into the sign-off configuration).
Each SRAM is counted at 3 mW.

============================== ================= =========================
Figure                         Value             Run
============================== ================= =========================
static IR drop, top, VDD       1.07% (limit 2%)  ``runs/make_signoff_7``
static IR drop, top, VSS       0.96% (limit 2%)  ``runs/make_signoff_7``
static IR drop, lane           passes (limit 1%) ``runs/make_signoff_7``
power, whole block             136.7 mW          ``runs/make_signoff_7``
power, one lane                11.22 mW          ``runs/make_signoff_7``
============================== ================= =========================

The power comes from the activity of the top testbench's sustained workload
run at 1.0 GHz, without cell delays, so glitch power is left out.

Hand-off views
==============

``make views`` writes the views of both levels, ``build/views/meq_lane`` and
``build/views/meq_top``, from the final databases.

============== =================================================================
View           Contents
============== =================================================================
Liberty        timing models at SS, TT and FF (slow, typical and fast corner)
SPEF           extracted parasitics, one set of RC rules for every corner
SDC            the constraints of the functional and the shift mode
LEF            the abstract, pins and blockages
GDS            the layout, the lanes' layout merged into the top's
netlist        Verilog of the final database
odb            the final OpenROAD database
============== =================================================================

Figures that are estimates
==========================

The SRAM macro (``fakeram_256x64``) has a typical timing view only and no
power of its own beyond the 3 mW each that the analysis adds. The following
figures rest on that model and are therefore estimates.

* Every setup and hold figure of a path that starts or ends at an SRAM, at SS
  and at FF, in sign-off and in flat timing. The SRAM's delays take a 10%
  derate each way in place of a corner view.
* The arcs of the block's Liberty views that pass an SRAM.
* The block's power (136.7 mW) and its static IR drop (1.07% and 0.96%).

Gate-level simulation uses the project's model of the SRAM, in which a write
replaces the word (the kit's model ORs it in). LVS takes the SRAMs as black
boxes by their LEF pins.

What was run
============

The following was run by ``runs/make_signoff_7``: ``make signoff`` from an
empty build folder at commit ``6ed514f``, without a stop, which built both
levels, the top from the RTL of commit ``51ac55e``, and ran each check below
on what was built.

* The whole sign-off of the lane with the release bars, which passes
  (``SIGNOFF PASS meq_lane``, 28 checks): setup +26.8 ps at SS, hold
  +10.9 ps.
* The whole sign-off of the top with the release bars, which passes
  (``SIGNOFF PASS meq_top``, 30 checks): setup +5.3 ps at SS, hold +14.2 ps;
  DRC, LVS, gate-level simulation and the levels check included.
* Flat timing of both levels in both modes at SS and FF, with every register
  measured, and the hand-off clock table, which meets every limit. No
  endpoint fails in any clock pair.
* The scan flush of both final netlists (36 chains and 27,123 flip-flops in
  the top, 4 chains and 3,041 flip-flops in the lane), the four-state reset
  simulation of both levels, the measurements, and ``make views``.
* The lane clock budget check at SS and FF, which passes at every lane.

The following was not run, or gave no result.

* A reading of the views by a chip-level flow. The views were written but
  not read back by another tool.
* Flat timing at TT, and timing of the SRAMs with corner views, which the kit
  does not provide.
* A timing check of the capture cycle, and an LVS with devices. The kit has
  no LVS deck, so LVS traced the metal and vias of the GDS to the cells' pins,
  and the lanes only to their pins.
