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

<img src="runs/make_signoff_4/top_final.png" alt="The routed top, cells coloured by unit" width="560">

The picture shows the routed `meq_top` of `runs/make_signoff_4`. The eight lanes stand in
grey along the south edge and the ten SRAMs along the north edge. The top's own cells
are coloured by unit.

**Status: release 1.0, signed off at both levels.** `make signoff` (`runs/make_signoff_4`)
built both levels from an empty `build/` at commit `d2aad71`, stopped in the top's ECO
stage, and was resumed at commit `1c52d27`, which changed only that stage; the resumed
run passed all 14 steps: `SIGNOFF PASS meq_lane` and `SIGNOFF PASS meq_top` with the
release bars (`signoff run --release`), flat timing of both levels in both modes at SS
and FF, the hand-off clock table, the lane clock budget, the scan flush, the reset
simulation, the measurements and the views. Release 1.0 is commit `add632a`, tagged `v1.0`;
its design and flow files are those of `1c52d27`, and its figures come from
`runs/make_signoff_4`. Release 1.0 is built from the RTL of commit `2d52b17`.

**The RTL has changed since release 1.0.** Commit `51ac55e` repairs two defects of the
top's logic (doc/integration.rst, Defects of release 1.0): automatic snapshots that did
not stop after the twelfth, and an SRAM write that a quarter reset had refused. The
top's testbench has a test for each that fails on the old RTL and passes on the new.
The lane is unchanged. The top has not yet been laid out from the repaired RTL, so the
figures below are those of release 1.0 (see Open items).

## Targets and results

All figures are from `runs/make_signoff_4` (design files of commit `1c52d27`), unless
the row says otherwise. Figures of the flow's own timing are not sign-off figures.

| Target | Specification | Result |
|---|---|---|
| Lane sign-off | `SIGNOFF PASS` | PASS with the release bars, 28 checks |
| Top sign-off | `SIGNOFF PASS` | PASS with the release bars, 30 checks, DRC, LVS, gate-level simulation and the levels check included |
| Lane timing | 1.0 GHz, setup at SS (0.63 V, 100 C), hold at SS and FF | setup +26.8 ps, hold +10.9 ps, with the lane clock budget as inter-clock uncertainty |
| Top timing | as the lane | setup +11.8 ps at SS, hold +14.3 ps |
| Flat timing, both levels | as the lane, every register measured in both modes | passes in func and shift at SS and FF: top setup +11.8 ps at SS, hold +10.9 ps at FF in func and +7.7 ps in shift |
| Lane clock budget | the top keeps the budget of the lane's constraints at every lane's pins | met at SS and FF |
| Throughput | 8 GS/s in, 4 GS/s out | 8.0 in, 4.0 out |
| Adaptation loop | at most 40 `clk_core` cycles (10 `clk_qtr`) | 30 measured at the ports (29 by design) |
| Lane size | plan 42,724 synthesized cells (first estimate 27,000 placed) | 42,724 synthesized, 42,613 routed standard cells, size check passes |
| Top size | plan 26,210 synthesized cells (first estimate 15,000 placed) | 26,210 synthesized, 32,775 routed standard cells of its own, size check passes |
| Lane floorplan | 58% utilization, twice as tall as wide, M1 to M6; die 9,440 to 9,820 um2 | 69.39 x 138.78 um (9,629.9 um2), 5,408.9 um2 of cells in a 9,185 um2 core, 59.37% with taps, sign-off's routing check passes |
| Top channels | at most 12 um, signals on M1 to M7, power on M8 and M9 | widest channel 11.988 um, die 605.232 x 210.060 um, sign-off's routing check passes |
| SLVT share | at most 35% of cells | lane 28.02% (11,940 of 42,613), top 21.35% (6,996 of 32,775) |
| Insertion delay | 600 ps `clk_core`, 710 ps divided clocks | latest register at SS 507.6 ps (`clk_core`), 516.0 ps (`clk_half`), 513.1 ps (`clk_qtr`) |
| Skew | 100 ps within a clock, 60 ps at crossing pairs | within a clock at most 63.0 ps (SS) and 44.3 ps (FF); crossing pairs -48.3 to +37.0 ps (SS), -29.0 to +28.4 ps (FF) |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane passes, top VDD 1.22%, VSS 1.02% (estimate: SRAM power as stated) |
| Power | reported | 136.7 mW for the block, 11.22 mW for one lane (estimate: SRAM power as stated) |
| Scan | four chains a lane, four in the top, flushed | all 36 chains (27,077 flip-flops) flush on the routed top, the lane's 4 chains (3,041) on the routed lane |
| Verification | 90% lines and branches, mutants 26 of 30 and 14 of 20 | lane 98.5% lines, 97.9% branches, mutants 28 of 30 and 19 of 20; top 99.6% lines, 99.7% branches, mutants 26 of 30 and 18 of 20 |

The planned sizes are the sizes measured at `NTAPS` 2, which replace the first estimates
(specification, Levels and parameters). Sign-off's size check allows at most 1.5 times a
planned size of 54,000 synthesized cells for the lane and 30,000 for the top.

### Closing run

`runs/make_signoff_4`: `make signoff` from an empty `build/` at commit `d2aad71` ran the
lane (39.2 minutes) and the top through its final stage (136.1 minutes, 64.8 of them in
detailed routing) and stopped in the top's ECO stage with DRT-1231. Resumed at
`1c52d27`, which destroys every signal wire ahead of the ECO's detailed route, it ran
the ECO stage (134.7 minutes, two rounds) and the sign-off and checks, and passed all
14 steps. The record gives the figures of each step, and
`runs/make_signoff_3/record.rst` the cause that `d2aad71` fixes: the clock trunks'
coupling to signal wires at minimum spacing.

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

- The top is not yet laid out from the repaired RTL of `51ac55e`, so the sign-off, views,
  integration notes and clock table are still those of release 1.0. `make signoff` at
  `241ccf8` or later rebuilds it. Its first try (`runs/make_signoff_6`) passed the lane's
  sign-off with the figures of release 1.0 and brought the top through global route
  (overflow 0, setup +0.2 ps at SS and hold +15.0 ps at FF as the flow estimates them);
  on that machine a stage takes 2.1 to 2.6 times as long as in `runs/make_signoff_4`,
  and about 8 more hours were needed.
- The top's sign-off with the static crossing entry narrowed to bits 26 to 31 of each
  lane's `cfg_rdata` has not run on a routed top yet. Sign-off's crossings check passes
  with it on the placed top of `runs/make_signoff_6` (48 crossings).
- `runs/make_signoff_4` is a run from empty that was stopped and resumed at a later
  commit; a run from an empty `build/` without a stop has not been made. The try at
  `add632a` (`runs/make_signoff_5`) ran on a machine 1.2 to 2.8 times slower a stage
  and would have needed about 10 hours; it passed the lane's sign-off with the same
  figures as `runs/make_signoff_4` and was in the top's detailed route when the
  machine was given back.
  The top's detailed route (65 minutes with the clock nets' spacing rule, over two
  hours on the slower machine) and its ECO stage (two rounds, each a full detailed
  route) take most of the time.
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
