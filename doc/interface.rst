===========================
BROLGA-MEQ interface
===========================

The chip connects the ports of ``meq_top``, and ``meq_top`` connects those
of its eight ``meq_lane`` partitions. The function behind the ports is
specified in the BROLGA-MEQ equalizer specification.

Every port budget, at both levels, counts from the mean clock arrival at the
registers, and the setup uncertainty of the clock (3% of its period) comes on
top of it. Edges are named by the clock that launches the transfer (``H`` for
``clk_half``, ``Q`` for ``clk_qtr``, ``P`` or ``c`` for ``clk_core``) and
counted in cycles of that clock.

Top ports
=========

================== ===== === ========== ===================== =====================================
Port               Width Dir Clock      Edge                  Budget
================== ===== === ========== ===================== =====================================
``clk_core``       1     in             north, centre         1.000 ns period
``scan_clk``       1     in             north, centre         10.000 ns period, ``shift`` only
``div_sync``       1     in  clk_core   north, centre         input 500 ps max, 40 ps min
``rst_core_n``     1     in  async      west                  500 ps max to the synchronizer
``rst_half_n``     1     in  async      west                  500 ps max to the synchronizer
``rst_qtr_n``      1     in  async      west                  500 ps max to the synchronizer
``pb_valid``       8     in  clk_core   south, bit i under    input 650 ps max, 40 ps min
                                        lane i
``pb_data``        80    in  clk_core   south, bits 10i+9:10i input 650 ps max, 40 ps min
                                        under lane i
``pb_ready``       8     out clk_core   south, bit i under    output 600 ps
                                        lane i
``eq_data``        64    out clk_core   east                  output 450 ps
``eq_valid``       1     out clk_core   east                  output 450 ps
``axi_awvalid``    1     in  clk_half   west                  input 800 ps max, 0 ps min
``axi_awready``    1     out clk_half   west                  output 800 ps
``axi_awaddr``     16    in  clk_half   west                  input 800 ps max, 0 ps min
``axi_wvalid``     1     in  clk_half   west                  input 800 ps max, 0 ps min
``axi_wready``     1     out clk_half   west                  output 800 ps
``axi_wdata``      32    in  clk_half   west                  input 800 ps max, 0 ps min
``axi_wstrb``      4     in  clk_half   west                  input 800 ps max, 0 ps min
``axi_bvalid``     1     out clk_half   west                  output 800 ps
``axi_bready``     1     in  clk_half   west                  input 800 ps max, 0 ps min
``axi_bresp``      2     out clk_half   west                  output 800 ps
``axi_arvalid``    1     in  clk_half   west                  input 800 ps max, 0 ps min
``axi_arready``    1     out clk_half   west                  output 800 ps
``axi_araddr``     16    in  clk_half   west                  input 800 ps max, 0 ps min
``axi_rvalid``     1     out clk_half   west                  output 800 ps
``axi_rready``     1     in  clk_half   west                  input 800 ps max, 0 ps min
``axi_rdata``      32    out clk_half   west                  output 800 ps
``axi_rresp``      2     out clk_half   west                  output 800 ps
``axi_irq``        1     out clk_half   west                  output 800 ps
``scan_mode``      1     in  static     north                 constant in each mode
``scan_en``        1     in  scan_clk   north                 input 500 ps max, 40 ps min
``scan_in``        36    in  scan_clk   north                 input 500 ps max, 40 ps min
``scan_out``       36    out scan_clk   north                 output 500 ps
================== ===== === ========== ===================== =====================================

The reset pins are asynchronous. Only the path from each pin to its
synchronizer's first stage is bounded, and it has no hold check. ``scan_mode``
is 0 in ``func`` and 1 in ``shift``, and ``scan_en`` is 1 in ``shift``. The
scan ports keep their budgets on ``clk_core`` in ``func`` and on ``scan_clk``
in ``shift``, at both levels. Lane ``i``'s scan chains use
``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]``, and the top's own chains use
bits 35 to 32. The ``pb_`` pins of the lanes are placed in lane order from
west to east.

Lane ports
==========

The lane's registers sit within a few microns of its pins. Its ``clk_core``
outputs are valid 250 ps after the mean arrival of the clock, which leaves
the top 750 ps. On the divided clocks, the lane and the top each get half the
period of a path between them. The core reset input arrives by 500 ps.

================== ===== === ========== ============= ===================================
Port               Width Dir Clock      Edge          Budget
================== ===== === ========== ============= ===================================
``clk_core``       1     in             north, centre 1.000 ns period
``clk_half``       1     in             north, centre 2.000 ns period
``clk_qtr``        1     in             north, centre 4.000 ns period
``rst_core_n``     1     in  clk_core   north         input 500 ps max, 40 ps min
``rst_half_n``     1     in  clk_half   north         input 1,000 ps max, 40 ps min
``rst_qtr_n``      1     in  clk_qtr    north         input 2,000 ps max, 40 ps min
``pb_valid``       1     in  clk_core   south         input 690 ps max, 40 ps min
``pb_data``        10    in  clk_core   south         input 690 ps max, 40 ps min
``pb_ready``       1     out clk_core   south         output 750 ps
``ps_valid``       1     out clk_core   north         output 750 ps
``ps_data``        96    out clk_core   north         output 750 ps
``err_valid``      1     in  clk_qtr    north         input 2,000 ps max, 40 ps min
``err_data``       48    in  clk_qtr    north         input 2,000 ps max, 40 ps min
``cfg_sel``        1     in  clk_half   north         input 1,000 ps max, 40 ps min
``cfg_we``         1     in  clk_half   north         input 1,000 ps max, 40 ps min
``cfg_addr``       6     in  clk_half   north         input 1,000 ps max, 40 ps min
``cfg_wdata``      32    in  clk_half   north         input 1,000 ps max, 40 ps min
``cfg_rdata``      32    out clk_half   north         output 1,000 ps
``tap_addr``       2     in  clk_qtr    north         input 2,000 ps max, 40 ps min
``tap_we``         1     in  clk_qtr    north         input 2,000 ps max, 40 ps min
``tap_wdata``      48    in  clk_qtr    north         input 2,000 ps max, 40 ps min
``tap_snap``       1     in  clk_qtr    north         input 2,000 ps max, 40 ps min
``tap_rdata``      48    out clk_qtr    north         output 2,000 ps
``scan_mode``      1     in  static     north         constant in each mode
``scan_en``        1     in  scan_clk   north         input 500 ps max, 40 ps min
``scan_in``        4     in  scan_clk   north         input 500 ps max, 40 ps min
``scan_out``       4     out scan_clk   north         output 500 ps
================== ===== === ========== ============= ===================================

Every lane output has a minimum output delay of 0 ps. The lane's reset inputs
are synchronous and come from the top's distribution registers. The three
clock pins carry ``clk_core``, ``clk_half`` and ``clk_qtr`` with phase 0 in
``func`` and ``scan_clk`` on all three in ``shift``.

Lane buses
==========

Playback
--------

A lane accepts a sample at a ``clk_core`` edge at which ``pb_valid`` and
``pb_ready`` are both 1. ``pb_data`` is a Q1.9 sample. The source keeps the
sample on ``pb_data`` until it is accepted. ``pb_ready`` is the output of
the lane's core reset stage, the register that also holds the lane's core
logic in reset. It is 1 whenever that logic is out of reset, and all eight
``pb_ready`` bits change on the same edge.

All eight ``pb_valid`` bits must be equal in every cycle. This is a rule of
the interface, because the lanes have no buffers to realign their streams. A
sample accepted at edge ``c0`` appears in the partial sums at ``c19`` and on
``eq_data`` at ``c23``.

Partial sums
------------

A lane drives ``ps_valid`` and ``ps_data`` from its north-edge register. The
four partial sums of a sample appear together for one cycle with ``ps_valid``
at 1. ``ps_data`` carries no meaning while ``ps_valid`` is 0. The top's pair
adders register the sums on the next ``clk_core`` edge.

=================== ======== ================
Bits of ``ps_data`` Output   Format
=================== ======== ================
23:0                XI       Q3.21, saturated
47:24               XQ       Q3.21, saturated
71:48               YI       Q3.21, saturated
95:72               YQ       Q3.21, saturated
=================== ======== ================

Error broadcast
---------------

The top's broadcast register drives ``err_valid`` and ``err_data`` to all
eight lanes on the same ``clk_qtr`` edge, and every lane registers them on
the next ``clk_qtr`` edge. For a sample whose product edge was ``P``, the
broadcast register loads at ``P + 16`` and the lane's error register at
``P + 20`` (``clk_core`` cycles). This latency is part of the interface,
because the lane's regressor chain is matched to it. ``err_valid`` is 1 for
at most one word per quarter cycle. A lane updates its taps from a valid word
only while its ``ADAPT.adapt_en`` is 1.

==================== ======== ======
Bits of ``err_data`` Output   Format
==================== ======== ======
11:0                 XI       Q1.11
23:12                XQ       Q1.11
35:24                YI       Q1.11
47:36                YQ       Q1.11
==================== ======== ======

Configuration bus
-----------------

The top drives one access per ``clk_half`` cycle at most. ``cfg_sel`` is 1
for one cycle in each lane that takes part, in all eight for a broadcast
write. ``cfg_we`` selects a write. A read goes to one lane only.

====== ============================================== ==================================================
Edge   Top                                            Lane
====== ============================================== ==================================================
H      drives ``cfg_sel``, ``cfg_we``, ``cfg_addr``
       and ``cfg_wdata`` for one cycle
H+1                                                   registers the bus inputs
H+2                                                   A write updates register ``cfg_addr``. A read
                                                      loads ``cfg_rdata`` from register ``cfg_addr``.
H+3    captures ``cfg_rdata``
====== ============================================== ==================================================

A write to register 63 (``RESTART``) sets the lane's restart register at
``H+2`` for one ``clk_half`` cycle. The NCO accumulator is cleared at the
first ``clk_core`` edge after ``H+2``, which starts a new segment. The sample
that passes the trim output register on that edge still uses the old count,
and the next one is sample 0. Only the first ``clk_core`` cycle of the
restart register clears the accumulator, so restart writes in two
consecutive ``clk_half`` cycles count as one.

``cfg_rdata`` loads on every ``clk_half`` edge from the address registered
at the edge before, so it carries no meaning in cycles that do not follow a
read.

Tap bus
-------

The tap manager drives the tap bus on ``clk_qtr``. ``tap_we`` is one bit per
lane, and the other inputs may be shared. ``tap_addr`` selects tap word ``t``
from 0 to ``NTAPS - 1``. Addresses ``NTAPS`` to 3 read as 0, and writes to
them are ignored.

====== ============================================== ==================================================
Edge   Top                                            Lane
====== ============================================== ==================================================
Q      drives ``tap_addr``, ``tap_we``, ``tap_wdata``
       and ``tap_snap``
Q+1                                                   registers the bus inputs
Q+2                                                   A write loads the accumulators of word
                                                      ``tap_addr``. A snapshot loads the shadow with all
                                                      applied taps as they stand before this edge. A
                                                      read loads ``tap_rdata`` from the shadow as it
                                                      stands before this edge.
Q+3    captures ``tap_rdata``
====== ============================================== ==================================================

A write sets ``acc_{o,t} = {tap_wdata[12o+11:12o], 12'b0}`` for every output
``o`` of the addressed word, and the new taps reach the coefficient registers
one ``clk_core`` cycle after ``Q+2``. A read whose address is driven one cycle
after ``tap_snap`` or later returns the new snapshot. ``tap_rdata`` loads on
every ``clk_qtr`` edge. Neither it nor the shadow is reset, so both are
undefined before the first snapshot.

Equalized output
----------------

``eq_valid`` marks a sample on ``eq_data`` for one ``clk_core`` cycle. There
is no backpressure, so the receiver must take every valid sample.
``eq_data`` carries no meaning while ``eq_valid`` is 0.

=================== ====== ======
Bits of ``eq_data`` Output Format
=================== ====== ======
15:0                XI     Q5.11
31:16               XQ     Q5.11
47:32               YI     Q5.11
63:48               YQ     Q5.11
=================== ====== ======

Address map
===========

Addresses are byte addresses of 32-bit registers. Bits 1 and 0 of the address
are ignored. The mapped addresses are the seventeen top registers below in
0x0000 to 0x007F, the lane configuration from 0x1000 to 0x18FF and the SRAM
windows from 0x8000 to 0xCFFF.

========================= ================ ====== ========== ================================
Address                   Name             Access Reset by   Content
========================= ================ ====== ========== ================================
0x0000                    ID               RO                engine code and ``NTAPS``
0x0004                    CTRL             WO     rst_half_n restart command
0x0008                    STATUS           RO                mismatch and reset state
0x000C                    IRQ_STATUS       W1C    rst_half_n interrupt events
0x0010                    IRQ_ENABLE       RW     rst_half_n interrupt mask
0x0020                    ERR_CTRL         RW     rst_half_n error mode, adaptation on
0x0024                    ERR_RADIUS       RW     rst_half_n CMA radius
0x0028                    ERR_LEVEL        RW     rst_half_n 16-QAM slicer level
0x002C                    ERR_SWITCH       RW     rst_half_n CMA updates before LMS
0x0030                    ERR_COUNT        RO     rst_qtr_n  error broadcasts
0x0040                    REC_CTRL         RW     rst_half_n recorder enable and start
0x0044                    REC_DECIM        RW     rst_half_n record decimation
0x0048                    REC_STATUS       RO     rst_qtr_n  recorder state
0x004C                    REC_RELEASE      WO     rst_half_n bank release
0x0060                    TAP_CTRL         WO     rst_half_n preset load, snapshot
0x0064                    TAP_STATUS       RO     rst_qtr_n  tap manager state
0x0068                    SNAP_INTERVAL    RW     rst_half_n automatic snapshots
0x1000 + 0x100 i + 4 r    lane ``i`` reg r RW     rst_half_n lane configuration, i = 0 to 7
0x1800 + 4 r              broadcast reg r  RW     rst_half_n all lanes at once
0x8000 + 0x800 k + 8 w    SRAM window k    RW                word w of SRAM k, k = 0 to 9
========================= ================ ====== ========== ================================

A write to the broadcast range writes register ``r`` of all eight lanes on
the same edge, and a read there returns lane 0's register. Every other
address, including the unlisted words between 0x0000 and 0x007F, is
unmapped. Bits not listed in a register read as 0 and ignore writes.
Write-only registers read as 0.

Top registers
=============

ID (0x0000)
-----------

====== ===== ====== ======== ====================================
Field  Bits  Access Reset    Meaning
====== ===== ====== ======== ====================================
rev    7:0   RO     0x01     revision
ntaps  15:8  RO     NTAPS    taps per MIMO FIR (2 or 3)
code   31:16 RO     0x4D45   engine code
====== ===== ====== ======== ====================================

The register reads 0x4D45_0201 at ``NTAPS`` 2 and 0x4D45_0301 at
``NTAPS`` 3.

CTRL (0x0004)
-------------

======== ==== ====== ===== ============================================================
Field    Bits Access Reset Meaning
======== ==== ====== ===== ============================================================
restart  0    WO     0     Writing 1 broadcasts a lane restart (``RESTART`` in every
                           lane), clears the mismatch flag and clears the packing group
                           counter
======== ==== ====== ===== ============================================================

For a write whose last handshake is at ``clk_half`` edge ``H0``, the top's
configuration bus carries a broadcast write to register 63 from ``H0+1``, so
every lane's NCO accumulator is cleared at the first ``clk_core`` edge after
``H0+3``. The mismatch flag and the packing group counter are cleared at the
``clk_core`` edge that coincides with ``H0+2``. A sample that enters the
combiner at that edge is still dropped. A mismatch detected at that
edge sets the flag again, and the sample on ``eq_data`` in the cycle before
that edge is not recorded.

STATUS (0x0008)
---------------

=========== ==== ====== ===== ===========================================================
Field       Bits Access Reset Meaning
=========== ==== ====== ===== ===========================================================
mismatch    0    RO     0     unequal ``ps_valid`` seen since the last restart or core
                              reset
core_reset  1    RO     none  the top's core reset stage is active
qtr_reset   2    RO     none  the top's quarter reset stage is active
=========== ==== ====== ===== ===========================================================

IRQ_STATUS (0x000C)
-------------------

============ ==== ====== ===== =====================================================
Field        Bits Access Reset Meaning
============ ==== ====== ===== =====================================================
bank_full_a  0    W1C    0     record bank A became full
bank_full_b  1    W1C    0     record bank B became full
overflow     2    W1C    0     recording stopped because both banks were full
preset_done  3    W1C    0     a preset load finished
snap_done    4    W1C    0     a snapshot (commanded or automatic) was written
mismatch     5    W1C    0     the mismatch flag was set
============ ==== ====== ===== =====================================================

An event sets its bit, and writing 1 clears it. If an event and a clearing
write meet at the same edge, the bit stays set. The recorder and the tap
manager report each event as a pulse of one ``clk_qtr`` cycle from the
``clk_qtr`` edge of the event, and ``IRQ_STATUS`` takes it at the
``clk_half`` edge 2 ns after that edge. The ``mismatch`` bit is set at a
``clk_half`` edge at which the mismatch flag is seen set after it was seen
clear at the edge before. The first ``clk_half`` edge after the half reset
stage releases only samples the flag, so a flag that is already set by then
raises no event.

IRQ_ENABLE (0x0010)
-------------------

====== ==== ====== ===== =======================================================
Field  Bits Access Reset Meaning
====== ==== ====== ===== =======================================================
enable 5:0  RW     0     one enable per ``IRQ_STATUS`` bit
====== ==== ====== ===== =======================================================

``axi_irq`` is a register that holds the OR of the enabled status bits, so it
follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``clk_half`` cycle later.

ERR_CTRL (0x0020)
-----------------

========= ==== ====== ===== ==================================================================
Field     Bits Access Reset Meaning
========= ==== ====== ===== ==================================================================
mode      1:0  RW     0     0 CMA, 1 decision-directed LMS, 2 CMA for ``ERR_SWITCH``
                            broadcasts then LMS, 3 the same as 2
adapt_en  4    RW     0     1 lets the error unit mark its broadcasts valid
========= ==== ====== ===== ==================================================================

ERR_RADIUS (0x0024)
-------------------

====== ==== ====== ===== ========================
Field  Bits Access Reset Meaning
====== ==== ====== ===== ========================
radius 15:0 RW     0     CMA radius ``R``, UQ5.11
====== ==== ====== ===== ========================

ERR_LEVEL (0x0028)
------------------

===== ==== ====== ===== =============================================================
Field Bits Access Reset Meaning
===== ==== ====== ===== =============================================================
level 15:0 RW     0     slicer level ``A``, UQ5.11, decisions at ``+-A`` and ``+-3A``
===== ==== ====== ===== =============================================================

The error unit chooses between the inner and the outer decision in its first
stage and forms the decision ``A`` or ``3A`` in its second. A sample that is
between the two stages when ``ERR_LEVEL`` changes is therefore sliced with
the old level and given the magnitude of the new one.

ERR_SWITCH (0x002C)
-------------------

===== ==== ====== ===== ==================================================
Field Bits Access Reset Meaning
===== ==== ====== ===== ==================================================
count 15:0 RW     0     valid broadcasts in CMA before mode 2 turns to LMS
===== ==== ====== ===== ==================================================

For 16-QAM the CMA radius is ``R = 13.2 A^2``. With ``A`` = 0.25 (0x0200),
``R`` = 0.825 (0x069A).

ERR_COUNT (0x0030)
------------------

====== ==== ====== ===== ==========================================================
Field  Bits Access Reset Meaning
====== ==== ====== ===== ==========================================================
count  15:0 RO     0     valid error broadcasts since the quarter reset,
                         saturating at 0xFFFF
====== ==== ====== ===== ==========================================================

A broadcast is counted at the ``clk_qtr`` edge at which the broadcast
register loads it.

Modes 2 and 3 use a second count of valid broadcasts, which is held at 0
while ``ERR_CTRL.adapt_en`` is 0 and during a quarter reset, and saturates at
0xFFFF. A broadcast uses CMA while that count is below ``ERR_SWITCH`` and LMS
after that, so the first ``ERR_SWITCH`` broadcasts after adaptation is
enabled use CMA. ``ERR_COUNT`` is cleared only by the quarter reset.

REC_CTRL (0x0040)
-----------------

====== ==== ====== ===== ======================================================
Field  Bits Access Reset Meaning
====== ==== ====== ===== ======================================================
enable 0    RW     0     1 lets the recorder write groups
start  1    WO     0     writing 1 sets the address to 0 and the bank to A,
                         clears both full flags and the overflow flag, and
                         makes the recorder active
====== ==== ====== ===== ======================================================

REC_DECIM (0x0044)
------------------

===== ==== ====== ===== =====================================
Field Bits Access Reset Meaning
===== ==== ====== ===== =====================================
decim 15:0 RW     0     one group in ``decim + 1`` is written
===== ==== ====== ===== =====================================

The recorder takes complete groups while it is active and ``enable`` is 1.
Of the groups taken since the last ``start``, the first and every
``(decim + 1)``-th after it are written. A new ``decim`` applies from the
next written group on.

REC_STATUS (0x0048)
-------------------

========= ===== ====== ===== ======================================================
Field     Bits  Access Reset Meaning
========= ===== ====== ===== ======================================================
full_a    0     RO     0     bank A is full and not yet released
full_b    1     RO     0     bank B is full and not yet released
overflow  2     RO     0     recording stopped because the other bank was full
bank      3     RO     0     bank being written, 0 A and 1 B
active    4     RO     0     the recorder is active
address   15:8  RO     0     address of the next word to be written
========= ===== ====== ===== ======================================================

The recorder acts on ``clk_qtr`` edges. At an edge ``Q`` at which a group is
pending, it takes the group if it is active and ``enable`` is 1. A group
taken at ``Q`` is written at ``Q+1``, and ``REC_STATUS`` changes at ``Q``.
At the edge at which the recorder acts on a ``start``, it takes no group.

When the group for address 255 of a bank is taken, the bank's full flag is
set. If the other bank is not full, recording continues there at address 0.
Otherwise the recorder sets ``overflow`` and becomes inactive, and only a new
``start`` resumes it. After an overflow ``address`` reads 0 and ``bank``
shows the bank that filled last. A release of the other bank that reaches
the recorder at that same edge counts, so recording continues. A release of
a bank at the edge at which its own full flag is set has no effect. The
recorder is active from a ``start`` until an overflow or a quarter reset.

REC_RELEASE (0x004C)
--------------------

========== ==== ====== ===== =============================================
Field      Bits Access Reset Meaning
========== ==== ====== ===== =============================================
release_a  0    WO     0     writing 1 clears ``full_a``
release_b  1    WO     0     writing 1 clears ``full_b``
========== ==== ====== ===== =============================================

TAP_CTRL (0x0060)
-----------------

====== ===== ====== ===== ============================================================
Field  Bits  Access Reset Meaning
====== ===== ====== ===== ============================================================
load   0     WO     0     writing 1 loads preset set ``set`` into all lanes
snap   1     WO     0     writing 1 takes a snapshot into slot ``slot``
set    11:8  WO     0     preset set, 0 to 15 at ``NTAPS`` 2, 0 to 13 at ``NTAPS`` 3
slot   19:16 WO     0     snapshot slot, 0 to 11
====== ===== ====== ===== ============================================================

The tap manager takes one command at a time. A command is ignored and sets
``TAP_STATUS.error`` if the tap manager is busy, if ``load`` and ``snap`` are
both 1, if a load's ``set`` lies beyond the preset SRAM or a snapshot's
``slot`` is 12 or more.
At ``NTAPS`` 2 all sixteen sets fit in the SRAM, and at ``NTAPS`` 3 sets 14
and 15 do not. An accepted command clears ``error``, and a write with
neither ``load`` nor ``snap`` changes nothing.

With ``S0`` the ``clk_qtr`` edge at which a command is accepted, the tap
manager works as follows, with tap word ``k`` of a set as defined in Tap
words and tap sets.

========================= ================================== ==================================
Edge                      Preset load                        Snapshot
========================= ================================== ==================================
S0                        accepted, ``busy`` rises           accepted, ``busy`` rises,
                                                             ``tap_snap`` driven
S0+2                                                         every lane copies its applied taps
                                                             into its shadow
S0+k+2                    tap word ``k`` on the tap bus
S0+k+4                    tap word ``k`` in the lane's
                          accumulators
S0 + 5 + j + floor(j / 3)                                    SRAM word ``j`` of the slot written
S0 + 8 x NTAPS + 1        ``busy`` falls, ``preset_done``
                          event (S0+17 at ``NTAPS`` 2)
S0 + 8 x NTAPS + 3        last tap word in the accumulators  last SRAM word written, ``busy``
                                                             falls, ``snap_done`` event (S0+19
                                                             at ``NTAPS`` 2)
========================= ================================== ==================================

TAP_STATUS (0x0064)
-------------------

========== ==== ====== ===== ============================================================
Field      Bits Access Reset Meaning
========== ==== ====== ===== ============================================================
busy       0    RO     0     a preset load or snapshot is running
error      1    RO     0     the last host command was ignored
auto_done  2    RO     0     the automatic snapshots filled slot 11 and stopped
========== ==== ====== ===== ============================================================

SNAP_INTERVAL (0x0068)
----------------------

========= ==== ====== ===== ==============================================================
Field     Bits Access Reset Meaning
========= ==== ====== ===== ==============================================================
interval  15:0 RW     0     0 off. Otherwise a snapshot is taken after every ``interval``
                            valid error broadcasts, into slots 0, 1 and on to 11
========= ==== ====== ===== ==============================================================

While ``interval`` is not 0, the tap manager counts valid error broadcasts,
each at the ``clk_qtr`` edge after the broadcast register loads it, until
twelve automatic snapshots have started. When the count reaches
``interval``, it restarts from 0 and the tap manager requests a snapshot into
the next slot. The request waits while the tap manager is busy, and a host
command that arrives at the same edge goes first. A request that falls due
while the previous one still waits merges into it. One that falls due at the
edge at which the previous one starts is a new request. ``auto_done`` is set when
the snapshot into slot 11 finishes. Writing ``SNAP_INTERVAL`` clears the
count, a waiting request and ``auto_done``, and restarts the sequence at slot
0. A snapshot that is already running, or that starts at the edge at which
the write acts, completes and sets no ``auto_done``.

Lane configuration registers
============================

Each lane holds the following registers on ``clk_half``. They are reset by
``rst_half_n``. Registers 6, 7 and 16 to 62 read as 0 and ignore writes.

=== ====== ============== ======== ======== ====== ===========================================
r   Offset Register       Field    Bits     Reset  Meaning
=== ====== ============== ======== ======== ====== ===========================================
0   0x00   DELAY          delay    4:0      0      integer delay ``D`` in samples
1   0x04   TRIM           gain     11:0     0x800  gain, UQ1.11 (0x800 is 1.0)
1   0x04   TRIM           offset   25:16    0      offset, Q1.9 in input LSBs
2   0x08   NCO_FREQ       freq     23:0     0      frequency word ``F``, 1/2^24 of the
                                                   sample rate per step
3   0x0C   NCO_PHASE      phase    23:0     0      phase word ``phi``
4   0x10   MIX            mix_en   0        0      1 enables the mixer (high-band lanes)
5   0x14   ADAPT          mu_shift 3:0      8      step size ``2^-mu_shift``
5   0x14   ADAPT          adapt_en 8        1      1 lets valid errors update the taps
8   0x20   FIR_H0         h        11:0     0      coefficient ``h_0``, Q2.10
9   0x24   FIR_H1         h        11:0     0      coefficient ``h_1``
10  0x28   FIR_H2         h        11:0     0      coefficient ``h_2``
11  0x2C   FIR_H3         h        11:0     0      coefficient ``h_3``
12  0x30   FIR_H4         h        11:0     0      coefficient ``h_4``
13  0x34   FIR_H5         h        11:0     0      coefficient ``h_5``
14  0x38   FIR_H6         h        11:0     0      coefficient ``h_6``
15  0x3C   FIR_H7         h        11:0     0x400  centre coefficient ``h_7`` (1.0)
63  0xFC   RESTART        any      31:0     none   write only, starts a new segment
=== ====== ============== ======== ======== ====== ===========================================

All fields are read-write except ``RESTART``. A write to ``RESTART`` of a
single lane restarts that lane alone and leaves it out of phase with the
others. A segment start common to all lanes is a core reset, a write to
``CTRL.restart`` or a write to the broadcast ``RESTART`` (0x18FC).

SRAM windows
============

Each SRAM is a window of 256 words of 64 bits. Word ``w`` of window ``k``
has its low half (bits 31:0) at ``0x8000 + 0x800 k + 8 w`` and its high half
(bits 63:32) four bytes above.

====== ======= ================================
Window Base    SRAM
====== ======= ================================
0      0x8000  ``u_preset``, tap presets
1      0x8800  ``u_snap``, tap snapshots
2      0x9000  ``u_rec_a0``, bank A, XI
3      0x9800  ``u_rec_a1``, bank A, XQ
4      0xA000  ``u_rec_a2``, bank A, YI
5      0xA800  ``u_rec_a3``, bank A, YQ
6      0xB000  ``u_rec_b0``, bank B, XI
7      0xB800  ``u_rec_b1``, bank B, XQ
8      0xC000  ``u_rec_b2``, bank B, YI
9      0xC800  ``u_rec_b3``, bank B, YQ
====== ======= ================================

A read returns the addressed half of the word. A write is a
read-modify-write of the whole word. The bridge reads the word, replaces the
bytes of the addressed half whose ``axi_wstrb`` bits are 1 and writes the
word back, and no unit accesses that SRAM between the read and the write. The
two halves can therefore be written in either order and with any strobes.

Record words
------------

A record SRAM holds one output. Its word at address ``a`` is one group of
four consecutive valid samples, the oldest in bits 15:0 and sample ``k`` of
the group in bits ``16k+15:16k``. The four SRAMs of a bank receive the four
outputs of the same group at the same address. Successive addresses hold
successive written groups, which lie ``REC_DECIM + 1`` groups apart.

Tap words and tap sets
----------------------

Tap word ``t`` of a lane holds the four taps of tap position ``t``, with
``w_{o,t}`` (Q2.10) in bits ``12o+11:12o`` for the outputs ``o`` = 0 XI, 1 XQ,
2 YI and 3 YQ. A tap set holds the tap words of all lanes, word ``k = lane x
NTAPS + t``. The words are packed little-endian into a bit string ``B``, with
tap word ``k`` in ``B[48k+47:48k]``, and SRAM word ``j`` of the set holds
``B[64j+63:64j]``. A set takes ``6 x NTAPS`` SRAM words, 12 at ``NTAPS`` 2,
and set ``s`` (or snapshot slot ``s``) starts at SRAM address
``6 x NTAPS x s``. Four tap words fill three SRAM words, as follows for the
first group.

========= ============================================================
Tap word  SRAM bits
========= ============================================================
0         word 0 bits 47:0
1         word 0 bits 63:48 (tap bits 15:0), word 1 bits 31:0
          (tap bits 47:16)
2         word 1 bits 63:32 (tap bits 31:0), word 2 bits 15:0
          (tap bits 47:32)
3         word 2 bits 63:16
========= ============================================================

Tap words ``4m`` to ``4m + 3`` of a set lie in its SRAM words ``3m`` to
``3m + 2`` in the same way. A snapshot writes its slot in this layout, and a
preset load reads its set in it.

AXI4-Lite behaviour
===================

The slave implements AXI4-Lite with a 16-bit address and 32-bit data, without
the protection signals. ``axi_rdata`` is defined only while ``axi_rvalid`` is
1, as in AXI4-Lite, and is undefined after a reset until the first read. A
mapped access completes with OKAY (``0b00``). An
access to an unmapped address completes with SLVERR (``0b10``) and changes
nothing. Every read that completes with SLVERR returns 0. A write to a
read-only register completes with OKAY and changes nothing. Register and lane
configuration writes take the whole 32-bit word and ignore ``axi_wstrb``, and
only the SRAM windows merge by byte strobe.

``axi_awready``, ``axi_wready`` and ``axi_arready`` are 1 while the top's
half reset stage is inactive and their channel holds no transfer. The write
address and write data channels are accepted independently and in either
order. Each holds its transfer until the handshake of the write response,
and the read address channel holds its transfer until the handshake of the
read data. The channel's ready rises in the cycle after that handshake.

The slave performs one access at a time. When a complete write and a read
wait in the same cycle, the write runs first, and the read starts in the
cycle after the write response rises. A read that has started always
finishes before a later write, which starts in the cycle after the read
response rises. A read whose address handshake falls at the
same edge as that of the last channel of a write, or later, therefore
returns the written value.

Access timing
-------------

``H0`` is the ``clk_half`` edge of the handshake of the later of the write
address and the write data, or of the read address. For an access that runs
at once, the response rises as follows.

=================================== ====================== ===============================================
Access                              Response rises at      Effect
=================================== ====================== ===============================================
Top register or unmapped address    ``H0+1``               A register write takes effect at ``H0+1``.
                                                           A read returns the register as it stands
                                                           before ``H0+1``.
Lane configuration write            ``H0+1``               The configuration bus loads at ``H0+1``, and
                                                           the lane register changes at ``H0+3``.
Lane configuration read             ``H0+4``               The value is the lane register as it stands
                                                           before ``H0+3``.
SRAM window, SRAM free              ``H0+5`` if ``H0`` is  The word is read at ``X`` and written back at
                                    a ``clk_qtr`` edge,    ``X+1``, as described below.
                                    else ``H0+6``
SRAM window or quarter-domain       ``H0+1``, SLVERR       None.
command, quarter domain in reset
=================================== ====================== ===============================================

If the write address, the write data and a read address of two register
accesses all complete their handshakes at ``H0``, ``axi_bvalid`` rises at
``H0+1`` and ``axi_rvalid`` at ``H0+2``.

For an SRAM window access, the register file raises the bridge request at
``H0+1``. The bridge starts the access at the first ``clk_qtr`` edge ``X`` at
which the request is high and the SRAM is free at ``X`` and at ``X+1`` (see
Conflicting requests). It reads the word at ``X``, writes the merged word back
at ``X+1`` if the access is a write, and raises its acknowledge at ``X+1``.
The response rises at the first ``clk_half`` edge after ``X+1``, and the
request falls at the same edge. The acknowledge falls at the next
``clk_qtr`` edge, and the next request waits until it is low. If the top's
quarter reset stage is active at ``H0+1``, the access completes at once with
SLVERR. If the stage becomes active while the access waits, the access
completes with SLVERR at the next ``clk_half`` edge, unless the acknowledge
is seen at that edge, in which case it completes with OKAY.

Commands to the quarter domain
------------------------------

Writes to ``REC_CTRL``, ``REC_RELEASE``, ``TAP_CTRL`` and ``SNAP_INTERVAL``
carry commands to the recorder and the tap manager. The register file holds a
command until the next ``clk_half`` edge that is also a ``clk_qtr`` edge, so
the unit acts on it at the first ``clk_qtr`` edge after ``H0+1``, which is
``H0+2`` or ``H0+3``. A read of ``REC_STATUS`` or ``TAP_STATUS`` whose
response rises at ``H0+4`` or later shows the effect of the command, and an
earlier read may not. The values of ``REC_CTRL.enable``, ``REC_DECIM``,
``SNAP_INTERVAL`` and the ``ERR_`` registers are read by the quarter domain
directly from ``H0+1``.

A write to ``REC_CTRL``, ``REC_RELEASE``, ``TAP_CTRL`` or ``SNAP_INTERVAL``
while the top's quarter reset stage is active completes with SLVERR and has
no effect, since the logic behind it is in reset. ``STATUS.qtr_reset`` shows
that state.

Conflicting requests
====================

``H0`` is the handshake edge of the access, as in Access timing, and ``X`` is
the ``clk_qtr`` edge at which the bridge would start an SRAM window access.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host and recorder on a record SRAM
     - The recorder goes first. A bank is busy at ``X`` if the recorder
       writes it at ``X`` or takes a group at ``X`` to write at ``X+1``, and
       the host's access, read or write, starts only at an edge at which its
       bank is not busy. It waits with no time-out. The wait is bounded by
       the time the bank takes to fill, because the recorder then switches
       banks or stops. With ``REC_DECIM`` 0 or 1 and no gaps in the stream,
       the bank being written is busy at every edge.
   * - Host and tap manager on the preset or snapshot SRAM
     - The tap manager goes first. Both ``u_preset`` and ``u_snap`` are
       closed to the host while a command runs, and while a ``TAP_CTRL``
       write with ``load`` or ``snap`` is held for the quarter domain or an
       automatic snapshot request waits, whichever SRAM the command uses.
       The host's access therefore waits for the whole of a preset load or
       snapshot and starts no earlier than the edge after ``busy`` falls.
   * - AXI read and write in the same cycle
     - The write is performed first. If the write's two channels and the
       read all complete their handshakes at ``H0``, ``axi_bvalid`` rises at
       ``H0+1`` and ``axi_rvalid`` at ``H0+2`` for register accesses.
   * - AXI write complete while a read runs
     - The read finishes first.
   * - Preset write and adaptation update on one tap
     - The tap write wins in its cycle, and later updates add to the preset
       value. To load a preset without updates, clear ``ERR_CTRL.adapt_en``
       first.
   * - Snapshot while taps are updated
     - The snapshot holds all lanes' applied taps at one ``clk_qtr`` edge
       (``Q+2`` of the tap bus). An update at that edge is not included.
   * - Configuration written while data flow
     - Each stage uses the new value from the ``clk_core`` edge after the
       lane register changes (``H0+3``). Samples in the pipeline at that
       moment, at most 23 between the capture and ``eq_data``, may be
       processed partly with the old values. A broadcast write changes all
       lanes on the same edge. A change of ``NCO_FREQ`` continues from the
       accumulator's value, so the phase stays continuous.
   * - ``ERR_LEVEL`` written while samples are in the error unit
     - A sample between the error unit's two stages is sliced with the old
       level and given the magnitude of the new one.
   * - Restart during traffic
     - The lanes' NCO accumulators restart on the same ``clk_core`` edge
       (see CTRL). The first sample that reaches the NCO stage after that
       edge is sample 0 of the new segment, so which sample of the stream it
       is depends on when the write lands. For a defined first sample,
       restart while no sample flows. The mismatch flag and the packing
       group counter are cleared, and the samples of an incomplete group are
       dropped from the record.
   * - Restart and unequal ``ps_valid`` at the edge that clears the flag
     - The mismatch flag stays set.
   * - Tap manager command while busy
     - The command is ignored and ``TAP_STATUS.error`` is set. This includes
       a command at the edge at which ``busy`` falls.
   * - Host command and a waiting automatic snapshot at the same edge
     - The host command goes first, and the automatic snapshot waits until
       the tap manager is idle again. A refused host command also holds it
       back for that edge.
   * - Automatic snapshot falling due while the previous request waits
     - The two requests merge into one snapshot.
   * - ``REC_CTRL.start`` while recording
     - Recording continues at bank A, address 0, with the flags cleared. A
       group pending at the edge at which the recorder acts on the start is
       not taken.
   * - ``REC_RELEASE`` of a bank that is not full
     - No effect. This includes a release at the edge at which the bank's
       full flag is set.
   * - ``REC_RELEASE`` of a bank at the edge at which the other bank fills
     - The release counts, and recording continues in the released bank.
   * - ``IRQ_STATUS`` cleared at the edge of a new event
     - The bit stays set.
   * - SRAM window access waiting when a quarter reset begins
     - The access completes with SLVERR and writes no SRAM word. An
       acknowledge seen at the same edge wins, and the access completes with
       OKAY.
   * - Quarter-domain command during a quarter reset
     - The write completes with SLVERR and has no effect.
   * - ``div_sync`` while running
     - See Clock phase.

Mismatch
========

The combiner compares the eight ``ps_valid`` bits in every cycle. A sample
for which they differ is dropped and the mismatch flag is set on the next
edge. A sample whose ``ps_valid`` bits were all 1 before that cycle leaves
normally. Every later sample is not marked valid on ``eq_valid``, at the
error unit or at the recorder until a core reset or ``CTRL.restart`` clears
the flag. ``STATUS.mismatch`` and ``IRQ_STATUS.mismatch`` show the flag.

Resets at the ports
===================

Each reset pin is asynchronous and is synchronized in the top on its own
domain's clock, both at assertion and at release. It must stay low for at
least three periods of that clock, 3 ns for ``rst_core_n``, 6 ns for
``rst_half_n`` and 12 ns for ``rst_qtr_n``. With the pin first sampled low at
edge ``S``, the top's ready outputs are forced at ``S+2``, its other outputs
of that domain are reset at ``S+3``, and the lanes' ``pb_ready`` is forced
at ``S+3``. The lanes' logic is reset at ``S+4``. A release acts through the
same stages. In scan mode the synchronizers pass the pins directly.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Ports during the reset
     - First cycle after the reset
   * - ``rst_core_n``
     - ``pb_ready`` is 0 and no sample is accepted. Samples in the pipeline
       are discarded and ``eq_valid`` is 0. No error word is valid, so the
       taps keep their values. The AXI port works, and
       ``STATUS.core_reset`` reads 1.
     - ``pb_ready`` rises at release edge ``R+3``, and a sample presented in
       that cycle is accepted at ``R+4`` as sample 0 of a new segment.
   * - ``rst_half_n``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid`` and ``axi_irq`` are 0. A transaction in flight gets
       no response, as the master is reset with the slave. Registers and
       lane configuration take their reset values, and data keep flowing
       with the reset configuration. An SRAM window write in flight is
       performed as a whole or not at all.
     - The ready outputs rise at release edge ``R+2``, and an access
       presented in that cycle is accepted at ``R+3``. A bridge request for
       an SRAM window access rises no earlier than ``R+6``, four
       ``clk_half`` cycles after the top's half reset stage releases, and
       only once the bridge acknowledge is low.
   * - ``rst_qtr_n``
     - An SRAM window access, and a write to ``REC_CTRL``,
       ``REC_RELEASE``, ``TAP_CTRL`` or ``SNAP_INTERVAL``, completes at once
       with SLVERR and has no effect. ``err_valid`` is 0, the tap bus is
       idle, the taps are zero and ``eq_data`` becomes 0. The recorder and
       tap manager stop, and ``ERR_COUNT``, ``REC_STATUS`` and
       ``TAP_STATUS`` read their reset values. ``STATUS.qtr_reset`` reads 1.
       SRAM contents are kept. SRAM writes of the recorder and the tap
       manager due at ``S+3`` still take place, so a group taken at ``S+2``
       is written, and a snapshot cut by the reset leaves its slot partly
       written.
     - An SRAM window access or a command presented in the first
       ``clk_half`` cycle after the top's quarter reset stage releases is
       performed normally.

A quarter reset does not start a segment, and the NCOs keep their phase. A
half reset does not stop a tap manager command or the recorder, but the
reset register values stop adaptation (``ERR_CTRL.adapt_en`` 0), recording
(``REC_CTRL.enable`` 0) and the count towards automatic snapshots
(``SNAP_INTERVAL`` 0). A waiting automatic snapshot request still starts. A
command that the register file still holds for the quarter domain is lost.

Clock phase
===========

``div_sync`` is a one-cycle ``clk_core`` pulse. Both divided clocks rise on
the ``clk_core`` edge after the edge that samples it, ``clk_half`` every
second and ``clk_qtr`` every fourth edge after that. The divided clocks run
with an undefined phase before the first ``div_sync``.

The chip sends ``div_sync`` once, while the half and quarter domains are in
reset. It asserts ``rst_half_n`` and ``rst_qtr_n``, sends ``div_sync`` once
the lanes' logic of both domains is in reset (edge ``S+4`` of each domain),
and releases both resets after the pulse.

A later ``div_sync`` that matches the running phase changes nothing. One that
moves the phase shortens one period of ``clk_qtr`` to one, two or three
``clk_core`` cycles, and may shorten one period of ``clk_half`` to one cycle.
Registers of the half and quarter domains that load at the end of that short
period may take wrong values, because their paths are timed for the full
period. Such a pulse therefore needs both resets with it, in the same way as
the first one. The core domain keeps running through it.
