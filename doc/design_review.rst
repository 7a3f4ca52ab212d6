=============
Design review
=============

The plan was checked against the requirements before design work by working
concrete cases through it and recomputing its budgets. Cases R1 to R13 failed
in the first plan. Cases S1 to S6 failed in the plan as changed by those
fixes. Every case led to a change of the plan, and the specification
describes the design after these changes. Runs marked as later runs have not
been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The error input register loaded 6 ``clk_core`` cycles after the
       product register, so the regressor captured on a ``clk_qtr`` edge
       was ``x(n +- 2 - t)`` and tap 0 adapted with tap 2's regressor.
     - serious
     - The error unit takes the sample whose products loaded on a
       ``clk_qtr`` edge, exactly 8 cycles after the product register, and
       the lane captures its regressors on that edge.
     - ``meq_top_tb +test=workload`` (a playback impulse at sample ``m``
       updates tap ``t`` only from the error of sample ``m + t``)
   * - R2
     - The divided clocks had no defined phase at the boundary, and
       ``rst_core_n`` stopped and re-phased them. After a core reset of odd
       length, AXI inputs were captured 200 ps after they arrived while
       timing assumed 1,200 ps.
     - serious
     - A free-running phase counter that no reset touches, loaded by
       ``div_sync``. The three resets are independent.
     - ``meq_top_tb +test=phase``, ``meq_top_tb +test=rst_core``
       (divided clocks keep their phase while AXI and playback run)
   * - R3
     - Ports accepted transfers while the logic behind them was in reset.
       A 100-cycle core reset lost 800 samples, an SRAM read during a
       quarter reset was never answered, and a half reset in mid-write
       left the master waiting.
     - serious
     - ``pb_ready`` per lane, low during core reset. SRAM window accesses
       complete with SLVERR during quarter reset. ``rst_half_n`` is the
       interface's ARESETn, asserted with the master's reset.
     - ``meq_top_tb +test=rst_core``, ``+test=rst_half`` and
       ``+test=rst_qtr`` (mid-traffic, access in the first cycle after
       the release)
   * - R4
     - The ready outputs were released one edge before the logic behind
       them left reset, so a write accepted in that cycle was dropped
       without a response.
     - serious
     - Ready and valid outputs are forced by the same registered reset
       stage that resets the logic behind the port, in the lanes as well.
     - The runs of R3, ``meq_lane_tb +test=rst_core``, ``+test=rst_half`` and ``+test=rst_qtr``
   * - R5
     - Only the divided branches passed a clock gate (33 to 56 ps at the
       slow corner), so crossing pairs in the lanes reached the 60 ps limit
       before any trunk mismatch.
     - serious
     - ``clk_core`` passes an identical gate with a registered enable. One
       insertion target of 520 ps for all three clocks, trunks matched
       within 15 ps at each lane, crossing pairs in the top side by side.
     - ``runs/flat_top_2/clock_table.rst`` (``doc/clock_table.rst``):
       insertion and crossing skew from flat timing of the routed top at
       both corners; not met there (``clk_core`` registers up to 612.9 ps
       at SS, lanes 4 to 7 about 64 ps after lanes 0 to 3 behind detoured
       trunks, ``clk_half`` to ``clk_core`` pairs +81.1 ps); the first
       table, ``runs/flat_top_1``, had 637.9 ps and +95.5 ps. The routed
       top of ``runs/top_route_3`` has straight trunks (clock nets routed
       first) and its branches balanced on the global routes: the lane pairs
       of each clock within 1.2 ps, every branch within 506.0 to 533.4 ps;
       its flat table, ``runs/flat_top_3``, meets every limit: latest
       ``clk_core`` register 529.6 ps at SS, crossing pairs within -22.6 to
       +30.3 ps
   * - R6
     - Three full-scale products (NTAPS 3) reach 12,582,912, above the 24-bit
       maximum, so the lane's partial sum wrapped and flipped the sign of
       the output and the error.
     - serious
     - The sum is formed at full width and saturated to 24 bits.
     - ``meq_top_tb +test=gaps``, ``meq_lane_tb +test=lane_fullscale``
   * - R7
     - The 14 um logic band is a channel wherever an SRAM stands over a
       lane, above the 12 um channel limit.
     - serious
     - The band is at most 12 um. Logic that does not fit it goes into the
       free middle of the SRAM row.
     - Floorplan check of the placed top (``make top-check-floorplan``):
       ``runs/top_place_2/check_floorplan.txt``, band 11.988 um, widest
       channel 11.988 um; again on the pin-strip floorplan
       (``runs/top_place_6``), widest channel 11.988 um
   * - R8
     - Port budgets counted from the clock pin ignored the lane's insertion
       delay and left about 115 ps for a tree that needs 150 ps or more.
       ``eq_data`` failed the same way.
     - serious
     - Every budget at both levels counts from the mean clock arrival at
       the registers.
     - Port budgets and slack at sign-off: ``runs/signoff_lane_2`` (lane,
       passes); ``runs/signoff_top_2`` (top, sdc and constrained pass,
       slack not met: setup -16.0 ps on ``pb_valid[0]`` into lane 0, hold
       -51.9 ps at FF; ``runs/signoff_top_1`` had -121.3 ps on the scan
       ports); ``runs/signoff_top_3`` (top: setup +13.0 ps, port skew
       13.3 ps, hold -7.2 ps at FF, not met)
   * - R9
     - At ``NTAPS`` 4 twelve snapshots need 288 SRAM words, more than 256.
     - minor
     - ``NTAPS`` is limited to 2 or 3, and the RTL checks the range.
     - Elaboration check, ``meq_top_tb +test=presets`` (all twelve
       snapshot slots)
   * - R10
     - A bank fills in 1.024 us and drains over AXI4-Lite in 8 to 25 us,
       so the ping-pong banks could not alternate.
     - minor
     - A full bank switches only to a released bank, else recording stops
       with an overflow flag. A programmable decimation lets the host keep
       up.
     - ``meq_top_tb +test=record`` (slow host reaching overflow, decimation
       keeping up)
   * - R11
     - The SRAMs have no write mask, so the second 32-bit half-write
       destroyed the first half of the word.
     - minor
     - Replaced by the fix of S2.
     - ``meq_top_tb +test=axi``
   * - R12
     - The recorder on ``clk_qtr`` could see only one output sample in
       four.
     - minor
     - A ``clk_core`` packing register beside ``eq_data`` collects four
       samples of each output.
     - ``meq_top_tb +test=record`` (recorded words against the model's
       output stream)
   * - R13
     - A loop test that started from an error impulse skipped 14 cycles of
       the loop.
     - minor
     - The loop is measured from a playback impulse at the product register
       to the coefficient register, at most 40 ``clk_core`` cycles.
     - ``meq_top_tb +test=workload``
   * - S1
     - Only the release of a reset was synchronized. With ``rst_qtr_n``
       falling just before a ``clk_qtr`` edge, some stages reset on that
       edge and some on the next, and some could go metastable.
     - serious
     - Both edges are synchronized by two plain flip-flops, and the minimum
       reset pulse is three periods of the domain's clock.
     - ``meq_top_tb +test=rst_core``, ``+test=rst_half`` and
       ``+test=rst_qtr`` (minimum pulses at every phase),
       ``runs/signoff_top.rst`` (later run, clock-domain crossings)
   * - S2
     - The staging register had no write mask, so a partial SRAM write
       filled the unwritten bytes from another word.
     - serious
     - Each 32-bit write is a read-modify-write of the addressed word with
       no unit access in between.
     - ``meq_top_tb +test=axi`` (halves in either order, partial strobes,
       read back while the recorder and tap manager run)
   * - S3
     - No event tied the NCO phase to the first sample or aligned it
       between lanes.
     - serious
     - The accumulators count accepted samples from a segment start common
       to all lanes (core reset or broadcast restart).
     - ``meq_top_tb +test=cfg_live`` (NCO phase of every lane against the
       model after a core reset and after a restart)
   * - S4
     - A half reset alone left the SRAM bridge out of step with its
       quarter side.
     - serious
     - Level handshake. After a half reset the request stays low for two
       ``clk_qtr`` cycles and until the acknowledge is low, and the quarter
       side abandons an access it has not started when the request falls.
     - ``meq_top_tb +test=rst_half`` (window access in flight, then an
       access in the first cycle after the release)
   * - S5
     - After a gap in the valid stream the recorder wrote some samples
       twice.
     - serious
     - Valid samples are counted into groups of four, and a holding
       register with a pending flag hands each group to the recorder once.
     - ``meq_top_tb +test=record`` (valid stream with gaps)
   * - S6
     - Eight independent playback handshakes could misalign the lanes
       permanently.
     - serious
     - Equal ``pb_valid`` in every cycle is a rule of the interface. The
       combiner detects unequal ``ps_valid``, suppresses ``eq_valid`` and
       flags an error until restart.
     - ``meq_top_tb +test=mismatch``

Found after layout
------------------

Case L1 was found in flat timing of the routed top, after the plan's review
above. It is a fault of the plan's clock budget at the lane boundary.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The lane's constraints created its three clocks at its pins as if
       they arrived together. In the top they part at the clock generator's
       gates, so every check between two of them inside a lane also carries
       the offset of their arrivals at the pins and the derate on each own
       path (up to 39.2 ps of hold at FF on ``clk_qtr`` to ``clk_core``).
       Flat timing of the routed top failed hold at FF by 14.4 ps on 356
       tap hand-off endpoints (``u_adapt`` accumulators into ``u_tap_xfer``
       coefficients, ``runs/flat_top_3``), which the top's sign-off, reading
       the lane's timing views, could not see.
     - serious
     - A budget for each ordered pair of the lane's clocks and each corner
       (design plan, Clock tree, Budget at the lane pins), added to the
       lane's inter-clock uncertainty, and a check of the top's side at
       every lane's pins (``scripts/lane_clock_budget.tcl``).
     - ``runs/signoff_lane_3`` (the lane's sign-off with the budget),
       ``runs/flat_top_5`` (the tap hand-off +47.3 ps at FF, no endpoint
       inside a lane failing at SS or FF; the budget check passes at every
       lane)
