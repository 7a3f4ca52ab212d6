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
pin-strip floorplan, its clock trees are built and balanced, and it is routed without a
detailed-route violation, with GDS (`runs/top_route_2`). Its sign-off (`runs/signoff_top_2`,
every group, in runs side by side) passes 20 groups, gate-level simulation and LVS; it
fails on the power grid (the VSS rail of one row above the pin strip is cut off, and with
it the IR check), DRC finds M6-width and V7-enclosure markers at the grid's M5-to-M8 via
stacks, and setup (-16.0 ps), hold (-51.9 ps at FF), clock slew and one port register's
skew stay open. The cut-off rail is mended in the flow (commit `aae1b75`, checked at the
floorplan stage); the via stacks and the clock trunks' routing are next, and then the top
is to be placed and routed again. The RTL is frozen at commit `2d52b17` (`doc/plan.rst`, RTL freeze).

## Targets and results

Lane figures come from the RTL of commit `0cf4e83` (the lane's RTL has not changed since)
and the flow of `69749aa`; top figures from the RTL of `2d52b17` and the flow of `8f79160`
(placement to route) and `aae1b75` (final report), as each run record says. Figures of the flow's own timing are not sign-off
figures.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane sign-off | `SIGNOFF PASS` in both modes | PASS, 26 checks | `runs/signoff_lane_2` |
| Lane timing | 1.0 GHz at SS (0.63 V, 100 C), hold at SS and FF | sign-off: setup +39.7 ps, hold +11.7 ps | `runs/signoff_lane_2` |
| Top timing | as the lane | sign-off on the routed top: setup -16.0 ps (SS, `pb_valid[0]` into lane 0, 4 endpoints), hold -51.9 ps (FF, 32 endpoints); flat: setup -0.6 ps (SS), hold -52.7 ps (FF, inside lanes 4 to 7) | `runs/signoff_top_2`, `runs/flat_top_2` |
| Throughput | 8 GS/s in, 4 GS/s out | 8.0 in, 4.0 out | top bench `+test=workload` (sign-off bench check) |
| Adaptation loop | at most 10 `clk_qtr` cycles (40 `clk_core`) | 29 `clk_core` cycles by design; 30 measured at the ports | `doc/plan.rst`, Adaptation loop; top bench `+test=workload` |
| Lane cells | about 27,000 placed | 41,701 at NTAPS 2 (53,900 synthesized at NTAPS 3, so 2 is nearest) | `runs/lane_route_3`, `runs/lane_place_1` |
| Top cells | about 15,000 placed, at most 30,000 | 26,210 synthesized (sign-off), 28,170 at placement, 31,149 routed (135 balance and 1,994 hold buffers from the clock-tree step) | `runs/top_place_6`, `runs/top_cts_4`, `runs/signoff_top_2` |
| Lane floorplan | 58%, twice as tall as wide, M1-M6 | 58.6% routed (58.2% without taps); 69.39 x 138.78 um; signals on M2-M6 | `scripts/measure.tcl` on `runs/lane_route_3` |
| Top channels | at most 12 um; M1-M7 signals, M8-M9 power | widest channel 11.988 um; die 605.2 x 210.1 um; global route without overflow, detailed route without violation | `runs/top_place_6`, `runs/top_route_2` |
| SLVT share | at most 35% of cells | lane 28.6%, routed top 22.6% (7,048 of 31,149) | `runs/lane_route_3`, `runs/top_route_2` |
| Insertion delay | 600 ps `clk_core`, 710 ps divided; plan 520 ps | lane alone 228 to 239 ps mean; top branches balanced at 488.2 to 512.8 ps in the clock-tree step's estimate (target 500); flat, routed: `clk_core` 494.9 to 612.9 ps at SS (not met), `clk_half` up to 642.3 ps, `clk_qtr` up to 609.1 ps | `runs/lane_route_3`, `runs/top_cts_4`, `runs/flat_top_2` |
| Skew | 100 ps in a clock, 60 ps at crossing pairs | lane alone: 20.6 ps in `clk_core`, crossing pairs within 18.2 ps (SS); flat, routed top: 118.0 ps in `clk_core`, 151.5 ps in `clk_half`, 104.8 ps in `clk_qtr` (SS); crossing pairs up to +81.1 ps (`clk_half` to `clk_core`) and -74.4 ps (`clk_core` to `clk_qtr`); not met (east trunks detoured, lanes 4 to 7 late) | `runs/lane_route_3`, `runs/flat_top_2` |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane passes sign-off's IR check; top: VSS not judged on the routed top of `runs/top_route_2` (one rail cut off); 1.32% on the earlier floorplan | `runs/signoff_lane_2`, `runs/signoff_top_2`, `runs/signoff_top_1` |
| Scan | four chains a lane, four in the top, flushed | lane: 1013, 1013, 239, 776 flops, flush passes; routed top: all 36 chains (27,077 flip-flops, top chains 864, 865, 273, 747) flush | `scripts/scan_flush.py`, `runs/top_route_2` |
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

- Power grid (`runs/signoff_top_2`): the pin strip's trim of `runs/top_route_2` removed
  every supply via that reached into the strip, which cut off the VSS rail of the row on
  the strip's top edge (122 cells; sign-off's grid check: 904 pins and shapes; its IR
  check stops on VSS), and left strap ends without vias that stopped the flow's own drop
  analysis (that database's final report and GDS were made with the flow's drop
  analysis left out, as `runs/top_route_2` records). Commit `aae1b75` keeps the rail
  vias on the strip's edges and the M7-M8 vias, removes what the cut leaves without a
  via and checks the grid's connectivity at the floorplan stage (passes on a scratch
  floorplan run, fails on the earlier floorplan). The top is to be placed and routed
  again on it; the trunks' routing (below) goes into the same run.
- Clock trunks and routed insertion (`runs/flat_top_2`): the router took the east halves
  of the trunks on detours (`clk_core_trunk_1` 303.6 um against 174.3 um for the west
  half, with M2 segments), so lanes 4 to 7 get `clk_core` about 64 ps after lanes 0 to
  3; the top's own `clk_core` registers still arrive 80 ps after the tree step's
  estimate (581.9 ps mean at SS, latest 612.9 ps against the 600 ps limit). The trunk
  and spine nets need a protected route (non-default rule or fixed layers) so that the
  tree step's balance holds after routing.
- Timing (`runs/signoff_top_2`): setup -16.0 ps at SS (`pb_valid[0]` into lane 0, 4
  endpoints; was -121.3 ps), hold -51.9 ps at FF on 32 endpoints (`u_combine`'s scan
  inputs, `u_error`'s squarer; -12.7 ps at SS). `make top-eco` (hold and setup ECO on the
  routed database) has not yet written a database: on a copy of this routed top at FF
  it inserted 517 hold buffers (15 ps margin) and sent 947 nets to be routed again; its
  detailed route's first pass took 43 minutes on four threads over the whole die and
  left 699 violations, and the trial was stopped at the session's end (on the routed top
  of `runs/top_route_1` it had stopped on a deprecated router option, since mended).
- Clocks (`runs/signoff_top_2`): clock slew 121.4 ps at TT on 25 clock pins of the
  record's write stage, whose registers stand between the record SRAMs (limit 60); port
  skew 68.6 ps on `u_clkgen/phase_q[0]`, the `div_sync` register (limit 50).
- DRC of the top (`runs/signoff_top_2`, 269 of the die's 1,342 windows, 57 minutes on
  ten jobs): 447 markers of M6.W.2 (M6 wider than 640 nm across) and 95 of V7.M7.EN.1,
  all at the via stacks that the grid's M5-to-M8 connection (`flow/meq_top/pdn.tcl`)
  draws under the 1.6 um M8 straps, with M6 and M7 landings 1.536 um tall; the other
  rules pass. The grid script is to be mended before the next route. No whole sign-off
  run of the top has been recorded.
- The top's own placed cells, 31,149 routed (`runs/signoff_top_2`), pass the ceiling of
  30,000 (1,994 hold buffers and 135 balance buffers from the clock-tree step; the
  sign-off size check reads the synthesized 26,210 cells and passes). The lane (41,701
  against the planned 27,000) and the top (against 15,000) stay above the plan's
  estimates with NTAPS at its smallest legal value.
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
