# BROLGA-MEQ

BROLGA-MEQ is the band-stitching, polarization-demultiplexing MIMO equalizer engine of an
optical modulation analyzer's acquisition ASIC. Eight lanes each take one 10-bit band stream
at 1 GS/s, trim it, return the high bands with an NCO mixer and a 15-tap crossover FIR, and
compute their share of an 8-input, 4-output real-valued MIMO equalizer. The top sums the
lanes into the four outputs XI, XQ, YI and YQ (16 bits at 1 GS/s each), computes a
quarter-rate constant-modulus or decision-directed error for the adaptation, records the
outputs in two ping-pong banks of SRAM, and holds tap presets, tap snapshots and the
AXI4-Lite register file. The design targets ASAP7 at 1.0 GHz, with eight hardened copies of
the lane partition `meq_lane` placed in a row in the top `meq_top`.

<img src="runs/lane_route_3/lane_route.png" alt="The routed lane partition, cells coloured by unit" width="160">

The picture shows the routed `meq_lane` (run `runs/lane_route_3`), cells coloured by unit:
capture and NCO at the south edge, the crossover FIR, the MIMO products and the adaptation
towards the north edge, where the partial sums leave. The placed top with its eight lanes
and ten SRAMs is in `runs/top_place_5/top_place.png`.

**Status: the lane is signed off; the top is not.** The lane partition passes a whole
`signoff` run (`SIGNOFF PASS meq_lane`, `runs/signoff_lane_2`). The top is placed on the
pin-strip floorplan with a power grid whose M7 straps join M6 to the M8 mesh
(`runs/top_place_7`); its clock nets above the leaves are routed ahead of every other net,
so that the trunks keep their straight paths, and the clock branches are balanced again on
the global routes (`runs/top_route_3`). It is routed without a detailed-route violation,
with GDS. Its sign-off (`runs/signoff_top_3`, in runs side by side) passes 21 groups plus
DRC, gate-level simulation and LVS; the grid, IR drop (1.07%), clock slew (29.2 ps),
port skew (13.3 ps) and setup (+13.0 ps) now pass, and flat timing of both levels meets
every limit of the hand-off clock table (`runs/flat_top_3`). Open: hold at FF (-7.2 ps at
sign-off, -14.4 ps in flat timing inside the lanes) and signal slew on 38 pins
(electrical, new in this run). The RTL is frozen at commit `2d52b17` (`doc/plan.rst`, RTL freeze).

## Targets and results

Lane figures come from the RTL of commit `0cf4e83` (the lane's RTL has not changed since)
and the flow of `69749aa`; top figures from the RTL of `2d52b17` and the flow of `e1419eb`
(placement and clock tree) and `4a58a62` (global route on), as each run record says. Figures of the flow's own timing are not sign-off
figures.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane sign-off | `SIGNOFF PASS` in both modes | PASS, 26 checks | `runs/signoff_lane_2` |
| Lane timing | 1.0 GHz at SS (0.63 V, 100 C), hold at SS and FF | sign-off: setup +39.7 ps, hold +11.7 ps | `runs/signoff_lane_2` |
| Top timing | as the lane | sign-off on the routed top: setup +13.0 ps (SS), hold -7.2 ps (FF, 35 endpoints); flat: setup and hold met at SS, hold -14.4 ps at FF (356 endpoints, the lanes' tap hand-off) | `runs/signoff_top_3`, `runs/flat_top_3` |
| Throughput | 8 GS/s in, 4 GS/s out | 8.0 in, 4.0 out | top bench `+test=workload` (sign-off bench check) |
| Adaptation loop | at most 10 `clk_qtr` cycles (40 `clk_core`) | 29 `clk_core` cycles by design; 30 measured at the ports | `doc/plan.rst`, Adaptation loop; top bench `+test=workload` |
| Lane cells | about 27,000 placed | 41,701 at NTAPS 2 (53,900 synthesized at NTAPS 3, so 2 is nearest) | `runs/lane_route_3`, `runs/lane_place_1` |
| Top cells | about 15,000 placed, at most 30,000 | 26,210 synthesized (sign-off), 28,173 at placement, 31,427 routed (169 balance buffers; 2,286 hold buffers from the clock-tree and global-route steps) | `runs/top_place_7`, `runs/top_cts_5`, `runs/top_route_3` |
| Lane floorplan | 58%, twice as tall as wide, M1-M6 | 58.6% routed (58.2% without taps); 69.39 x 138.78 um; signals on M2-M6 | `scripts/measure.tcl` on `runs/lane_route_3` |
| Top channels | at most 12 um; M1-M7 signals, M8-M9 power | widest channel 11.988 um; die 605.2 x 210.1 um; global route without overflow, detailed route without violation | `runs/top_place_7`, `runs/top_route_3` |
| SLVT share | at most 35% of cells | lane 28.6%, routed top 22.2% (6,985 of 31,427) | `runs/lane_route_3`, `runs/top_route_3` |
| Insertion delay | 600 ps `clk_core`, 710 ps divided; plan 520 ps | lane alone 228 to 239 ps mean; top branches balanced on the global routes at 506.0 to 533.4 ps (target 520); flat, routed: latest register 529.6 ps (`clk_core`), 556.7 ps (`clk_half`), 556.1 ps (`clk_qtr`) at SS, mean 510.1, 502.2 and 513.1 ps; met | `runs/lane_route_3`, `runs/top_route_3`, `runs/flat_top_3` |
| Skew | 100 ps in a clock, 60 ps at crossing pairs | lane alone: 20.6 ps in `clk_core`, crossing pairs within 18.2 ps (SS); flat, routed top: 35.8, 71.6 and 55.0 ps within `clk_core`, `clk_half`, `clk_qtr` at SS; crossing pairs within -22.6 to +30.3 ps (SS) and -14.0 to +20.8 ps (FF); met (design target 35 ps at crossings met too) | `runs/lane_route_3`, `runs/flat_top_3` |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane passes sign-off's IR check; top: VDD 1.07%, VSS 1.04% (bump feed points) | `runs/signoff_lane_2`, `runs/signoff_top_3` |
| Scan | four chains a lane, four in the top, flushed | lane: 1013, 1013, 239, 776 flops, flush passes; routed top: all 36 chains (27,077 flip-flops, top chains 864, 865, 273, 747) flush | `scripts/scan_flush.py`, `runs/top_route_3` |
| Reset | no control output unknown after reset | four-state simulation passes at both levels (RTL) | `scripts/reset_sim.sh` |
| Verification | 90% lines and branches, mutants 26/30 and 14/20 | lane passes; top 99.6% lines, 99.7% branches, mutants 26/30 and 18/20 (RTL of `2d52b17`, bench of `0b4e614`) | sign-off coverage and mutants checks |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `meq_pkg.sv` holds the sizing parameter `NTAPS` |
| `tb/` | lane and top benches, and a behavioural model of the SRAM macro |
| `model/` | bit- and cycle-accurate Python reference model; `gen_cases.py` writes `tests/cases/` |
| `tests/cases/` | bench stimulus and expected results, generated by `python3 -m model.gen_cases` |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's own copy |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks (floorplan, pins, power grid, taps, scan) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `runs/` | run records, report excerpts and layout pictures |

## Tools

OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, Python 3 with numpy, and `signoff`, the project's
sign-off command. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-tests, sign-off's lock, design, bench and mutant checks at both levels, the four-state reset simulations, the lane through placement with its floorplan check, scan flush and measurements, and the early constraint checks of both levels |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `lane-place-timing`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-route-report`, `lane-abstract` | the lane flow by stage, its timing report (which also writes the insertion delays the top balances against) and its views for the top |
| `make top-synth`, `top-floorplan`, `top-place`, `top-place-timing`, `top-check-floorplan`, `top-congestion`, `top-bumps`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top flow by stage and its checks |
| `make top-eco` | timing ECO on the routed top, one corner a session, with sign-off's extracted parasitics (`flow/meq_top/eco.tcl`; see Open items for how far it has run) |
| `make scan-flush-lane`, `scan-flush-top`, `reset-sim` | scan shift through every chain of the final netlists, four-state reset simulation |
| `make flat-lane`, `flat-top`, `lane-measure`, `top-measure` | flat timing and the hand-off clock table, utilization, SLVT share and channels |
| `signoff run signoff/meq_lane.toml`, `signoff run signoff/meq_top.toml` | the whole sign-off of each level |
| `python3 -m model.gen_cases` | regenerates the bench cases |
| `python3 -m model.converge` | the convergence study of `runs/model_convergence.txt` |

`build/` holds every build product and is never committed.

## Open items

`signoff/pending` lists every sign-off item of the top that is not met, with its reason.
In short:

- Hold at FF (`runs/signoff_top_3`): -7.2 ps on 35 endpoints (`u_regs/rec_decim[5]` into
  `u_record/decim_q[5]`), -83.3 ps in all; setup and the slow and typical corners pass.
  The global-route step repairs hold on the global routes' parasitics at a 15 ps margin;
  the routed clock and data came out a little apart from that estimate. `make top-eco`
  (hold ECO on the routed database, one corner a session) is to mend it; it has not yet
  written a database on any routed top (on the routed top of `runs/top_route_2` its first
  detailed-route pass took 43 minutes on four threads and left 699 violations).
- Electrical (`runs/signoff_top_3`, new): signal slew over 320 ps on 38 pins at SS and on
  23 at TT and FF. Read from the routed database: `tap_wdata[10]`, `[13]` and `[15]` are
  each driven by one INVx4 in `u_tapmgr` to the eight lanes over 655 um without a
  repeater (533 ps at SS), and a BUFx3 of `u_combine` drives 24 gate inputs (about 400 ps).
  The global-route stage's `repair_design` left them on its estimate; why the routed
  slews came out so much higher in this run than in `runs/top_route_2` (where electrical
  passed) has not been traced. An ECO with `repair_design` on the routed database
  (`ECO_MAX_WIRE` of `make top-eco`, or a slew repair step) is to mend it.
- Flat hold at FF (`runs/flat_top_3`): -14.4 ps on 356 `clk_qtr` to `clk_core`
  endpoints inside the lanes (the tap hand-off), besides the top's -7.2 ps above. In every
  lane `clk_core` arrives 3 to 10 ps after `clk_qtr` at FF, since the top's balance is
  made at SS; the lane's own margin on that hand-off (+11.7 ps) does not cover it. The
  hand-off clock table (`doc/clock_table.rst`) meets every limit. Sign-off of the top reads
  the lanes' timing views and does not see these paths.
- The top's own placed cells, 31,427 routed, pass the ceiling of 30,000 (2,286 hold buffers
  and 169 balance buffers; the sign-off size check reads the synthesized 26,210 cells and
  passes). The lane (41,701 against the planned 27,000) and the top (against 15,000) stay
  above the plan's estimates with NTAPS at its smallest legal value.
- The clock balance on the global routes (`flow/meq_top/clock_balance_grt.tcl`) leaves the
  branches 27 ps apart: each round routes the changed clock nets again, which moves
  arrivals by up to 15 ps beyond a delay buffer's own step. Its delay buffers are made in
  the database, which leaves the resizer's parasitics inconsistent (EST-0104) for a repair
  later in the same session; it therefore runs in a session of its own.
- The grid cleanup (`flow/meq_top/supply_cleanup.tcl`, used by the trim and the final
  report's hook) counts a supply shape as joined when any via of its net on its layer
  overlaps it; whether the grid is in one piece is left to OpenROAD's check_power_grid,
  which the trim runs at the floorplan stage.
- Weaknesses of the project's own checks: the reset simulation recognises control
  registers by name (`u_tapmgr.lane_q`, `tap_q` and `addr_tap_q` are unknown after reset
  and are loaded before use); the scan flush tests connectivity and order, not timing;
  the flat timing script reports no `scan_clk` arrival for the 96 registers behind the
  lane's hand-off clock gate in shift mode, because OpenSTA passes no edge through a
  gate whose test enable is held at 1.
- Top mutants that survive sign-off's draw: of the 30 over all modules, two in the lanes'
  partial-sum clamp that no input reaches at NTAPS 2, the hand-off clock gate's enable
  stuck at 1, which only reloads equal values, and a FIR valid bit's reset, which the
  stage before clears one edge into any reset of the specified length; of the 20 in
  control logic, that reset again and the snapshot copy's reset value, which the tap
  manager overwrites before it reads the copy. The bench's `record_host` case checks what
  the host's writes into the recording bank leave in the SRAMs, not the edge at which the
  bridge starts each access: a claim flag that holds the host back more than needed
  would pass it, and how many of its writes meet a pending group depends on the script's
  timing (12 of 32 halves in bank B under the mutant that it was written for).
