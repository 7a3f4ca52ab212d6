Lane sign-off 1
===============

The first whole sign-off run of the lane, on the database of
``runs/lane_route_1``, with the configuration of commit 58e057b::

   signoff run -j 6 signoff/meq_lane.toml --out build/signoff/meq_lane_full

Its verdict lines are in ``verdicts.txt``. Most checks failed only because
the pending list of that commit still named them for every level ("nothing
fails under the pending row"): routing, antenna, DRC (11,248 markers in the
12 rules that stock blocks break too), LVS, parasitics, corners, slack,
clocks, sdc, constrained, exceptions, IR, power, gate simulation, size,
placement, macros and grid had nothing else against them. Coverage, mutants,
bench and design passed.

The real misses were these.

=================  ===================================================  ==========================================
check              seen                                                 what followed
=================  ===================================================  ==========================================
electrical         31 SE pins of ``u_cfg`` registers at 366 ps slew     open: the scan enable needs buffering
                   (SS), limit 320 ps
crossings          3,244 crossings among clk_core, clk_half, clk_qtr    the three clocks are declared related
                   reported as unlisted
equiv, rtl         scan outputs and every register's next state differ  scan declared under ``[[inserted]]``
structure          ``cfg_rdata[31:26]`` constant, ``cfg_wdata[31:26]``  listed under ``[[allow]]`` with the reason
                   unread
record             no ``runs/signoff.csv``                              open: a recorded whole run is needed
=================  ===================================================  ==========================================

A second whole run with these settings and ``--record`` was started at the
end of the session; it is not part of this record.

Second run
----------

The same database with the configuration of commit cd93d81 (related clocks,
inserted scan, listed configuration bits), recorded into ``runs/signoff.csv``::

   signoff run -j 8 signoff/meq_lane.toml --record --out build/signoff/meq_lane_full2

This run still read the older pending list, so its verdict is FAIL on the same
bookkeeping (``verdicts_run2.txt``). Against the pending list now committed,
only one check fails: electrical, the 31 scan-enable pins above the slew limit,
which that list names. Crossings, structure, equivalence and the RTL comparison
now pass. Figures of the run:

===========================  ==========
figure                       value
===========================  ==========
setup slack                  +44.9 ps
hold slack                   +11.4 ps
clock latency (mean)         238 ps
clock skew                   22.6 ps
port skew                    11.4 ps
clock slew (TT)              20.1 ps
static IR drop               0.28% (1.9 mV), limit 1.0%
power (workload)             11.2 mW
placed cells                 41,705
utilization                  58.6%
router violations            0
===========================  ==========
