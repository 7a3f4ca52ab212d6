# BROLGA-MEQ

BROLGA-MEQ is the band-stitching, polarization-demultiplexing MIMO equalizer engine of an
optical modulation analyzer's acquisition ASIC. Eight lanes each take one 10-bit band
stream at 1 GS/s. Each lane trims its stream, returns a high band to its place with an
NCO mixer, filters it with a 15-tap crossover FIR and computes its share of an 8-input,
4-output real-valued MIMO equalizer. The top adds the lanes' partial sums into the four
outputs XI, XQ, YI and YQ (16 bits at 1 GS/s each) and computes the quarter-rate error
that adapts the taps. It also records the outputs in two ping-pong SRAM banks and holds
the tap presets, the tap snapshots and the AXI4-Lite register file. The design is
implemented in ASAP7 at 1.0 GHz, with eight copies of the hardened lane `meq_lane` in a
row in the top `meq_top`.

<img src="runs/make_signoff_7/top_final.png" alt="The routed top, cells coloured by unit" width="560">

The picture shows the routed `meq_top` of `runs/make_signoff_7`. The eight lanes stand in
grey along the south edge and the ten SRAMs along the north edge. The top's own cells
are coloured by unit.

**Status: release 1.1, signed off at both levels.** `make signoff` (`runs/make_signoff_7`)
built both levels from an empty `build/` at commit `6ed514f` without a stop and passed
all 14 steps: `SIGNOFF PASS meq_lane` and `SIGNOFF PASS meq_top` with the release bars
(`signoff run --release`), flat timing of both levels in both modes at SS and FF, the
hand-off clock table, the lane clock budget, the scan flush, the reset simulation, the
measurements and the views. Release 1.1 is tagged `v1.1` on the commit that records
that run; its design and flow files are those of `6ed514f`, and its RTL that of
`51ac55e`, which repairs two defects of the top's logic in release 1.0 (integration
notes, Changes from release 1.0). Release 1.0 (`v1.0`, commit `add632a`, RTL of
`2d52b17`) is replaced by it.

## Targets and results

All figures are from `runs/make_signoff_7` (commit `6ed514f`), unless the row says
otherwise. Figures of the flow's own timing are not sign-off figures.

| Target | Specification | Result |
|---|---|---|
| Lane sign-off | `SIGNOFF PASS` | PASS with the release bars, 28 checks |
| Top sign-off | `SIGNOFF PASS` | PASS with the release bars, 30 checks, DRC, LVS, gate-level simulation and the levels check included |
| Lane timing | 1.0 GHz, setup at SS (0.63 V, 100 C), hold at SS and FF | setup +26.8 ps, hold +10.9 ps, with the lane clock budget as inter-clock uncertainty |
| Top timing | as the lane | setup +5.3 ps at SS, hold +14.2 ps |
| Flat timing, both levels | as the lane, every register measured in both modes | passes in func and shift at SS and FF: top setup +5.3 ps at SS, hold +10.9 ps at FF in func and +5.9 ps in shift |
| Lane clock budget | the top keeps the budget of the lane's constraints at every lane's pins | met at SS and FF |
| Throughput | 8 GS/s in, 4 GS/s out | 8.0 in, 4.0 out |
| Adaptation loop | at most 40 `clk_core` cycles (10 `clk_qtr`) | 30 measured at the ports (29 by design) |
| Lane size | plan 42,724 synthesized cells (first estimate 27,000 placed) | 42,724 synthesized, 42,613 routed standard cells, size check passes |
| Top size | plan 26,210 synthesized cells (first estimate 15,000 placed) | 26,382 synthesized, 32,854 routed standard cells of its own, size check passes |
| Lane floorplan | 58% utilization, twice as tall as wide, M1 to M6; die 9,440 to 9,820 um2 | 69.39 x 138.78 um (9,629.9 um2), 5,408.9 um2 of cells in a 9,185 um2 core, 59.37% with taps, sign-off's routing check passes |
| Top channels | at most 12 um, signals on M1 to M7, power on M8 and M9 | widest channel 11.988 um, die 605.232 x 210.060 um, sign-off's routing check passes |
| SLVT share | at most 35% of cells | lane 28.02% (11,940 of 42,613), top 22.87% (7,513 of 32,854) |
| Insertion delay | 600 ps `clk_core`, 710 ps divided clocks | latest register at SS 508.0 ps (`clk_core`), 506.8 ps (`clk_half`), 513.0 ps (`clk_qtr`) |
| Skew | 100 ps within a clock, 60 ps at crossing pairs | within a clock at most 58.8 ps (SS) and 37.9 ps (FF); crossing pairs -27.2 to +34.4 ps (SS), -16.0 to +26.5 ps (FF) |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane passes, top VDD 1.07%, VSS 0.96% (estimate: SRAM power as stated) |
| Power | reported | 136.7 mW for the block, 11.22 mW for one lane (estimate: SRAM power as stated) |
| Scan | four chains a lane, four in the top, flushed | all 36 chains (27,123 flip-flops) flush on the routed top, the lane's 4 chains (3,041) on the routed lane |
| Verification | 90% lines and branches, mutants 26 of 30 and 14 of 20 | lane 98.5% lines, 97.9% branches, mutants 28 of 30 and 19 of 20; top 99.6% lines, 99.7% branches, mutants 26 of 30 and 18 of 20 |

The planned sizes are the sizes measured at `NTAPS` 2, which replace the first estimates
(specification, Levels and parameters). Sign-off's size check allows at most 1.5 times a
planned size of 54,000 synthesized cells for the lane and 30,000 for the top.

### Closing run

`runs/make_signoff_7`: `make signoff` from an empty `build/` in a fresh clone at commit
`6ed514f`, without a stop, in 327 minutes: the lane 36.9, the top's flow 259.1 (56.7 in
detailed routing and 130.4 in the ECO stage, two rounds), and the sign-off and checks
after it. All 14 steps passed. The record gives the figures of each step.
`runs/make_signoff_4` is the closing run of release 1.0.

## Commands

`.ci/run` is the test command of CI. It checks that the tools are installed and calls
`make ci`, which runs `scripts/ci_checks.sh`. That script runs the reference model's
self-tests, the self-test of the `make signoff` driver's summary, sign-off's lock, design, bench, mutants and coverage checks at both levels,
and the lane through placement with its floorplan check and its early sign-off. It also
runs the four-state reset simulation of both levels, the scan flush through the placed
lane's chains, the placed lane's measurements, the placed lane's views, the top's
synthesis and the top's early sign-off on its synthesized netlist. CI fails when any of
these checks fails, unless `signoff/pending` lists that check.

`make signoff` builds both levels from an empty `build/` to GDS, with the ECO stage, and
runs the whole sign-off at both levels with the release bars (`signoff run --release`),
the lane's beside the top's flow. The stages from the clock tree on run on 14 threads
(`ROUTE_CORES`), synthesis to placement on 6, and each sign-off on 12 (`SIGNOFF_CORES`);
results repeat at these counts. Beside the
top's sign-off it runs the scan flush, the reset simulation, flat timing of both levels
with the hand-off clock table, the measurements and the lane clock budget check, and
writes the hand-off views. A stage is skipped when
the content of its inputs has not changed, so a second run resumes where the first one
stopped. The run goes on after a miss and ends with a summary in
`build/signoff_summary.txt`.

`make views` writes the hand-off views into `build/views/meq_lane` and
`build/views/meq_top` (see the integration notes, `doc/integration.rst`).

The flow can also be run stage by stage (`make lane-synth` to `make lane-abstract`,
`make top-synth` to `make top-final`, and `make top-eco`), and each of the project's own
checks alone (`make scan-flush-top`, `make reset-sim`, `make flat-top`,
`make top-measure` and their lane versions). `python3 -m model.gen_cases` regenerates
the bench cases in `tests/cases/`. `build/` holds every build product and is never
committed.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys
with `read_slang`, OpenROAD with OpenSTA, Icarus Verilog, Verilator, KLayout, Python 3
with numpy, and the installed `signoff` command, which is the sign-off. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. `meq_pkg.sv` holds the sizing parameter `NTAPS`. |
| `tb/` | lane and top testbenches, and a behavioural model of the SRAM macro |
| `model/` | bit- and cycle-accurate Python reference model |
| `tests/cases/` | testbench stimulus and expected results, written by the model |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's own copy |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations. The `*.limits.toml` files hold the specification's locked limits. |
| `scripts/` | the project's own checks, and CI |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`), verification notes (`verification.rst`), hand-off clock table (`clock_table.rst`) |
| `runs/` | run table (`runs.rst`), run records, report excerpts and layout pictures |

## Open items

`signoff/pending` is empty. `runs/incidents.rst` gives the detail of earlier items, and
`doc/verification.rst` the mutants that survive and what the project's own checks do
not cover.

- Nothing of release 1.1 is open in its sign-off: both levels pass with the release bars
  in one run from empty (`runs/make_signoff_7`). The top's setup slack at SS is
  +5.3 ps, against +11.8 ps in release 1.0; the worst path runs from `clk_core` into
  `clk_qtr`. No ECO or metal-change script exists outside the flow; the top's ECO
  stage is part of `make signoff`.
- The top's detailed route (57 minutes) and its ECO stage (130 minutes, two rounds, each
  a full detailed route) take most of the 327 minutes of `make signoff`; on a machine
  2.1 to 2.6 times slower a stage (`runs/make_signoff_5`, `runs/make_signoff_6`) the
  run needs about 10 hours.
- The lanes' timing views give each input pin one setup and one hold time, written for
  one input slew (scalar constraints, as OpenSTA's `write_timing_model` writes them;
  read in `meq_lane_fast.lib` of `runs/make_signoff_5`), so the top's sign-off does
  not see the slew at a lane pin. Flat timing does, and passes.
- In shift mode the ECO's hold session read -1.6 ps at FF on the AXI inputs where
  sign-off read -7.5 ps on the same database and parasitics (`runs/top_eco_2`). The
  cause of the 6 ps difference was not found; the ECO stage's 15 ps margin and its
  checking round cover it.
- Hold buffers: about 8% of the top's cells (`runs/hold_buffers_1` counts them by
  class). Their causes are structural, and they are left for later area recovery.
