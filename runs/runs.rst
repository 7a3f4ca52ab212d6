Runs
====

One line for each run that decided something. Slack in ps at the slow corner;
placement runs use ideal clocks. Each run's record is in its folder.

============  =======  =====  ==========  ========  ======  ========  =====  ========  ==========
run           level    NTAPS  stage       WNS       TNS     hold      ovfl   DRC       area um2
============  =======  =====  ==========  ========  ======  ========  =====  ========  ==========
lane_place_1  lane     3      3_place     -9.0      -9.0    +40.6     n/a    n/a       6,627
lane_place_2  lane     2      3_place     -57.1     -57.1   +40.6     n/a    n/a       5,272
lane_place_3  lane     2      3_place     +67.8     0       +40.3     n/a    n/a       5,273
top_place_1   top      2      3_place     +13.6     0       +36.2     9,198  n/a       88,135
lane_route_1  lane     2      6_final     +44.9     0       +11.4     0      0         5,384
lane_route_2  lane     2      6_final     +35.1     0       +11.9     0      0         5,385
lane_route_3  lane     2      6_final     +39.7     0       +11.7     0      0         5,341
top_place_2   top      2      3_place     -290.7    -79041  +40.4     1,158  n/a       88,002
top_place_3   top      2      3_place     -192.3    n/a     +40.6     6,294  n/a       n/a
top_place_4   top      2      3_place     n/a       n/a     n/a       7,960  n/a       n/a
top_cts_1     top      2      4_cts       -227.4    -9,763  -487.9    n/a    n/a       n/a
top_place_5   top      2      3_place     -2.6      -2.6    +40.6     0      n/a       87,930
top_cts_2     top      2      4_cts       -77.3     -5,931  +14.7     n/a    n/a       n/a
top_cts_3     top      2      4_cts       -4.2      n/a     +13.1     0      n/a       n/a
top_route_1   top      2      6_final     -121.3    -437    -49.4     0      293       127,135
top_place_6   top      2      3_place     -66.1     -5,101  +40.5     n/a    n/a       87,922
top_cts_4     top      2      4_cts       +10.6     0       +14.8     n/a    n/a       n/a
top_route_2   top      2      6_final     -16.0     -61     -51.9     0      0         127,135
top_place_7   top      2      3_place     +5.7      0       +40.6     n/a    n/a       87,923
top_cts_5     top      2      4_cts       +0.1      0       +11.3     n/a    n/a       n/a
top_route_3   top      2      6_final     +13.0     0       -7.2      0      0         127,135
lane_route_4  lane     2      6_final     +17.1     0       +11.5     0      0         5,410
lane_route_5  lane     2      6_final     n/a       n/a     n/a       0      0         n/a
lane_eco_1    lane     2      6_final     +22.0     0       +12.9     0      0         5,412
top_route_4   top      2      6_final     -9.0      -38     -7.5      0      0         127,135
top_eco_2     top      2      6_final     +10.7     0       +14.8     0      0         127,135
============  =======  =====  ==========  ========  ======  ========  =====  ========  ==========

Runs that measured rather than built:

==============  ==================================================================
run             what it decided
==============  ==================================================================
lane_budget_1   the top's distribution adds up to 66.8 ps (setup) and 66.8 ps
                (hold) at SS, 39.8 / 39.8 ps at FF, at the lanes' clock pins
                (routed top of top_route_3); the lane clock budget
flat_top_4      flat timing in shift mode reaches every register (27,078 of
                27,078, one before); shift at FF fails hold on 423 endpoints
flat_top_5      routed top of top_route_4: no endpoint inside a lane fails; the
                top misses setup by 17.5 ps (rst_core_n chain) at SS and hold
                by 11.9 ps (AXI inputs, shift) at FF; clock table met
hold_buffers_1  the top's 2,286 hold buffers by clock pair and kind of path:
                1,083 at SRAM inputs, 706 on crossings, 200 at AXI inputs,
                293 on scan hops, 2 on lane outputs
flat_top_6      routed top of top_eco_2: flat timing passes in func and shift at
                SS and FF, every register measured; clock table met
make_signoff_1  make signoff from an empty build/ at 217e6e3: lane flow and
                SIGNOFF PASS meq_lane (setup +26.8, hold +10.9 ps); top through
                its final report; not finished (top in its ECO stage at 15:15)
make_signoff_2  make signoff from an empty build/ at eb25ebb, 3 h 34 min:
                SIGNOFF PASS meq_lane and meq_top with the release bars (top
                setup +16.1, hold +15.0 ps); flat timing, scan flush, reset
                simulation, measurements and views pass; lane clock budget
                missed at SS (32 of 48 pairs, by up to 12.5 ps)
make_signoff_3  make signoff resumed at 7edad1b from the top's global route
                (new clock balance): SIGNOFF PASS at both levels with the release
                bars (top setup +13.6, hold +10.8 ps); lane clock budget kept
                before the ECO stage and missed after it (4 pairs at SS by 0.2 ps,
                12 at FF by 4.8 ps); clock table missed (crossing skew -61.8 ps)
make_signoff_4  make signoff from an empty build/ at d2aad71 (upper clock nets at
                twice the minimum spacing), stopped in the top's ECO stage
                (DRT-1231), resumed at 1c52d27 from that stage: all 14 steps
                pass; SIGNOFF PASS meq_lane and meq_top with the release bars
                (top setup +11.8, hold +14.3 ps); lane clock budget and clock
                table met; lane pin arrivals moved by at most 1.7 ps in the ECO
make_signoff_5  make signoff from an empty build/ at add632a on a slower machine,
                not finished (about 10 hours needed): the lane passes sign-off
                with the figures of make_signoff_4; the top was in detailed
                route (19 violations after 7 passes) when the machine went back
make_signoff_6  make signoff for the top from the repaired RTL of 51ac55e, not
                finished: the clock-tree hook stopped on a dummy load (fixed in
                241ccf8); lane passes sign-off with the figures of
                make_signoff_4; top global route overflow 0, setup +0.2 ps at
                SS, hold +15.0 ps at FF (flow estimates); crossings pass on the
                placed top with the narrowed cfg_rdata entry; detailed route
                running when the record was written
make_signoff_7  make signoff from an empty build/ at 6ed514f (RTL of 51ac55e),
                without a stop, 327 min: all 14 steps pass; SIGNOFF PASS meq_lane
                and meq_top with the release bars (top setup +5.3, hold
                +14.2 ps); crossings pass with the narrowed cfg_rdata entry; lane
                clock budget and clock table met; release 1.1
==============  ==================================================================

Routed figures use extracted parasitics and propagated clocks; hold is the
worse of SS and FF. The clock-tree runs' figures are the repair's own, with
estimated parasitics; top_cts_1 was stopped before it wrote its database,
top_cts_2 and top_cts_3 give setup at the slow corner alone (top_cts_2 from
the slow hold session, top_cts_3 from a session of its own) and hold after
the one-corner hold repair; top_cts_3's overflow is its global route's; top_cts_4 and top_cts_5 give setup from their
slow hold session and hold from their fast one.
lane_route_4's slack is sign-off's (it failed electrical, see its record);
lane_route_5's sign-off was stopped after its timing groups (electrical
failed again); lane_eco_1's slack is runs/signoff_lane_3's and
top_route_4's runs/signoff_top_4's and top_eco_2's runs/signoff_top_5's
(SIGNOFF PASS meq_top).
top_route_1's, top_route_2's and top_route_3's slack is sign-off's
(runs/signoff_top_1, runs/signoff_top_2, runs/signoff_top_3; TNS is the sum of the failing setup endpoints), its DRC
count the detailed router's, its area the die's. The top's overflow is from a global route of its placed
database; its area includes the lanes and SRAMs.
