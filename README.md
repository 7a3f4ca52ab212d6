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

<img src="runs/top_eco_2/top_final.png" alt="The routed top, cells coloured by unit" width="560">

The picture shows the routed `meq_top` of `runs/top_eco_2` (after its second ECO round). The
eight lanes stand in grey along the south edge and the ten SRAMs along the north edge.
The top's own cells are coloured by unit.

**Status: one `make signoff` run from an empty `build/` (`runs/make_signoff_2`, commit
`eb25ebb`) passed the whole sign-off of both levels with the release bars
(`SIGNOFF PASS meq_lane`, `SIGNOFF PASS meq_top`) and every project check but one: the
top's clock distribution missed the lane clock budget at SS (32 of 48 lane clock pairs,
by up to 12.5 ps), while flat timing passed every such pair. The clock balance is fixed
(commit `eec04ad`) and the top is being rebuilt from global route by the same command;
release 1.0 waits for that run.** The figures in the table below are from earlier runs
built by hand unless a row names `runs/make_signoff_2`. The RTL is frozen at commit
`2d52b17`.

## Targets and results

Each figure comes from the committed record of the run named beside it, or from
`runs/signoff.csv`, and the commit is the one that added that record. Figures of the
flow's own timing are not sign-off figures.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Lane sign-off | `SIGNOFF PASS` | PASS, 27 checks, with the lane clock budget | `runs/signoff_lane_3` | `f7398d9` |
| Top sign-off | `SIGNOFF PASS` | PASS, 29 checks, DRC, LVS and gate-level simulation included | `runs/signoff_top_5` | `26b11a9` |
| Lane timing | 1.0 GHz, setup at SS (0.63 V, 100 C), hold at SS and FF | setup +22.0 ps, hold +12.9 ps, with the lane clock budget as inter-clock uncertainty | `runs/signoff_lane_3` | `f7398d9` |
| Top timing | as the lane | setup +10.7 ps at SS, hold +14.8 ps at FF in func and in shift | `runs/signoff_top_5` | `26b11a9` |
| Flat timing, both levels | as the lane, every register measured in both modes | passes in func and shift at SS and FF: setup +10.7 ps at SS, hold +8.1 ps at FF in shift, +11.5 ps in func | `runs/flat_top_6` | `26b11a9` |
| Throughput | 8 GS/s in, 4 GS/s out | 8.0 in, 4.0 out | `runs/signoff_top_3` (`runs/signoff.csv`) | `b742a22` |
| Adaptation loop | at most 40 `clk_core` cycles (10 `clk_qtr`) | 30 measured at the ports (29 by design) | `runs/signoff_top_3` (`runs/signoff.csv`) | `b742a22` |
| Lane size | plan 42,724 synthesized and 42,634 routed (first estimate 27,000 placed) | 42,724 synthesized, 42,634 routed (1,506 more hold buffers with the lane clock budget), size check passes | `runs/signoff_lane_3` | `f7398d9` |
| Top size | plan 26,210 synthesized and 31,427 routed own cells (first estimate 15,000 placed) | 26,210 synthesized, 33,136 routed (576 broadcast repeaters, two ECO rounds), size check passes | `runs/signoff_top_5`, `runs/top_eco_2` | `26b11a9` |
| Lane floorplan | 58% utilization, twice as tall as wide, M1 to M6; die 9,440 to 9,820 um2 | 69.39 x 138.78 um (9,629.9 um2), 5,412.3 um2 of cells in a 9,185 um2 core (58.9%, with taps 59.4%), sign-off's routing check passes with M6 as the top layer | `runs/signoff_lane_3` | `f7398d9` |
| Top channels | at most 12 um, signals on M1 to M7, power on M8 and M9 | widest channel 11.988 um, die 605.232 x 210.060 um, no detailed-route violation, sign-off's routing check passes with M7 for signals and M9 for power | `runs/top_eco_2`, `runs/signoff_top_5` | `26b11a9` |
| SLVT share | at most 35% of cells | lane 28.1% (11,984 of 42,634), top 21.0% (6,969 of 33,136) | `runs/signoff_lane_3`, `runs/top_eco_2` | `5a68687`, `26b11a9` |
| Insertion delay | 600 ps `clk_core`, 710 ps divided clocks | latest register at SS 533.1 ps (`clk_core`), 563.4 ps (`clk_half`), 557.1 ps (`clk_qtr`) | `runs/flat_top_6` | `26b11a9` |
| Skew | 100 ps within a clock, 60 ps at crossing pairs | within a clock at most 77.2 ps (SS) and 82.4 ps (FF, `scan_clk`), crossing pairs -21.8 to +38.1 ps (SS) and -17.5 to +27.7 ps (FF) | `runs/flat_top_6` | `26b11a9` |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane passes, top VDD 1.07%, VSS 1.03% (estimate: SRAM power as stated) | `runs/signoff_lane_3`, `runs/signoff_top_5` | `f7398d9`, `26b11a9` |
| Scan | four chains a lane, four in the top, flushed | all 36 chains (27,077 flip-flops) flush on the routed top, the lane's 4 chains (3,041) on the routed lane | `runs/top_eco_2`, `runs/signoff_lane_3` | `26b11a9`, `5bf5b0d` |
| Verification | 90% lines and branches, mutants 26 of 30 and 14 of 20 | coverage and mutants pass at both levels, top survivors 4 of 30 and 2 of 20 | `runs/signoff_lane_2`, `runs/signoff_top_3` | `ff975f6`, `b742a22` |

The planned sizes are the sizes measured at `NTAPS` 2, which replace the first estimates
(specification, Levels and parameters). Sign-off's size check allows at most 1.5 times a
planned size of 54,000 synthesized cells for the lane and 30,000 for the top, and it
passes at both levels.

### Closing run

`runs/make_signoff_2`: one `make signoff` from an empty `build/` at commit `eb25ebb`
ran to the end in 3 hours 34 minutes. Lane flow 39.7 minutes, top flow 143.1 minutes,
`SIGNOFF PASS meq_lane: 28 passed` (setup +26.8 ps, hold +10.9 ps) and
`SIGNOFF PASS meq_top: 30 passed` (setup +16.1 ps at SS, hold +15.0 ps), both with the
release bars. Flat timing passes in func and shift at SS and FF at both levels, and the
clock table meets every limit. The scan flush of both final netlists, the reset
simulation, the measurements and the views pass. The lane clock budget check missed at
SS; its cause and fix are in the run's record.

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
runs the whole sign-off at both levels, the lane's beside the top's flow. Beside the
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

`signoff/pending` is empty. What is open is the rebuild by one `make signoff` run, the
release, and the weaknesses below. `runs/incidents.rst` gives the detail of earlier
items, and `doc/verification.rst` gives the mutants that survive and what the project's
own checks do not cover.

- The lane clock budget at the lanes' pins, missed at SS in `runs/make_signoff_2`, has
  a fix in the top's clock balance that no finished run has shown yet.
- Release 1.0 (`signoff run --release` at both levels) is not made. It waits for the
  closing run, whose figures the release states.
- The lanes' timing views give each input pin one setup and one hold time, written for
  one input slew, so the top's sign-off does not see the slew at a lane pin. Flat
  timing does: behind BUFx4 pair buffers the reset chain into lanes 6 and 7 missed
  setup by 17.5 ps at SS (`runs/flat_top_5`), and the resets now have BUFx12f pair
  buffers (`flow/meq_top/bus_repeaters.tcl`).
- In shift mode the ECO's hold session read -1.6 ps at FF on the AXI inputs where
  sign-off read -7.5 ps on the same database and parasitics (`runs/top_eco_2`). The
  cause of the 6 ps difference was not found. The ECO's 15 ps margin covered it, and
  the ECO stage's checking round repairs any session whose slack is short of 5 ps.
- Hold buffers: 2,286 of the top's cells in `runs/top_route_3`, counted by class in
  `runs/hold_buffers_1` (1,083 at SRAM inputs, 706 on crossings inside the top, 200 at
  AXI inputs, 293 on scan hops between clock leaves). Their causes are structural, and
  they are left for later area recovery. The two ECO rounds of `runs/top_route_4` and `runs/top_eco_2` added 566 more
  (410 and 156).
