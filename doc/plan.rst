==================================
BROLGA-MEQ equalizer specification
==================================

BROLGA-MEQ is the band-stitching, polarization-demultiplexing MIMO equalizer of
the acquisition ASIC of an optical modulation analyzer. The analyzer digitizes
I and Q of both polarizations, and each of these four components arrives split
into a low and a high band. One engine therefore receives eight band streams.
It returns the high bands to their place, and an 8-input, 4-output real-valued
MIMO equalizer then stitches the bands and removes skew, IQ imbalance and
polarization mixing in one pass. The engine delivers the four equalized
components XI, XQ, YI and YQ. Its taps adapt blindly by the constant modulus
algorithm and then by decision-directed LMS on 16-QAM. The ASIC carries sixteen
engines, and each works on its own segment of a captured record.

Every lane takes one 10-bit sample in every 1 ns cycle, and the engine delivers
one 16-bit sample of each output in every cycle. That is 8 GS/s in and 4 GS/s
out, with no bubble in steady state. The design is implemented in ASAP7 at
1.0 GHz. The ports, bus protocols and registers are specified in the interface
specification, which is part of this specification.

Levels and parameters
=====================

The engine has two levels. The lane is hardened once and placed eight times,
all in orientation N, as macros of the top.

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 14 32

   * - Level
     - Instances
     - Planned cells, as measured at ``NTAPS`` 2
     - First estimate
     - Contents
   * - ``meq_lane``
     - 8 (``u_lane0`` to ``u_lane7``)
     - 42,724 synthesized, 41,701 routed, each (``runs/lane_route_3``)
     - 27,000 placed, each
     - Capture, trim, NCO mixer, crossover FIR, the lane's share of the MIMO
       equalizer, its adaptation and the tap hand-off
   * - ``meq_top``
     - 1
     - 26,210 synthesized, 31,427 routed own cells (``runs/top_route_3``),
       and 10 SRAMs
     - 15,000 own placed cells
     - Combiner, error unit, record packing and recorder, tap manager,
       AXI4-Lite slave and register file, clock generation, reset
       synchronizers

The first estimates came before any synthesis and planned 231,000 placed
cells in all. The measured sizes replace them as the plan. The routed engine
has 365,035 standard cells (eight lanes of 41,701 and the top's own 31,427)
and 10 SRAMs. The synthesized counts are those of the sign-off runs
``runs/signoff_lane_2`` and ``runs/signoff_top_3``. Sign-off's size check
allows a level at most 1.5 times its planned size in synthesized cells, with
a planned size of 54,000 for the lane and 30,000 for the top in the
specification's limits, and it passes at both levels.

Both levels take the parameter
``NTAPS``, the number of taps of each MIMO FIR, from the package ``meq_pkg``.
It is 2, chosen after the first synthesis (see Sizing), and 3 is the only
other legal value. The RTL rejects any other value at elaboration. The
crossover FIR has a fixed length of 15 taps.

Three functional clocks run in the engine, all derived from ``clk_core``.

========== ========== ================================================================
Clock      Frequency  Logic
========== ========== ================================================================
clk_core   1.0 GHz    Lane data path, tap coefficient registers, combiner, output,
                      record packing, phase counter
clk_half   500 MHz    AXI4-Lite slave, register file, lane configuration
clk_qtr    250 MHz    Error unit, adaptation, tap manager, recorder, SRAMs and the
                      quarter side of the SRAM bridge
scan_clk   100 MHz    All three trees in scan shift
========== ========== ================================================================

Data flow
=========

Each lane receives one band stream on its south edge. The sample is captured,
delayed by an integer number of samples, trimmed in gain and offset, mixed by
the NCO (high-band lanes only) and filtered by the symmetric crossover FIR. The
lane then multiplies the last ``NTAPS`` samples by its taps for each of the
four outputs and registers the four partial sums at its north edge.

The top adds the partial sums of the eight lanes for each output in a pipelined
adder tree, rounds the sums to 16 bits and drives them on ``eq_data`` at its
east edge. Output ``o`` of sample ``n`` is

.. math::

   y_o(n) = \sum_{i=0}^{7} \sum_{t=0}^{\mathrm{NTAPS}-1} w_{i,o,t}\, x_i(n-t)

where ``x_i`` is the filtered stream of lane ``i`` and ``w_{i,o,t}`` are the
taps held in lane ``i``.

One output sample in four, the one whose products were registered on a
``clk_qtr`` edge, returns to the error unit. The error unit computes one 12-bit
error for each output and broadcasts the 48-bit error word to all lanes. Each
lane multiplies the error by the regressor that produced the sample, adds the
scaled product to its 24-bit tap accumulators, and hands the top 12 bits of
each accumulator to the ``clk_core`` coefficient registers.

Beside the output register, a packing register collects four consecutive
samples of each output. The recorder writes each complete group as one 64-bit
word into each of four record SRAMs, in two ping-pong banks. The tap manager
loads tap presets from the preset SRAM into the lanes and stores snapshots of
all applied taps in the snapshot SRAM. The host reaches the registers, the
lane configuration and all ten SRAMs through the AXI4-Lite slave.

Number formats
==============

All data path values are two's complement. A format Qi.f has i integer bits
including the sign and f fraction bits. ``round(v / 2^k)`` adds half of the
least significant kept bit and shifts right arithmetically (round half up).
``satN(v)`` clamps ``v`` to the range of an N-bit two's complement number.

==================================== ======== ======== =========
Value                                Format   Bits     LSB
==================================== ======== ======== =========
Playback sample ``pb_data``          Q1.9     10       2^-9
Trim gain                            UQ1.11   12       2^-11
Trim offset                          Q1.9     10       2^-9
Trimmed, mixed and filtered sample   Q1.11    12       2^-11
NCO frequency, phase, accumulator    unsigned 24       1/2^24 turn
Cosine table value                   Q1.11    12       2^-11
Crossover FIR coefficient            Q2.10    12       2^-10
MIMO tap ``w``                       Q2.10    12       2^-10
Lane partial sum ``ps_data``         Q3.21    24       2^-21
Output ``eq_data``                   Q5.11    16       2^-11
Error ``err_data``                   Q1.11    12       2^-11
Tap accumulator                      Q2.22    24       2^-22
CMA radius ``ERR_RADIUS``            UQ5.11   16       2^-11
Slicer level ``ERR_LEVEL``           UQ5.11   16       2^-11
==================================== ======== ======== =========

The word lengths follow the finite-precision study of the constant-modulus
equalizer in [Ragheb2015]_ (Section IV.B and Fig. 5), which evaluates 8-bit
and 10-bit resolution and finds the well-conditioned equalizer within 0.5 dB
of infinite precision at 10 bits. The lane input keeps the playback's 10 bits
and the data path carries 12 bits, two more than that resolution. The taps
carry 10 fraction bits, inside the 8 to 18 fraction bits over which
[Xin2026]_ (Abstract) evaluates a real-valued 4 x 4 MIMO equalizer. The tap
accumulators carry 12 more fraction bits than the applied taps, so updates
far smaller than one tap LSB accumulate until they move the tap.

Units
=====

Capture, delay and trim
-----------------------

``meq_capture`` holds the capture register at the lane's south edge, within a
few microns of the playback pins. It accepts a sample when ``pb_valid`` and
``pb_ready`` are both 1 at a ``clk_core`` edge. ``pb_ready`` is the lane's
core reset stage itself, so the reset that clears the capture's valid bit
also masks ``pb_valid``. Accepted samples shift into a delay line of 31
registers, which with the capture register gives 32 entries, entry ``k``
holding ``x(n - k)``. The delay stage selects ``x(n - D)`` for the delay
``D`` from 0 to 31, counted in accepted samples. With ``D`` equal to 0 the
captured sample passes directly.

The trim multiplies the delayed sample by the unsigned gain ``g`` and adds the
offset ``f`` at the product's scale, in two pipeline stages. The result is
``x_t = sat12(round((x * g + f * 2^11) / 2^9))``. The gain covers 0 to just
under 2.0, and the offset is given in input LSBs.

NCO and mixer
-------------

``meq_nco`` returns a high band to its place by a real mixer. Its 24-bit phase
accumulator counts accepted samples from the segment start. The ``n``-th
accepted sample after the segment start sees ``acc = n * F mod 2^24`` for the
frequency word ``F``, as long as ``F`` has not changed since the segment
start. The phase index is ``ph = (acc + phi)[23:14]`` for the phase word ``phi``.
One step of ``F`` is 1/2^24 of the sample rate, 59.6 Hz at 1 GS/s.

A segment starts at the release of a core reset and at a lane restart command.
The restart command sets a ``clk_half`` register in the lane for one
``clk_half`` cycle, and only the first of its two ``clk_core`` cycles clears
the accumulator, so a command repeated in the next ``clk_half`` cycle counts
once. A half reset clears the register and cannot cause a restart. The restart
reaches every lane on the same ``clk_core`` edge when it is broadcast, and all
lanes accept the same samples (see Playback rule), so all lanes count the same
``n`` and their NCOs stay aligned.

The cosine table holds a quarter wave, ``T[i] = floor(2047 * cos(2 pi (i + 0.5)
/ 1024) + 0.5)`` for ``i`` from 0 to 255. With the quadrant ``q = ph[9:8]`` and
``i = ph[7:0]``, the cosine is ``T[i]``, ``-T[255 - i]``, ``-T[i]`` and
``T[255 - i]`` for ``q`` from 0 to 3, which is ``2047 * cos(2 pi (ph + 0.5) /
1024)``. The half-step offset keeps every entry inside 12 bits and makes the
quadrants exact mirrors.

The mixer output is ``x_m = sat12(round(x_t * c / 2^10))``, which is twice the
product in Q1.11. The factor of two is intended. A real mixer splits the
signal into two images of half amplitude, and the gain restores the amplitude
of the wanted one. On low-band lanes the mixer is bypassed (``MIX.mix_en`` 0,
the reset value) and the trimmed sample passes with the same latency.

Crossover FIR
-------------

``meq_xfir`` is a symmetric 15-tap FIR with eight distinct coefficients. The
mixer comes first so that the FIR removes the mixer's image. With ``z_0`` the
newest sample of the line,

.. math::

   s = \sum_{k=0}^{6} h_k\,(z_k + z_{14-k}) + h_7\, z_7

and the output is ``x_f = sat12(round(s / 2^10))``. The pre-adders give 13-bit
sums, the multipliers are pipelined in two stages, and three adder stages
follow. The reset coefficients (``h_7`` 1.0, all others 0) pass the sample
through with a group delay of seven samples.

MIMO FIR
--------

``meq_mimo`` keeps the last ``NTAPS`` filtered samples, ``u_t = x_f(n - t)``.
For each output ``o`` it multiplies them by the taps ``w_{o,t}`` from the
``clk_core`` coefficient registers. Each product is registered as two partial
products, the sample times the low six tap bits (unsigned) and the sample
times the high six tap bits (signed). The next stage adds all partial products
at full width and saturates the sum to 24 bits, ``ps_o = sat24(sum_t u_t *
w_{o,t})``, in the register at the lane's north edge. Saturation is needed
at both legal sizes. At ``NTAPS`` 2 two products of -2048 x -2048 sum to
2^23 = 8,388,608, one above the 24-bit maximum of 8,388,607, and at
``NTAPS`` 3 three such products reach 12,582,912.

The structure is the MIMO equalizer of [Ragheb2015]_ (Section II, Eq. (4) and
Fig. 1) in its real-valued form. [Xin2026]_ (Abstract) shows that real-valued
processing of I and Q as separate inputs compensates IQ imbalance that a
complex 2 x 2 equalizer leaves. Here the band halves of each component are
separate inputs as well, so the same pass stitches the bands and removes
their relative skew.

Adaptation
----------

``meq_adapt`` runs on ``clk_qtr``. At every ``clk_qtr`` edge its regressor
register captures the MIMO line, the same values that the product registers
multiply at that edge. A chain of six regressor registers delays them until
the error of that sample arrives. The chain shifts at every edge and has
neither valid bits nor a reset, because the valid bit of the error word
alone decides whether an update is made. The lane's error register captures
the broadcast error word, and the update stage forms

.. math::

   \Delta_{o,t} = (e_o \cdot r_t) \gg \mathrm{mu\_shift}

as a 24-bit value with an arithmetic shift that rounds down. The update
register marks ``Delta_{o,t}`` valid when the error word is valid and
``ADAPT.adapt_en`` is 1, and the accumulator stage adds a valid
``Delta_{o,t}``, ``acc_{o,t} = sat24(acc_{o,t} + Delta_{o,t})``. The applied tap is
``acc[23:12]``. The step size is ``mu = 2^-mu_shift``. The rounding down adds
a bias of half an accumulator LSB per update, which is 2^-13 of a tap LSB and
negligible.

This is the stochastic-gradient update of [Ragheb2015]_ (Section III.A,
Eq. (6)), which adds the step size times the error times the received samples
to the taps, here applied per real output. The RLS
and inverse-QR equalizers of the same letter converge faster but cost O(L^2)
operations per update against O(L) for CMA ([Ragheb2015]_, Section IV.A and
Table I), so the engine uses the gradient update.

A preset write from the tap bus loads ``acc_{o,t} = {w, 12'b0}`` for the
addressed tap word and wins over an update of the same accumulators in the
same cycle. A snapshot command copies all applied taps into a shadow of
4 x ``NTAPS`` x 12 bits (96 at ``NTAPS`` 2), from which the tap manager reads
them. The shadow is not reset. The tap bus timing is in the interface
specification.

Tap hand-off
------------

``meq_tap_xfer`` hands the 4 x ``NTAPS`` x 12 tap bits (96 at ``NTAPS`` 2)
from the ``clk_qtr`` accumulators to the ``clk_core`` coefficient registers. A
``clk_qtr`` toggle register flips at every ``clk_qtr`` edge and a ``clk_core``
copy follows it. While they differ, a clock gate (``meq_cg``) enables the
coefficient registers for one ``clk_core`` cycle. The coefficient registers
therefore load on the ``clk_core`` edge one cycle after each ``clk_qtr``
edge. During a quarter reset the gate is enabled in every cycle, so the
coefficient registers follow the cleared taps. The path is an ordinary timed
path of 1 ns whose hold check depends on the matched clock branches (see
Clock tree).

Lane configuration
------------------

``meq_lane_cfg`` holds the lane's configuration registers on ``clk_half``. The
other stages read them directly as static values over timed paths. A change
acts on the samples that pass each stage after the register is written, so
samples in the pipeline at that moment may see the old value in one stage and
the new one in the next.

Combiner
--------

``meq_combine`` adds the eight partial sums of each output in three pipelined
stages, pairs (lanes 0+1, 2+3, 4+5, 6+7, 25 bits), quads (26 bits) and the
octet (27 bits), so no sum can overflow. The output stage forms ``y_o =
sat16(round(S_o / 2^10))`` and registers ``eq_data`` with ``eq_valid`` near
the east edge. ``eq_valid`` is the AND of the eight ``ps_valid`` bits at the
combiner's input, carried with the sample and cleared while the mismatch flag
is set (see Playback rule). Two return registers carry ``y`` and its valid bit
towards the error unit, so that the error unit's input register loads exactly
eight ``clk_core`` cycles after the product registers. A register that the
layout adds on this path takes the place of one of the two.

Error unit
----------

``meq_error`` runs on ``clk_qtr`` and takes the sample whose products loaded
on a ``clk_qtr`` edge, which is one sample in four. Its first stage computes
for each polarization the power ``p = y_I^2 + y_Q^2`` and the modulus error
``m = sat16(R - (p >> 11))``, and decides for each component whether its
16-QAM decision is on the inner levels ``+-A`` or the outer levels ``+-3A``
(``3A`` if ``y >= 2A``, else ``A`` for ``y >= 0``, ``-A`` if ``y >= -2A``,
else ``-3A`` for ``y < 0``). The second stage is the broadcast
register. It holds for each output the CMA error ``e_o = sat12(round(y_o * m /
2^11))``, with ``m`` of the output's polarization, or the decision-directed
LMS error ``e_o = sat12(d_o - y_o)``, where the decision ``d_o`` takes its
magnitude ``A`` or ``3A`` in this stage.

The CMA error ``y (R - |y|^2)`` descends the cost of [Ragheb2015]_
(Section III.A, Eq. (5)), whose radius is ``R = E|x|^4 / E|x|^2``. For 16-QAM
on the levels ``+-A`` and ``+-3A`` this is ``R = 13.2 A^2``. The same section
notes that CMA is less effective for 16-QAM because its modulus is not
constant, so the unit switches to decision-directed LMS after a programmed
number of updates (``ERR_CTRL.mode`` 2, and mode 3 behaves the same) or on
command (mode 1).

The unit's stages are ``clk_qtr`` registers, and its multipliers are shared
in time on ``clk_core``, which has four cycles for each sample. Each
polarization has one squarer and one product multiplier, both of two
``clk_core`` stages (``meq_mul``), in place of two squarers and two product
multipliers on ``clk_qtr``. A step counter, set to 0 by the ``clk_core`` edge
that is also a ``clk_qtr`` edge, selects the operands: the squarer takes the
I component in step 0 and the Q component in step 1, and the product
multiplier the polarization's first output in step 0 and its second in step 1.
The first result is held at the end of step 2 and the second leaves the
multiplier at the end of step 3, so both are ready at the next ``clk_qtr``
edge. The results and the latency at the ``clk_qtr`` edges are those of the
unshared unit, with half the multipliers. A square ``y^2`` is taken as the
signed product ``y * y``, which equals ``|y|^2`` for every 16-bit ``y``.

``err_valid`` is set for a valid sample while ``ERR_CTRL.adapt_en`` is 1 and
the quarter domain is out of reset. One register drives the error word to all
eight lanes in the same cycle.

Record packing and recorder
---------------------------

The packing logic runs on ``clk_core`` beside ``eq_data``. A 2-bit counter
counts valid output samples, and a group register shifts each valid sample in
(4 samples x 4 outputs x 16 bits). When the fourth sample of a group arrives,
the group is copied to a holding register and a pending flag is set. At each
``clk_qtr`` edge the recorder takes the holding register if the flag is set,
and the flag clears unless a new group completes on that same edge. Groups can
complete at most once per quarter cycle, so every group is taken exactly once
and gaps in the valid stream neither lose nor repeat samples. Core reset and
the restart command clear the group counter.

``meq_record`` writes one 64-bit word per output into the current bank's four
SRAMs at the current address. Of the groups taken while recording, one in
``REC_DECIM + 1`` is written, starting with the first. A group taken at a
``clk_qtr`` edge is written at the next one, and the address, the bank and
the flags change at the edge of the take. After address 255 the bank is
marked full and raises its interrupt. The recorder continues in the
other bank at address 0 if that bank is not full, and otherwise stops and sets
the overflow flag. The host releases a bank after reading it. The register
behaviour is in the interface specification.

Tap manager
-----------

``meq_tapmgr`` runs on ``clk_qtr``. A preset load reads one tap set from the
preset SRAM and writes each lane's tap words over the tap bus. A snapshot
sends one ``tap_snap`` pulse to all lanes, which fixes all applied taps at one
``clk_qtr`` edge, then reads every lane's shadow and writes the set into one
of twelve slots of the snapshot SRAM. It accepts one command at a time. With
a nonzero snapshot interval it also takes snapshots on its own after a given
number of error broadcasts.

Host interface and SRAM bridge
------------------------------

``meq_axil`` is the AXI4-Lite slave and ``meq_regs`` the register file, both
on ``clk_half``. The register file drives the lane configuration bus and
reaches the SRAMs through a bridge to ``clk_qtr``. The bridge uses a level
handshake. The half side raises a request and holds it until it sees the
acknowledge, then lowers the request with the AXI response, and the quarter
side lowers the acknowledge at its next edge. The quarter side starts an
access only at an edge at which the unit that owns the SRAM leaves it free
at that edge and at the next, and the host waits for that without a
time-out. After a half reset the request stays low for four ``clk_half``
cycles (two ``clk_qtr`` cycles) and until the acknowledge is low. The quarter
side abandons an access that it has not started when the request falls. A
half reset leaves the addressed word either fully written or untouched.

For a record SRAM the recorder reports two flags per bank: free at this edge
(no write stage for the bank), and claimed at the next edge (recording with
a group due to be written to that bank, should one be pending). The bank is
free at both edges when it is free and not both claimed and pending. The
pending flag comes from the ``clk_core`` packing logic and may change one
``clk_core`` cycle ahead of the ``clk_qtr`` edge, so the bridge forms each
SRAM's enable from that SRAM's own flags and brings the pending flag in last,
three gates ahead of the SRAM's ``ce`` pin.

Commands for the quarter domain (recorder start and release, tap manager
commands and a new snapshot interval) are held in the register file until
the next ``clk_half`` edge that is also a ``clk_qtr`` edge, so the quarter
domain sees each of them once. The recorder and the tap manager report their
events as pulses of one ``clk_qtr`` cycle, which the register file takes at
the ``clk_half`` edge inside the pulse. While the top's quarter reset stage is
active, the register file refuses these commands and every SRAM window access
with SLVERR.

Each 32-bit write to an SRAM window is a read-modify-write of the addressed
64-bit word. The bridge reads the word, merges the strobed bytes into the
addressed half and writes the word back, and no unit accesses that SRAM
between the read and the write. The SRAM has no write mask, so this is the
only way to write half a word without disturbing the other half.

Memories
--------

Ten ``fakeram_256x64`` macros of the ASAP7 platform (single port, 256 words of
64 bits, no write mask) sit behind the wrapper ``meq_sram``, all clocked by
``clk_qtr``. Read data are valid after the clock edge of the read.

The bridge reads every window over one 64-bit read chain along the SRAM row.
Each wrapper ORs its memory's word into the chain while its window is the
selected one, from the east end of the row to the west end, where the bridge
sits, so one bus passes the row instead of the 640 read-data bits of ten
memories into one multiplexer. The window select is one-hot, so the chain
gives the addressed word, and zero when no window is addressed. The bridge
holds the select in a ``clk_qtr`` register from the start edge of the access,
so the chain and the write-back word are timed over a ``clk_qtr`` period
from that register, not over the ``clk_half`` to ``clk_qtr`` step from the
request address.

================================= ============================================
Instances                         Use
================================= ============================================
``u_rec_a0`` to ``u_rec_a3``      Record bank A (XI, XQ, YI, YQ)
``u_rec_b0`` to ``u_rec_b3``      Record bank B (XI, XQ, YI, YQ)
``u_preset``                      Tap presets, 16 sets at ``NTAPS`` 2
``u_snap``                        Tap snapshots, 12 slots
================================= ============================================

The kit's behavioural model of the macro ORs the write data into the old word.
The testbenches use their own model of the macro, in which a write replaces
the word.

Clock generation and reset synchronizers
----------------------------------------

``meq_clkgen`` derives the three clock trees (see Clock generation) and
``meq_rst_sync`` synchronizes each reset pin (see Resets). Clock gates,
the clock multiplexer, the reset synchronizers and the SRAMs each sit behind
their own wrapper.

Pipeline
========

Every stage register carries a valid bit that moves in every cycle, and the
three delay lines (integer delay, FIR and MIMO line) shift only when the
sample entering them is valid. The edges below are ``clk_core`` edges after
the capture edge ``c0``. ``P`` marks the product edge, which the adaptation
loop counts from.

====== ======== ======================= ==================================================
Edge   Loop     Register                Content
====== ======== ======================= ==================================================
c0              capture                 ``pb_data``, valid ``pb_valid & pb_ready``
c1              delay                   ``x(n - D)``, delay line shifted
c2              trim 1                  partial products of ``x * g``
c3              trim 2                  ``x * g + f * 2^11`` at full width
c4              trim out                ``x_t``, NCO phase index ``ph``
c5              cosine                  ``c = cos(ph)``, ``x_t`` delayed
c6              mixer 1                 partial products of ``x_t * c``
c7              mixer 2                 ``x_t * c`` at full width
c8              mixer out               ``x_m``, or ``x_t`` while ``MIX.mix_en`` is 0
c9              FIR line                ``z_0`` to ``z_14``
c10             pre-add                 ``z_k + z_(14-k)`` and ``z_7``
c11             FIR multiply 1          partial products
c12             FIR multiply 2          eight products
c13             FIR sum 1               four sums
c14             FIR sum 2               two sums
c15             FIR sum 3               ``s``
c16             FIR out                 ``x_f``
c17             MIMO line               ``u_0`` to ``u_(NTAPS-1)``
c18    P        product                 two partial products per output and tap
c19    P+1      ``ps_data``             four saturated partial sums (lane north edge)
c20    P+2      pair                    four sums of two lanes per output (top)
c21    P+3      quad                    two sums of four lanes per output
c22    P+4      octet                   one sum of eight lanes per output
c23    P+5      ``eq_data``             16-bit outputs and ``eq_valid``
c24    P+6      return 1                ``y`` and valid
c25    P+7      return 2                ``y`` and valid
====== ======== ======================= ==================================================

A sample accepted at ``c0`` leaves on ``eq_data`` at ``c23``, 23 ``clk_core``
cycles later. The register stages on each part of the path are the following.

================================================ ===============
Segment                                          Register stages
================================================ ===============
Playback pin to capture register                 1 (in the lane)
Capture to product register                      18
Product register to ``ps_data`` (lane output)    1
``ps_data`` to ``eq_data`` (top)                 4
``eq_data`` to error unit input (``clk_qtr``)    3
Error unit input to broadcast register           2 (``clk_qtr``)
Broadcast register to lane error register        1 (``clk_qtr``)
Lane error register to tap accumulator           2 (``clk_qtr``)
Tap accumulator to coefficient register          1 (``clk_core``)
================================================ ===============

Each lane input and output is registered within a few microns of its pin. The
boundary registers of the lane are the following.

========== ======================================================= ====
Lane edge  Register                                                Bits
========== ======================================================= ====
south      capture (``pb_data``, ``pb_valid``)                     11
south      ``pb_ready``                                            1
north      ``ps_data`` and ``ps_valid``                            97
north      error (``err_data``, ``err_valid``)                     49
north      tap bus inputs (address, write, data, snapshot)         52
north      ``tap_rdata``                                           48
north      configuration bus inputs (select, write, address, data) 40
north      ``cfg_rdata``                                           32
north      reset stages (core, half, quarter)                      3
========== ======================================================= ====

Adaptation loop
===============

The specification's bound is 10 ``clk_qtr`` cycles (40 ``clk_core`` cycles)
from the lane register holding a MIMO product to every tap it updates being in
use. The product edge ``P`` of a sample that the error unit takes is a
``clk_qtr`` edge, so the quarter-rate steps fall on ``clk_qtr`` edges.

=================================== ======================================= ======
Step                                Register that ends it                   Cycles
=================================== ======================================= ======
MIMO product                        product register (start)                0
lane partial sum                    ``ps_data``, lane north edge            1
pair, quad and octet sums           three top registers                     4
round and saturate                  ``eq_data``                             5
return towards the error unit       two return registers                    7
quarter-rate sample                 error unit input (``clk_qtr``)          8
power, modulus error and slicer     error stage 1                           12
error product and rounding          broadcast register                      16
lane error capture                  lane error register                     20
update product and step size        update register                         24
accumulate                          tap accumulator                         28
hand-off                            ``clk_core`` coefficient register       29
=================================== ======================================= ======

The cycles are ``clk_core`` cycles from the product edge ``P``, cumulative.
The loop uses 29 of its 40 cycles. The remaining 11 (two quarter cycles and
three ``clk_core`` cycles) are kept for registers that the layout may add on
the error broadcast or the tap path. Each quarter-cycle register added there
needs a matching stage in the regressor chain, and at most two can be added.

The regressor of an update must be the one that produced the error. The
regressor register captures the MIMO line on the product edge ``P``, and the
chain delays it by five quarter cycles to meet the error at ``P + 20``. An
update of tap ``t`` from the error of sample ``m`` therefore uses ``x(m -
t)``, and a single nonzero playback sample ``k`` changes tap ``t`` only
through the error of sample ``k + t``. A sample ``n`` is computed with the
update from sample ``m`` exactly when ``P(n) >= P(m) + 30``.

Clock generation
================

``meq_clkgen`` sits in the top at the die centre. A clock multiplexer
(``meq_clkmux``) selects ``scan_clk`` when ``scan_mode`` is 1 and ``clk_core``
otherwise, and drives the root net. Three integrated clock gates of one cell
type (``meq_cg`` around ``ICGx1_ASAP7_75t_R``) on the root net start the three
branches, so the branch roots match in delay.

* The ``clk_core`` gate is enabled by a register whose input is 1. The
  register, rather than a tie, lets static timing pass the clock through the
  gate.
* The ``clk_half`` gate is enabled by ``phase[0]``.
* The ``clk_qtr`` gate is enabled when ``phase`` is 3.

``phase`` is a free-running 2-bit counter on the ``clk_core`` tree. No domain
reset stops or clears it. When ``div_sync`` is sampled at a ``clk_core`` edge,
the counter loads 3, and otherwise it counts up by one. The gates latch their
enables while the clock is low, so each divided clock passes whole root pulses
with the root's high time of 500 ps.

=========================== ======= ======= ======================================
``phase`` during the cycle  0       1       2       3
=========================== ======= ======= ======================================
``clk_half`` at its end     no      rises   no      rises
``clk_qtr`` at its end      no      no      no      rises
=========================== ======= ======= ======================================

With ``div_sync`` sampled at edge E1, both divided clocks rise at edge E2,
``clk_half`` again at every second and ``clk_qtr`` at every fourth edge after
that. Phase 0 is the ``clk_core`` cycle that starts at a ``clk_qtr`` edge. The
chip sends ``div_sync`` to this engine and to its neighbours' dividers on the
same edge, so the AXI master's ``clk_half`` and the engine's agree. Before the
first ``div_sync`` the counter runs from its power-up value, and the divided
clocks have an undefined phase. The chip sends ``div_sync`` once, while the
engine's half and quarter domains are in reset, because a pulse that moves
the phase shortens one period of each divided clock. A later pulse that moves
the phase needs those resets with it (see the interface specification, Clock
phase).

In the functional mode (``func``) the constraints define ``clk_core`` on its
port, and ``clk_half`` and ``clk_qtr`` as clocks generated from it on the gate
outputs with the edges ``{1 2 5}`` and ``{1 2 9}``. In scan shift (``shift``)
``scan_mode`` is 1, the root carries ``scan_clk``, and the gates' test enable
(``scan_mode``) opens all three, so all three trees carry ``scan_clk``. Each
lane receives the three clocks on its own pins. The lane constraints create
the three clocks there with the same names, the periods 1, 2 and 4 ns, a high
time of 500 ps and phase 0, and in ``shift`` one clock ``scan_clk`` on all
three pins.

Every path among ``clk_core``, ``clk_half`` and ``clk_qtr`` is timed. There
are no clock groups, no false paths and no multicycle paths among the
functional clocks. A crossing from ``clk_core`` to a divided clock, or back,
is an ordinary path of one ``clk_core`` period.

Resets
======

The three reset pins ``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` are
active low, asynchronous and independent. No reset stops a clock.
``rst_half_n`` is the ARESETn of the AXI4-Lite interface and is asserted
together with the master's reset. Flip-flops use synchronous reset only,
because the ASAP7 scan flip-flops have no asynchronous reset. Every valid
bit, counter, state machine and delay line is reset, except the regressor
chain of the adaptation, which the error word's valid bit qualifies (see
Adaptation). Data registers that carry no state from one sample to the next
are not reset.

What each reset alone does
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Reset
     - ``clk_core`` domain
     - ``clk_half`` domain
     - ``clk_qtr`` domain
   * - ``rst_core_n``
     - Lane valid bits, delay lines, NCO accumulator, FIR and MIMO lines and
       ``ps_valid`` are cleared. The combiner's valid bits, ``eq_valid``, the
       packing counter and pending flag, and the mismatch flag are cleared.
       ``pb_ready`` is 0. A segment starts at the release.
     - Runs on. Registers and lane configuration keep their values.
       ``STATUS.core_reset`` reads 1.
     - Runs on with no valid samples, so no error is broadcast and no tap is
       updated. Taps keep their values. The recorder writes nothing. Preset
       loads and snapshots work.
   * - ``rst_half_n``
     - Runs on with the reset configuration. The NCO accumulator keeps its
       value.
     - The AXI4-Lite slave, the register file and every lane's configuration
       return to their reset values. The AXI ready outputs are 0.
     - Runs on. The reset register values stop adaptation
       (``ERR_CTRL.adapt_en`` 0), recording (``REC_CTRL.enable`` 0) and the
       count towards automatic snapshots. Taps, recorder state and SRAM
       contents keep their values. The bridge abandons an access that has not
       started.
   * - ``rst_qtr_n``
     - Runs on. The coefficient registers load in every cycle of the reset,
       so they hold zero taps one cycle after the accumulators clear, and
       ``eq_data`` becomes 0 until presets are loaded or the taps adapt.
     - Runs on. An SRAM window access, and a write to ``REC_CTRL``,
       ``REC_RELEASE``, ``TAP_CTRL`` or ``SNAP_INTERVAL``, completes with
       SLVERR and has no effect. ``STATUS.qtr_reset`` reads 1.
     - The error unit, tap accumulators (taps 0), the valid bits of the
       lane's error and update registers, ``err_valid``, hand-off toggle,
       recorder and tap manager are reset. The regressor chain and the
       snapshot shadow are not. SRAM contents are kept.

Reset synchronizers and pulse width
-----------------------------------

Each pin is synchronized in the top by ``meq_rst_sync`` on its own domain's
clock. Two plain flip-flops without asynchronous clear sample the pin, so both
the assertion and the release are synchronous. A distribution register
follows for the top's own logic of the domain, and one per lane drives the
lane's reset pin. Each lane registers its reset pins once more. That lane
reset stage resets the lane's logic and forces the lane's ready outputs, and
the top's distribution register does the same for the top's ports, so no
ready output shows ready while the logic behind it is still in reset.

With the pin first sampled at edge S of the domain's clock, the reset acts as
follows, and a release moves through the same stages.

======== =====================================================
Edge     Event
======== =====================================================
S        first synchronizer flip-flop
S+1      second synchronizer flip-flop
S+2      top distribution registers, top ready outputs forced
S+3      top logic reset, lane reset stages, lane ready forced
S+4      lane logic reset
======== =====================================================

The minimum reset pulse is three periods of the domain's clock (3 ns, 6 ns
and 12 ns). A pulse of that width holds at least two edges clear of its
transitions, whatever its phase, so a metastable first sample cannot shorten
the reset to nothing. In scan mode (``scan_mode`` 1) each synchronizer passes
its pin directly so that the reset pins are controllable.

Playback rule and lane mismatch
===============================

A playback transfer moves one sample in every lane. All eight ``pb_valid``
bits must therefore be equal in every cycle. Every lane is ready whenever its
core domain is out of reset, and all eight ``pb_ready`` bits change on the
same edge, so the lanes accept the same samples and their pipelines stay in
step without any buffer.

The combiner checks that rule on the eight ``ps_valid`` bits. If they differ
in a cycle, it sets the sticky mismatch flag. From then on no sample is marked
valid on ``eq_valid``, at the error unit or at the recorder, and the flag
raises its interrupt. The lanes' streams cannot be realigned inside the
engine, so the flag stays set until a core reset or the restart command
clears it. The source restarts its streams aligned before that. The
cycle-exact behaviour is in the interface specification.

Floorplan
=========

Lane
----

The lane is about 55 x 110 um, twice as tall as wide, sized for 58%
utilization from the planned 27,000 cells. These figures are estimates until
the first placement. The first synthesis at ``NTAPS`` 2 gives 5,175 um2 of
cells, more than the 3,509 um2 (58% of 6,050 um2) that this outline holds,
so the outline is computed again from the synthesized cell area at the first
placement (see Sizing). Data flow from south to north. The playback pins and
the capture registers sit at the south edge, followed by the trim, the NCO and
the crossover FIR, then the MIMO multipliers. The ``ps_data`` registers, the
error and tap bus registers and ``meq_adapt`` sit at the north edge. All other
pins are on the north edge, grouped by interface, with the clock pins at its
centre. The lane routes on M1 to M6 and has its power pins on M6.

Top
---

The top is about 490 x 174 um. From south to north it holds the following.

* A 6 um strip of playback port buffers along the south edge.
* The eight lanes in a row, lane 0 at the west, with 4 um channels between
  them that hold no cells. The playback pins of lane ``i`` are on the top's
  south edge under lane ``i``, in lane order from west to east.
* A band of at most 12 um above the lanes. It is a channel wherever an SRAM
  stands over a lane. It holds the partial-sum tree (pair adders over each
  pair's boundary, quads over the boundaries of lanes 1 and 2 and of lanes 5
  and 6, the octet at the centre), the clock generator at the centre, and the
  per-lane reset, configuration and tap registers over each lane.
* The SRAM row along the north edge. The eight record SRAMs stand in four
  face-to-face pairs in the east half, each pair's pins facing a channel of
  at most 12 um that holds their data registers. The preset and snapshot pair
  stands at the west beside ``meq_axil``. The middle of the row, which has no
  macro on two sides, holds the logic that does not fit the band, the error
  unit and the tap manager. Over an SRAM only M6 runs east and west, so the
  write data and addresses of the far record pairs cross the near ones on M6,
  and global routing of the placed top overflows there (1,158,
  ``runs/top_place_2``). Five pairs spread evenly along the row overflowed
  more (6,294, ``runs/top_place_3``), because the middle pair then stood in
  the path of the traffic around the error unit and the partial-sum tree.

The ``eq_data`` and packing registers sit at the east edge and the AXI4-Lite
pins at the west edge. Every channel between macros is at most 12 um wide;
a gap of the SRAM row at least a pair wide is an open area for cells, not a
channel.
Rows in channels under 14 um get their well taps from the project's own tap
script. Signals route on M1 to M7, and M8 and M9 carry the power mesh.

The SRAM macro is 16.72 x 42.0 um with all signal pins on one long side on
M4, which is why the record SRAMs stand in mirrored pairs around a shared
channel.

Broadcast buses
---------------

The top broadcasts 144 bits to the same pin of every lane: the tap bus, the
error bus, the configuration write bus, the three lane resets and the two
scan controls. Each bit leaves its register, or its port's buffer, once and
crosses the 600 um row of lanes. Each bit gets the same repeater structure,
placed by ``flow/meq_top/bus_repeaters.tcl`` after placement and ahead of the
clock trunks: one buffer for each pair of lanes, centred between the pair's
two pins just above the lane row, driving the pair's pins and the next pair's
buffer. The chain starts at the pair nearest the bit's source and runs
outwards in both directions, so no net is longer than one pair pitch
(147 um) and a pin's reach, and a bit reaches its farthest lane through at
most four buffers. The placer's own buffers on these bits (172 on the placed
top of ``runs/top_place_7``) are removed first. Left to repair, one bit had
been a single inverter driving the eight lanes over 655 um (533 ps of slew at
SS, ``runs/signoff_top_3``).

The pair buffers are BUFx4, except on the three lane resets, which get
BUFx12f. A reset reaches the reset registers of every lane in one cycle of
its clock, from the top's reset synchronizer in the west column to lanes 6
and 7 through four pair buffers. The lanes' timing views give each input pin
one setup time, written for one input slew, so the top's sign-off does not
see the slew at a lane pin; flat timing does. Behind BUFx4 the pins of the
far lanes had 100 to 150 ps of slew at SS, the chain took 675 ps from the
synchronizer to lane 6's pin, and flat timing missed setup by 17.5 ps on the
reset registers of lanes 6 and 7 (``runs/flat_top_5``). Every other
broadcast bit passed flat timing at SS and FF in that run behind BUFx4.

Power
=====

The specification allows a static IR drop of 3% per rail. The levels add, so
the drop is shared out as follows.

======== =========== =====================================================
Level    IR budget   Grid
======== =========== =====================================================
Lane     1.0%        M1 and M2 rails, M5 and M6 straps, power pins on M6
Top      2.0%        M8 and M9 mesh fed at modeled bump sites on M9, M7
                     straps to the lanes' M6 pins and, at twice their
                     pitch, to the M6 straps of the top's cells, straps over
                     each SRAM to its M4 pins, rails and straps under the
                     top's cells
======== =========== =====================================================

The mesh is fed only at the bump sites, not over all its straps. The M7
straps drop onto the lanes' M6 pins and onto the M6 straps where the top's
cells stand. M6 and M8 run the same way, so the top's cells cannot be fed
from M8 without M7: a stack of vias from M5 to M8 under the M8 straps, which
the first routed tops had, draws M6 and M7 landings wider than M6's maximum
width of 0.64 um. Each SRAM is counted at 3 mW. The
power of the logic comes from the activity of the sustained workload run of
the top testbench.

Clock tree
==========

One insertion target of 520 ps holds for all three clocks, below both limits,
so that every crossing between them is balanced by construction.

================================================ ======= ======
Quantity                                         Limit   Target
================================================ ======= ======
Insertion delay, ``clk_core``                    600 ps  520 ps
Insertion delay, ``clk_half`` and ``clk_qtr``    710 ps  520 ps
Skew within each clock                           100 ps  60 ps
Skew at crossing pairs, core to divided clock    60 ps   35 ps
Trunk mismatch at each lane's clock pins                 15 ps
Balance of a lane's three trees                          20 ps
================================================ ======= ======

The three matched branches run as one set of equal-length trunks from the
centre to the eight lanes' clock pins. The crossing target is the sum of the
trunk mismatch and a lane's tree balance. SRAM clock pins hang on the
``clk_qtr`` register tree. Insertion and skew are measured by the project's
own script on flat timing of both levels at the slow and the fast corner.

In the top, the layout gives the three gates of ``meq_clkgen`` the kit's
ICGx3 in SLVT (same function as the RTL's ICGx1), and each gate output
drives, through a buffer beside the gate, two branches. The lane branch is a
binary trunk of three buffer levels in the band above the lane row: a BUFx24
over the row's centre, a BUFx12f over the centre of each group of four lanes,
and a BUFx12f over the centre of each pair, which drives the two lanes' pins,
so every lane pin sees the same buffers and wire lengths. Gates and trunk
cells are SLVT, which keeps the lanes' register arrival (pin arrival plus the
lane's own 228 to 239 ps) under the 520 ps target at the slow corner. The
register branch is a spine of the same depth to the top's own registers,
which are split into eight columns, one over each lane, and one group for
each channel between two SRAMs: a buffer at the gate, a root over the row's
centre, a buffer for each half of the row and a tap at the centre of each
column's or channel's registers. The tree builder builds a tree below each
tap and nothing else; one tree over the whole 600 um band had put leaves
120 um from their parents, and columns that held two record channels had
leaves across the SRAMs between them. Each SRAM's clock pin gets a buffer of its own
beside it, fed from the input of the nearest leaf buffer of the ``clk_qtr``
register tree. Delay buffers then go in ahead of each lane trunk and each
column tap until the mean register arrival of each branch, a lane branch
counted as its pin arrival plus the lane's own mean insertion delay, is
nearest to 520 ps at the slow corner.

The clock nets above the leaves are routed ahead of every other net, on M5 to
M7, so that the trunks keep their straight paths along the band: routed
together with the rest, the global router took the trunks' east halves round
the crowded east end of the band, and the lanes behind them got their clock
over 100 ps late. These nets are routed at twice the minimum spacing (a
non-default rule), so that no signal wire runs at minimum spacing beside a
trunk: at minimum spacing 53 to 78% of a trunk's extracted capacitance was
coupling to its neighbours, and a second detailed route of the same guides
took ``clk_half_trunk`` from 72.0 to 55.7 fF with its resistance unchanged,
and ``clk_half`` at the lanes' pins 15 to 17 ps earlier
(``runs/make_signoff_3/trunk_coupling.txt``). Once the global routes stand, the balance is made again on
their parasitics, with delay buffers ahead of each pair of lanes and each
column and channel tap, and hold is repaired on them before detailed routing.

The crossing register pairs are the following. In the top each pair sits side
by side on branches balanced together.

===== ============================================ ==========================================
Level Launch                                       Capture
===== ============================================ ==========================================
lane  MIMO line (``clk_core``)                     regressor register (``clk_qtr``)
lane  tap accumulators (``clk_qtr``)               coefficient registers (``clk_core``)
lane  hand-off toggle (``clk_qtr``)                toggle copy (``clk_core``)
lane  configuration (``clk_half``)                 data path stages (``clk_core``)
lane  configuration (``clk_half``)                 adaptation (``clk_qtr``)
top   second return register (``clk_core``)        error unit input (``clk_qtr``)
top   error unit input and stage 1 (``clk_qtr``)   shared multipliers (``clk_core``)
top   shared multipliers (``clk_core``)            error unit stages (``clk_qtr``)
top   packing holding register (``clk_core``)      recorder (``clk_qtr``)
top   register file (``clk_half``)                 combiner and packing (``clk_core``)
top   register file (``clk_half``)                 error unit, recorder, tap manager and
                                                   bridge (``clk_qtr``)
top   status registers and bridge (``clk_qtr``)    register file (``clk_half``)
top   mismatch flag (``clk_core``)                 register file (``clk_half``)
===== ============================================ ==========================================

The tap hand-off carries 96 bits per lane at ``NTAPS`` 2 (144 at ``NTAPS`` 3)
from ``clk_qtr`` into ``clk_core`` on the same edge relation, and its hold
check is the tightest, since a late divided clock delays the launch. The
matched gates and trunks remove the divider's delay from that check.

Budget at the lane pins
-----------------------

The lane's functional constraints create its three clocks at its pins, each
with phase 0 there. In the top the three clocks part at the clock generator's
gates, and each reaches a lane's pins over its own gate, buffers and trunk:
about 300 ps at SS and 200 ps at FF of each lane clock's path is its own. A
check between two of the clocks inside a lane therefore carries, in the top,
two terms that the lane alone does not see:

- the offset of the two clocks' nominal arrivals at the lane's pins, which
  the top sets so that lane and top registers of each clock reach one
  arrival (the lane's own trees differ by up to 11 ps at SS);
- the derate on both own paths: early on the launch side and late on the
  capture side for hold, the other way round for setup. With the 5% cell and
  net derates and the early and late slews, the early and late arrivals at a
  lane pin lie 42 ps apart at SS and 26 ps apart at FF (14% and 13% of the
  path).

For a check launched by clock A and captured by clock B at lane L, with early
and late the derated arrivals at the lane's pins, counted from the
``clk_core`` port:

============ ======================================
Check        Extra in the top
============ ======================================
hold         late(B, L) - early(A, L)
setup        late(A, L) - early(B, L)
============ ======================================

The routed top of ``runs/top_route_3``, measured by
``scripts/lane_clock_budget.tcl`` (``runs/lane_budget_1``), gives the
following worst figures over the eight lanes, in ps (setup / hold). With
that top's lane and its hold margin of 11.7 ps at FF, the 39.2 ps of hold on
``clk_qtr`` to ``clk_core`` explains the -14.4 ps of flat timing
(``runs/flat_top_3``) on the tap hand-off.

====================== =============== ===============
Launch to capture      SS              FF
====================== =============== ===============
clk_core to clk_half   66.8 / 22.9     39.8 / 19.1
clk_core to clk_qtr    57.3 / 35.7     39.2 / 20.6
clk_half to clk_core   22.9 / 66.8     19.1 / 39.8
clk_half to clk_qtr    37.5 / 59.7     31.6 / 33.3
clk_qtr to clk_core    35.7 / 57.3     20.6 / 39.2
clk_qtr to clk_half    59.7 / 37.5     33.3 / 31.6
====================== =============== ===============

The budget is these figures plus 10 ps for a rebuild of either level,
rounded up to 5 ps, in ps (setup / hold):

====================== =============== ===============
Launch to capture      SS              FF
====================== =============== ===============
clk_core to clk_half   80 / 35         50 / 30
clk_core to clk_qtr    70 / 50         50 / 35
clk_half to clk_core   35 / 80         30 / 50
clk_half to clk_qtr    50 / 70         45 / 45
clk_qtr to clk_core    50 / 70         35 / 50
clk_qtr to clk_half    70 / 50         45 / 45
====================== =============== ===============

It stands in ``constraints/meq_lane.clock_budget.tcl``. The lane's
functional constraints add it as inter-clock uncertainty: setup on top of
the capture clock's 3% of its period, hold on top of the specification's
8 ps. Sign-off times one corner a session and takes that corner's figures
(the typical corner takes the slow ones); a flow session with one corner
loaded takes its corner's, and one with both loaded the larger of the two.
The top's side is checked by ``scripts/lane_clock_budget.tcl`` at SS and FF
on the routed top: every lane, every ordered pair, both checks.

The top keeps its side by where its clock balance puts the three clocks at
the lanes' pins. For clocks A and B, with d the nominal arrival of B less
that of A at the pins and s the spread between early and late arrival there,
both checks of the pair hold within budget for
``s - hold(B to A) <= d <= hold(A to B) - s``. The middle of that window is
``(hold(A to B) - hold(B to A)) / 2`` and its half width
``(hold(A to B) + hold(B to A)) / 2 - s``; at SS the middle puts
``clk_half``'s pins 22.5 ps and ``clk_qtr``'s 10 ps before ``clk_core``'s,
and with s at 42 ps the window is 31 ps wide for ``clk_half`` and 36 ps for
``clk_qtr``. The balance at global route (``flow/meq_top/clock_balance_grt.tcl``)
brings the lanes' ``clk_core`` branches to the common target with the top's
registers, and chooses for each lane pair the delay buffers of its
``clk_half`` and ``clk_qtr`` branches for the largest smallest margin to the
three windows, with BUFx6f in SLVT (16 ps at SS) as the step. Balanced to
one register arrival for every branch instead, the lanes' ``clk_half`` pins
stood about 7 ps before ``clk_core``'s, the edge of the window, and one
delay buffer of 29 ps put them 1.3 ps before it: 32 of 48 lane clock pairs
were over budget at SS by up to 12.5 ps, while flat timing passed every such
pair (``runs/make_signoff_2``). With the choice pair by pair, the routed top
kept the budget at SS and FF before its ECO stage, with at least 10.5 ps to
spare at SS, and lost it in the ECO stage, whose detailed route moved the
lanes' clock arrivals by up to 17 ps (``runs/make_signoff_3``): the trunks'
routes stayed as they were, and the signal wires beside them at minimum
spacing changed. With the upper clock nets at twice the minimum spacing, the
routed top keeps the budget at SS and FF before the ECO stage and on the
final database; the ECO's first detailed route of the whole top moved no lane
pin's arrival by more than 1.7 ps (``runs/make_signoff_4``).

The lane's own checks between its clocks had, before the budget, at least
16.5 ps of hold slack at FF (``clk_qtr`` to ``clk_core``) and at least 98 ps
of setup slack at SS (``clk_half`` to ``clk_core``), read from the routed
lane of ``runs/lane_route_3`` with the specification's uncertainty alone. The
largest setup budget, 80 ps, leaves that setup met; hold is repaired to the
budget inside the lane, where about 250 endpoints per lane lie within reach
of it at FF. Moving the divided clocks' gates next to the lanes, so that more
of each path is shared, is therefore not needed.

Scan
====

The project's scan script replaces the flip-flops by scan flip-flops and
stitches four chains in each lane and four in the top. Each chain stays within
one clock tree, or has a lockup latch (a latch transparent while the clock is
low) where it passes from one tree to another. The lane chains go to their own
top ports, lane ``i`` on ``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]``, and
the top chains on bits 35 to 32. The SRAMs are not on any chain, nor is the
clock generator's enable register for the ``clk_core`` gate (``u_core_en``):
it sits on the clock root ahead of the gates, a tree that no other register
shares, and its output is 1 from the first edge in every mode. In scan shift
``scan_mode`` and ``scan_en`` are 1, the three trees carry ``scan_clk``, the
clock gates are open and the reset synchronizers pass their pins. The chain
lengths come from the first synthesis.

Sizing
======

The number of taps per MIMO FIR moves the size most. Throughput and the
adaptation loop do not depend on it, because the taps of a lane work in
parallel. The specification plans 3 taps and accepts 2 to 4 after trial
synthesis. At 4 one snapshot of all applied taps would take 8 x 4 x 4 x 12 =
1,536 bits, 24 SRAM words, and twelve snapshots would need 288 words, more
than the 256 words of one SRAM. ``NTAPS`` 4 is therefore excluded, and the
storage at the two legal values is the following.

========================== ============ ============
Quantity                   ``NTAPS`` 2  ``NTAPS`` 3
========================== ============ ============
Tap bits per lane          96           144
Tap words per lane         2            3
SRAM words per tap set     12           18
Snapshot SRAM words used   144          216
Preset sets                16           14
========================== ============ ============

Cell counts
-----------

The lane was synthesized at full size at both legal values, with
OpenROAD-flow-scripts for ASAP7 at the slow corner, LVT, RVT and SLVT cells
and without the platform's adder map, from the RTL of commit 381fa3a. The
figures are from the synthesis report of that run.

========================== ============= =============
Quantity                   ``NTAPS`` 2   ``NTAPS`` 3
========================== ============= =============
``meq_lane`` cells         42,721        53,864
``meq_lane`` cell area     5,175 um2     6,511 um2
``meq_adapt`` cells        12,994        19,439
========================== ============= =============

At ``NTAPS`` 3 ``meq_mimo`` has 14,463 cells. With the platform's full-adder
map the lane at ``NTAPS`` 3 has 47,727 cells and 5,205 um2.

The planned lane has 27,000 placed cells, and ``NTAPS`` 2 is nearest to it,
so ``NTAPS`` is 2. At ``NTAPS`` 3 the synthesized lane already has almost
twice the planned cells before placement adds buffers and the clock tree. At
``NTAPS`` 2 it is still 58% above the plan, so the lane outline follows from
the synthesized area (see Floorplan). At placement the lane has 40,809 cells
(run ``runs/lane_place_3``) and once routed 41,699 (``runs/lane_route_1``).
The top's own cells numbered 31,829 at the first placement
(``runs/top_place_1``), of which the error unit had 15,655, against 15,000
planned. (The specification's limits give 30,000 as a planned size for the
size check, which allows 1.5 times it at synthesis; it is no ceiling on
placed cells.) With its
multipliers shared in time (see Error unit) the error unit has 12,161 cells
at synthesis in place of 16,097, and the top 26,193 in place of 30,027;
28,678 at placement (``runs/top_place_2``).

SLVT cells may make up at most 35% of the cells of each level, counted by the
project's own script.

Sizes and margins
=================

Port budgets
------------

All port budgets at both levels count from the mean clock arrival at the
registers, because the neighbours balance to the engine's insertion delay.
The budgets themselves are listed with the ports in the interface
specification. The margins they leave are the following, and the loop's
margin is derived with its budget (see Adaptation loop).

=========================================== ====================== =========
Path                                        Derivation             Left
=========================================== ====================== =========
Playback, top pin to capture register       1,000 - 650 - 30 ps    320 ps
Playback, top pin to lane pin               port buffer strip      40 ps
Playback, lane pin to capture register      1,000 - 690 - 30 ps    280 ps
``eq_data`` register to top pin             1,000 - 450 - 30 ps    520 ps
AXI4-Lite, pin to register and back         2,000 - 800 - 60 ps    1,140 ps
Lane ``clk_core`` output to top register    1,000 - 250 - 30 ps    720 ps
=========================================== ====================== =========

Playback window
---------------

The playback data leave the memory controller after its ECC correction, so
they arrive 650 ps into the 1,000 ps cycle. That leaves 350 ps, and 320 ps
after the setup uncertainty, from the top pin to the capture flip-flop. The
top keeps 40 ps of it for the port buffer strip, and the lane gets 280 ps for
the wire from its pin, the flip-flop's setup time and any offset of the
capture flip-flop's clock from the mean arrival. The capture registers
therefore sit within a few microns of the pins, with no logic before them.
The minimum input delay of 40 ps, less the 8 ps hold uncertainty, bounds how
much later than the mean the capture flip-flops' clock may arrive.

Lane boundary
-------------

Every clock cycle the top gathers 8 x 96 = 768 partial-sum bits from the row
of lanes and sends the 48-bit error word back every quarter cycle. Every
lane input and output is registered at its pin, so each crossing between lane
and top is one register-to-register path with the margin above. The pair
adders over each pair's boundary take the first stage, and the quads and the
octet follow in the band, one stage each.

Record bandwidth
----------------

The four record SRAMs of a bank take one 64-bit word each per quarter cycle,
64 bits per ns, which is exactly 4 outputs x 16 bits x 1 GS/s. A bank of 256
words fills in 256 x 4 ns = 1.024 us at ``REC_DECIM`` 0 and in ``(REC_DECIM +
1) x 1.024`` us in general. The host drains a bank with 2,048 reads of 32
bits. The full bank is not written while the host reads it, so its reads never
wait for the recorder. With ``axi_rready`` held at 1 and each read address
presented as soon as ``axi_arready`` rises, a read handshaked at the
``clk_half`` edge ``H0`` between two ``clk_qtr`` edges returns its data at
``H0+6``. The data are taken at ``H0+7`` and the next read address at
``H0+8``, which again lies between two ``clk_qtr`` edges. One read therefore
takes 8 ``clk_half`` cycles (16 ns), and the bank takes 2,048 x 16 ns = 32.768
us, which is 32 x 1.024 us.

Recording continues without overflow when the other bank takes longer to
fill than the host takes to drain and release this one. ``REC_DECIM`` 31
matches the drain time with nothing to spare, so continuous recording needs
``REC_DECIM`` 32 or more, which leaves 1.024 us per bank for the interrupt and
the ``REC_RELEASE`` write.

RTL freeze
==========

The RTL was frozen at commit ``2d52b17`` (the pending flag meets the bridge's
SRAM enables last), and release 1.0 is built from it. Commit ``51ac55e``
changes two units of the top after failing tests: ``meq_tapmgr`` stops counting
broadcasts at the edge at which the automatic snapshot into slot 11 starts,
and ``meq_bridge`` holds an SRAM window access from its start edge and drops
its write-back while the quarter reset stage is active. Release 1.1 is built
from the RTL of ``51ac55e`` (``runs/make_signoff_7``). The lane's RTL is that
of ``2d52b17``. The runs on the frozen RTL
(placements ``runs/top_place_5`` and ``runs/top_place_6``, clock trees
``runs/top_cts_3`` and ``runs/top_cts_4``, routed tops ``runs/top_route_1``
and ``runs/top_route_2``, sign-off ``runs/signoff_top_1`` and
``runs/signoff_top_2``, flat timing ``runs/flat_top_1`` and
``runs/flat_top_2``) leave misses in the clock trees, the power grid's trim
and the routing of the clock trunks, none of which an RTL change would mend.
The one long logic path they show, from the combiner's pending flag to the
record's write stage (-66.1 ps at placement with ideal clocks in
``runs/top_place_6``), is met after the clock-tree step's repair
(``runs/top_cts_4``), and the routed top's flat setup slack at SS is -0.6 ps
(``runs/flat_top_2``). A later RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

References
==========

.. [Ragheb2015] A. M. Ragheb, M. Shoaib, S. Alshebeili and H. Fathallah,
   "Enhanced Blind Equalization for Optical DP-QAM in Finite Precision
   Hardware", IEEE Photonics Technology Letters, vol. 27, no. 2, 2015.

.. [Xin2026] X. Xin, X. Pan, Y. Xu and X. Xia, "A Givens Rotation-Based
   QRD-RLS-CMA Blind Equalizer for 4 x 4 Real-Valued MIMO Coherent Optical
   Receivers", Photonics, vol. 13, no. 11, 2026.
