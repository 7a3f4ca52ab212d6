Lane sign-off 2
===============

The whole sign-off run of the lane on the database of ``runs/lane_route_3``,
with the configuration and pending list of commit 2c273b9, recorded into
``runs/signoff.csv``::

   signoff run -j 4 signoff/meq_lane.toml --record --out build/signoff/meq_lane

Verdict: ``SIGNOFF PASS meq_lane``, 26 checks passed, none failed (the verdict
lines are in ``verdicts.txt``). Not applicable: frozen and rebuilt (nothing
listed), macros and antenna (no macro, no antenna rules in the kit), levels,
goals, faults, and record (the figures were written, not compared, since
this run wrote them).

===========================  ==========
figure                       value
===========================  ==========
synthesized cells            42,724
die area                     9,629.9 um2
cell area                    5,340.7 um2
worst setup slack            +39.7 ps
worst hold slack             +11.7 ps
power (top bench workload)   11.21 mW
wire length                  148,700 um
timed endpoints              12,518
===========================  ==========

The scan-enable slew miss of ``runs/signoff_lane_1`` is gone: electrical
passed with 13 items. IR drop and DRC passed as well.
