Flat timing of the top 4
========================

Flat timing in scan shift of the routed top of ``runs/top_route_3`` (its
final netlist and parasitics) with the routed lane of ``runs/lane_route_3``
linked into ``u_lane0`` to ``u_lane7``, the same database as
``runs/flat_top_3``. In ``runs/flat_top_3`` the shift runs reported
``scan_clk: 27077 registers without a propagated arrival, not measured`` and
still printed PASS, so no shift hold check along the chains had been made
flat, and the clock table's ``scan_clk`` row (one register, 0.0 ps skew) was
no measurement. The scripts are those of commit 535dae0 with the changes
below, which were not committed when the run was made.

Commands::

   FLAT_CORNER=fast FLAT_MODE=shift FLAT_OUT=build/flat/top_shift_before \
     sta -no_splash -no_init -exit -threads 2 build/flat/top_shift_before/flat_timing_step1.tcl
   FLAT_THREADS=2 scripts/flat_timing.sh build/flat/top_shift_fix meq_top
   scripts/clock_table.py build/flat/top_shift_fix --out build/flat/top_shift_fix/clock_table.rst

After that run a comment and a line break of ``flat_timing.tcl`` were changed.
The same two commands were run again into ``build/flat/top_shift_final`` with
the scripts as they are left, and every report, CSV file and the clock table
came out identical apart from the folder name. Three more sta runs on the
same inputs, with query scripts kept in the build folder and not in the
project, read the gate arcs (without parasitics), the SI checks and the
failing hold endpoints, in shift at FF.

Unmeasured registers fail
-------------------------

``scripts/flat_timing.tcl`` now counts a register that its clock reaches
without a rising arrival as a miss in either mode (in shift it was a note
beside the verdict), and a register that no clock reaches at all as another.
Both give exit code 1 and a FAIL verdict with the count and three examples.
``scripts/clock_table.py`` also fails (exit 1) on such a run, and its table
now gives the number of registers measured for each clock.

The failing run above ran the script with this change alone
(``flat_timing_step1.tcl``, the final script less the library copy described
next) on the database of this run, shift mode at FF. It ends (``before_shift_fast.txt``)::

   scan_clk   all             1    288.0    288.0    288.0      0.0      -    100  met
   MISSED scan_clk: 27077 registers without a propagated arrival, not measured, such as
     core_rst_n_q$_DFF_P_/CLK, half_rst_n_q$_DFF_P_/CLK, qtr_rst_n_q$_DFF_P_/CLK
   flat_timing meq_top shift fast: FAIL (1 missed)

with exit code 1. Fed to ``clock_table.py``, the CSV files of
``runs/flat_top_3`` now give ``shift at SS: 27077 registers of scan_clk not
reached by a propagated clock`` (and the same at FF) and exit 1. The check for
registers that no clock reaches was seen to fail on the lane alone with
constraints that define ``clk_core`` only (``MISSED 1015 registers reached by
no clock``, exit 1).

Cause
-----

The clock reaches the gates but only its falling edge passes them. The
kit's clock gate cells (``ICGx*``) have three CLK to GCLK arcs: one without a
condition that carries rise and fall, and two that carry a fall only, one
with the condition ``(ENA) + (!ENA * SE)`` and one with ``(!ENA * !SE)``. The
timer drops an arc without a condition when another arc between the same pins
has a condition that is true. In shift ``scan_mode`` holds every gate's SE at
1, so ``(ENA) + (!ENA * SE)`` is true whatever ENA is, the arc that carries
the rising edge is disabled, and only the falling edge of ``scan_clk`` reaches
the registers. A rising-edge flip-flop then has no arrival on its active edge.
``report_disabled_edges`` shows ``CLK GCLK constant SE=1`` at the clock
generator's three gates and at each lane's hand-off gate
(``u_tap_xfer/u_cg/u_icg``), and the gate outputs carry falling arrivals only
(``gate_arcs_before.txt``, an sta run without parasitics). Every register sits
behind a gate except ``u_clkgen/u_core_en`` on the clock root, the one register
measured. In func SE is 0, the condition reduces to ENA, which is not
constant, and the rising edge passes, so func mode was not affected.

The shift constraints are not the cause: ``scan_clk`` is created on its
port, the root multiplexer passes it to the gates, and no generated clock is
defined in shift.
Sign-off's timing reads the sequential libraries from a copy in its build
folder in which this condition is removed, so it clocks every register. The
copy written by this script for RVT at FF is identical to it byte for byte.

Fix
---

``flat_timing.tcl`` reads each corner's three sequential libraries from a
copy written to ``OUT/liberty/`` in which the condition
``(ENA) + (!ENA * SE)`` is removed from the fall-only CLK to GCLK arc, and
nothing else is changed. The script stops with exit code 2 unless exactly one
condition is removed for each clock gate cell (ten in each library), as seen
on libraries that had been corrected already (``0 test-enable conditions
removed for 10 clock gate cells``). With SE at 0 the removed condition
depended on ENA alone and left the arc enabled, so func timing is unchanged: the func reports of this run are identical to those
of ``runs/flat_top_3`` from the slack table on. The header comment of the
script was rewritten to give its purpose, inputs, outputs and exit codes.

Results
-------

``flat_timing.sh`` exit 1: func PASS at SS, FAIL at FF; shift PASS at SS,
FAIL at FF (``flat_timing_sh.txt``). In shift every one of the 27,078
registers now has a ``scan_clk`` arrival at both corners, 3,041 in each lane
(the 96 coefficient registers behind the hand-off gate among them) and 2,750
in the top, and 10 SRAM clock pins.

=============================  =======================  =======================
figure (``runs/flat_top_4``)   SS                       FF
=============================  =======================  =======================
func, worst setup              +13.0 ps, qtr to core    +172.5 ps, core to core
func, worst hold               +5.3 ps, qtr to core     -14.4 ps, qtr to core
func, failing hold endpoints   0                        392 in four clock pairs
shift, worst setup             +7,511.4 ps              +8,328.7 ps
shift, worst hold              +5.3 ps                  -14.4 ps
shift, failing hold endpoints  0                        423
shift, registers measured      27,078 (1 before)        27,078 (1 before)
=============================  =======================  =======================

Func at FF misses as in ``runs/flat_top_3``: ``clk_qtr`` to ``clk_core``
-14.4 ps at 356 endpoints (the lanes' tap hand-off, ``u_adapt/acc_q`` into
``u_tap_xfer/coef``), ``clk_half`` to ``clk_qtr`` -7.2 ps at 34 (``u_regs``
into ``u_record``), ``clk_core`` to ``clk_core`` -1.7 ps at one and
``clk_half`` to ``clk_core`` -1.2 ps at one.

Shift at FF fails hold at 423 endpoints, worst -14.4 ps
(``meq_top.shift.fast.hold_path.txt``). A separate query run on the same
inputs grouped them (``hold_failing_shift_fast.txt``):

=====  ==========  ====================================================================
ends   worst (ps)  endpoints
=====  ==========  ====================================================================
356    -14.4       D of the lanes' ``u_tap_xfer/coef``, from ``u_adapt/acc_q``
15     -7.2        D in ``u_record`` from ``u_regs``, and one lane's ``u_nco/restart_seen_q``
31     -6.4        D of ``u_axil`` registers from the AXI input ports
20     -4.3        SRAM data and address inputs of ``u_preset`` and ``u_snap``, from ``u_axil``
1      -1.7        SI of ``u_combine/group_q[19]`` from ``u_combine/hold_data[14]``, a chain step
=====  ==========  ====================================================================

The same query read every scan flip-flop's SI check at FF
(``chain_checks_fast.txt``): all 27,077 have a hold and a setup check, worst
hold +11.7 ps in the lanes and -1.7 ps in the top (the chain step above, which
``runs/flat_top_3`` listed as the func ``clk_core`` hold miss), worst setup
+8,993.3 ps. The netlists hold no latch, so no chain has a lockup latch, and
no lane chain joins a top chain: in the top's netlist lane 0's four chains
come from their own ``scan_in`` ports through one input buffer each and end
on their own ``scan_out`` ports through one output buffer each. The checks
from and to those ports are timed (hold +88.4 to +139.2 ps at the eight heads
and tails read, lanes 0 and 7 and the top). At SS shift hold passes, worst
+5.3 ps at a coefficient register's D in lane 7.

In shift the flip-flops take SI, but the scan flip-flop's Liberty view keeps
D setup and hold checks without a condition, so the functional paths into D
are still checked. Apart from the 31 endpoints from the AXI ports, whose
shift budgets count from ``scan_clk``, the 392 endpoints add up to the func
misses at FF with the same worst slacks: 356 at -14.4 ps, 34 at -7.2 ps
(``u_record`` and the SRAM inputs), the chain step at -1.7 ps and
``restart_seen_q`` at -1.2 ps. The endpoints were not compared one by one. The
chain step is a shift hold miss of 1.7 ps at FF.

Clock table rows of this run (``clock_table.rst``, written to the build
folder, ``doc/clock_table.rst`` not regenerated), in ps:

============  =====  =========  =====================  =======  =====================  =======
Clock         Mode   Registers  SS min / mean / max    SS skew  FF min / mean / max    FF skew
============  =====  =========  =====================  =======  =====================  =======
``clk_core``  func   17,938     493.8 / 510.1 / 529.6  35.8     281.3 / 329.6 / 344.9  63.6
``clk_half``  func   2,185      485.2 / 502.2 / 556.7  71.6     311.9 / 327.8 / 359.8  47.9
``clk_qtr``   func   6,955      501.1 / 513.1 / 556.1  55.0     315.4 / 325.4 / 356.3  40.9
``scan_clk``  shift  27,078     496.2 / 521.3 / 567.8  71.6     288.0 / 335.1 / 366.6  78.5
============  =====  =========  =====================  =======  =====================  =======

The ``scan_clk`` skew limit of 100 ps is met at both corners. At FF the
earliest register is ``u_clkgen/u_core_en`` (288.0 ps) and the lanes'
registers lie within 320.8 to 351.7 ps. The crossing pairs are those of
``runs/flat_top_3`` (every limit met); ``clock_table.py`` exits 0.

Not run or open
---------------

* The lane alone (``make flat-lane``) was not timed with the fix.
* ``doc/clock_table.rst`` still holds the table of ``runs/flat_top_3`` with its
  one-register ``scan_clk`` row, and the format without a register column.
* Sign-off was not run.
* Shift at FF fails: the chain step into ``u_combine/group_q[19]`` (-1.7 ps),
  and the func hold misses at FF seen in shift through the D and SRAM checks.
