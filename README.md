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
`signoff` run (`SIGNOFF PASS meq_lane`, `runs/signoff_lane_2`). The top is placed without
routing overflow, its clock trees are built and balanced, and it is routed with GDS, but
its detailed routing leaves 293 violations where the power grid's M5 straps meet the
lanes' pin rows and the edge pins (`runs/top_route_1`). Its first sign-off run
(`runs/signoff_top_1`, all groups but bench, coverage, mutants, gatesim, drc and lvs, which
were run apart or left out) fails on routing, setup and hold slack and clock slew; IR drop,
power, equivalence, placement, grid and the constraint checks pass. The floorplan that
removes the routing causes (commit `896f4c2`) has run through the floorplan stage only. The
RTL is not frozen (see Open items).

## Targets and results

Lane figures come from the RTL of commit `0cf4e83` (the lane's RTL has not changed since)
and the flow of `69749aa`; top figures from the RTL of `2d52b17` and the flow of `456b286`
to `aacde8b`, as each run record says. Figures of the flow's own timing are not sign-off
figures.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane sign-off | `SIGNOFF PASS` in both modes | PASS, 26 checks | `runs/signoff_lane_2` |
| Lane timing | 1.0 GHz at SS (0.63 V, 100 C), hold at SS and FF | sign-off: setup +39.7 ps, hold +11.7 ps | `runs/signoff_lane_2` |
| Top timing | as the lane | sign-off on the routed top: setup -121.3 ps (SS, the scan ports' 300 um wires into lanes 0 and 7; +11.6 ps at FF), hold -49.4 ps (FF, 303 endpoints); shift mode meets setup | `runs/signoff_top_1` |
| Throughput | 8 GS/s in, 4 GS/s out | 8.0 in, 4.0 out | top bench `+test=workload` (sign-off bench check) |
| Adaptation loop | at most 10 `clk_qtr` cycles (40 `clk_core`) | 29 `clk_core` cycles by design; 30 measured at the ports | `doc/plan.rst`, Adaptation loop; top bench `+test=workload` |
| Lane cells | about 27,000 placed | 41,701 at NTAPS 2 (53,900 synthesized at NTAPS 3, so 2 is nearest) | `runs/lane_route_3`, `runs/lane_place_1` |
| Top cells | about 15,000 placed, at most 30,000 | 26,210 synthesized (sign-off), 28,236 at placement, 31,561 routed (134 balance and 2,448 hold buffers from the clock-tree step) | `runs/top_place_5`, `runs/top_cts_3`, `runs/signoff_top_1` |
| Lane floorplan | 58%, twice as tall as wide, M1-M6 | 58.6% routed (58.2% without taps); 69.39 x 138.78 um; signals on M2-M6 | `scripts/measure.tcl` on `runs/lane_route_3` |
| Top channels | at most 12 um; M1-M7 signals, M8-M9 power | widest channel 11.988 um; die 605.2 x 210.1 um; global route without overflow | `runs/top_place_5`, `runs/top_route_1` |
| SLVT share | at most 35% of cells | lane 28.6%, routed top 22.7% | `runs/lane_route_3`, `runs/top_route_1` |
| Insertion delay | 600 ps `clk_core`, 710 ps divided; plan 520 ps | lane alone 228 to 239 ps mean; top branches balanced at 509.5 to 528.7 ps in the clock-tree step's estimate, but the routed top's registers arrive at 602.5 ps (`clk_core`), 549.3 ps (`clk_half`) and 591.6 ps (`clk_qtr`) mean at SS; flat, latest register: 637.9 ps (`clk_core`, not met), 595.2 ps (`clk_half`), 621.7 ps (`clk_qtr`) | `runs/lane_route_3`, `runs/top_cts_3`, `runs/flat_top_1` |
| Skew | 100 ps in a clock, 60 ps at crossing pairs | lane alone: 20.6 ps in `clk_core`, crossing pairs within 18.2 ps (SS); flat, routed top: `clk_half` to `clk_core` pairs +95.5 ps (SS), `clk_core` to `clk_qtr` within 38.9 ps; not met | `runs/lane_route_3`, `runs/flat_top_1` |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane passes sign-off's IR check; top 1.32% (9.3 mV), passes | `runs/signoff_lane_2`, `runs/signoff_top_1` |
| Scan | four chains a lane, four in the top, flushed | lane: 1013, 1013, 239, 776 flops, flush passes; routed top: all 36 chains (27,077 flip-flops, top chains 864, 865, 273, 747) flush | `scripts/scan_flush.py`, `runs/top_route_1` |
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
| `make top-eco` | timing ECO on the routed top, one corner a session, with sign-off's extracted parasitics (`flow/meq_top/eco.tcl`; written, not yet run) |
| `make scan-flush-lane`, `scan-flush-top`, `reset-sim` | scan shift through every chain of the final netlists, four-state reset simulation |
| `make flat-lane`, `flat-top`, `lane-measure`, `top-measure` | flat timing and the hand-off clock table, utilization, SLVT share and channels |
| `signoff run signoff/meq_lane.toml`, `signoff run signoff/meq_top.toml` | the whole sign-off of each level |
| `python3 -m model.gen_cases` | regenerates the bench cases |
| `python3 -m model.converge` | the convergence study of `runs/model_convergence.txt` |

`build/` holds every build product and is never committed.

## Open items

`signoff/pending` lists every sign-off item of the top that is not met, with its reason.
In short:

- The top is not routed clean (`runs/top_route_1`): detailed routing stalled at 284
  violations and, capped, wrote a routed database with 293: 248 where the band's M5
  supply straps (a pair every 5.4 um) run down to the lanes' top edge, whose 334 signal
  pins per lane stand on M5 0.144 um apart, and 34 where the M4 pins of the west and east
  edges meet the supply via stacks of the grid's first and last M5 straps. Commit `896f4c2`
  keeps a 2.16 um strip above the lanes free of rows and of M5/M6 supply metal
  (`flow/meq_top/pdn_trim.tcl`), moves the first M5 strap 2.7 um from the edges, and puts
  each lane's scan ports over that lane; it ran through the floorplan stage only (the
  floorplan check passes), and the top is to be placed, routed and signed off again on it.
- Top sign-off (`runs/signoff_top_1`, the routed database above): setup -121.3 ps at SS
  in the functional mode on the scan ports into lanes 0 and 7 (300 um of unbuffered wire
  from the north centre), hold -49.4 ps at FF on 303 endpoints (AXI address registers into
  the preset SRAM's address among them), clock slew 87.2 ps at TT against 60 ps on 36
  clock pins of the recorder's write stage, and the routed clock arrives 30 to 80 ps
  later than the tree step's estimate (602.5 ps mean for `clk_core` at SS, over the 600 ps
  limit). `make top-eco` (hold and setup ECO, one corner a session) is written and not yet
  run. The new allow and crossing entries (AXI response and address bits, reset pins, the
  lanes' constant read bits) came after that run; with them, structure and crossings
  pass on the same database.
- No whole sign-off run, no gate-level simulation, DRC or LVS of the top. The first flat
  timing of both levels and hand-off clock table (`runs/flat_top_1`, `doc/clock_table.rst`)
  miss: the top's `clk_core` registers arrive up to 637.9 ps at SS (limit 600; the lanes'
  at 522.8 to 562.6 ps), the clock generator's enable register on the root widens the
  `clk_core` spread to 549.5 ps, and `clk_half` to `clk_core` pairs reach +95.5 ps
  (limit 60); flat setup -86.3 ps and hold -12.1 ps at SS in the functional mode.
- The RTL is not frozen. The pending-flag path to the SRAM enables is mended (commit
  `2d52b17`, -2.6 ps at placement with ideal clocks against -169.6 ps before); the freeze
  waits for a routed top whose timing asks no further RTL change.
- The top's cell count is 28,236 at placement; the clock-tree step's 134 balance buffers
  and 2,448 hold buffers take it past the ceiling of 30,000 own placed cells (the
  sign-off size check reads the synthesized netlist, 26,228 cells against 45,000). The
  error unit shares its multipliers on `clk_core` (12,161 cells in place of 16,097); the
  lane (41,701 against the planned 27,000) and the top (against 15,000) stay above the
  plan's estimates with NTAPS at its smallest legal value.
- The top's scan flush first failed to compile the final netlist (65 clock buffers named
  like their nets, fixed in the flow and in the database); on the renamed netlist all 36
  chains pass (`runs/top_route_1`).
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
