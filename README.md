# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.0625 GHz,
with 48,029 placed standard cells, eight `fakeram_256x128` macros as the
skew buffer, 128 blend lanes and a configuration ring on its own 100 MHz
clock.

![Final layout, cells coloured by unit, row fill grey, keep-out hatched](doc/images/final.png)

The picture is drawn by `flow/scripts/picture.py` from the final database
of release build B below. `doc/images/final_routed.png` shows the routing
of M2 to M7 in its GDS, drawn by `flow/scripts/layout_png.py`.

## Status

Release 1.0 is the block as built from commit f7dd21b, whose flow scripts,
constraints and RTL equal those of commit 5f58532. Later commits change
only documents, run records and the picture script. Two builds of commit
5f58532 were made at once into empty build folders on eight threads
(`runs/signoff.rst`):

- Build A ran to the views, and `signoff run --record` on it wrote
  `runs/signoff.csv`.
- Build B ran to the views, its checkout was then moved to commit f7dd21b,
  which adds only that record, the pending list and documents, and
  `make signoff` ran the sign-off command and every own check on it.

The two builds gave equal databases, netlists, parasitics, GDS shapes and
stage reports at every stage (`scripts/compare_builds.sh`).

The sign-off command gave **SIGNOFF PASS** on build B, with every check
passed, and `signoff run --release` on the same build gave SIGNOFF PASS
with the release bars. The block is nevertheless not complete by the statement of work,
because its own RC correlation check fails on the same run: 3 of the 500
worst setup endpoints differ by more than 30 ps between the global-route
estimate and extraction (worst 40.2 ps, on the macro address paths from
the sequencer), while the capacitance agrees within 3.6%. That item stands
in `signoff/pending` with its cause. A slew limit of 120 ps at global route
met the bound (0 of 500) in a trial rerun of global and detailed route on
build B's clock tree, and is the next change for a release build
(`runs/correlation.rst`, Section 7). Every other own check passed, and all
four stage margins were met on the same run.

The targets of the specification are compared with the measured figures of
build B in the following table. Figures come from its sign-off report and
stage reports at commit 5f58532.

| Target | Limit | Build B | State |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV, 28 ps uncertainty | setup +18.5 ps (sequencer to macro address) | met |
| Hold | 8 ps uncertainty, SS and FF | +5.7 ps at FF, +18.7 ps at SS | met |
| Stage margins | 75 / 50 / 35 / 15 ps, each at most 94 ps | +75.2 / +55.5 / +40.1 / +18.5 ps | met |
| RC correlation | 500 worst endpoints within 30 ps, capacitance within 10% | 3 of 500 beyond (worst 40.2 ps), capacitance 3.6% | open |
| Ring clock, scan shift | 10 ns | met in shift mode | met |
| Throughput | 20 cycles a shift | 20 (bench run workload) | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency) | met |
| Cells | about 50,000 | 42,586 synthesized, 48,029 placed | met |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die (33,319 um2), 220.32 x 146.88 um core, 52.08% | met |
| Keep-out | H/5 square at the north-east corner | no cells, no M1 to M4 shapes | met |
| Routing layers | M1 to M7 signals, M8 and M9 power | no overflow, 0 router violations | met |
| Vt mix | SLVT at most 35% | SLVT 1.53% of 48,029 cells | met |
| Static IR drop | 3% per rail, 3.5 mW per macro | VDD 2.37% (16.6 mV), VSS 1.81% (12.7 mV) | met |
| Scan | 16 chains with clock gating | shift simulation of the final netlist passes | met |
| Port budgets | 425 / 515 / 375 ps, ring 5 ns | slack met, port-register skew 31.4 ps (limit 47) | met |
| Clock-pin slew | 60 ps at TT | 45.7 ps | met |
| Clock-path slew (SDC) | 60 ps at every pin, corner and mode | worst 49.0 ps at SS, 0 pins over, both modes and all corners | met |
| Data slew | Liberty 320 ps | worst 285.7 ps at SS | met |
| Power | reported | 67.4 mW at TT, 52.0 mW in the macros | estimate |
| DRC, LVS | kit deck, no new class of error | 0 violations, LVS trace passes | met |
| Bench, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12 runs, 100% lines and branches, 93.3% and 95.0%; survivors 24, 28 and 90 proved unseen at the ports | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

The macro figures rest on the typical-only `fakeram_256x128` views and
its LEF, so timing through the macros, power and IR drop are estimates
(`doc/integration.rst`, Section 9).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, pipeline, shift schedule, skew buffer, ring, resets, sizes |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, ring fields and ordering rules |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro and pin placement, regions, power grid |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, ring programming, bump sites, hand-off views, estimates |
| [doc/flow.rst](doc/flow.rst) | the flow as a base for later blocks: what a block sets and inherits, RC fit, stage margins |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan and the tests that cover them |
| [runs/](runs/) | table of runs and a record of each run that decided something |

## Tools

The flow needs the tools of this machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, configured in
`signoff/canoas_tdl.toml`, which includes the specification's limits in
`signoff/canoas_tdl.limits.toml`. Only its verdict SIGNOFF PASS counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage, mutants, flow through placement, early sign-off, floorplan, bump, scan-shift, reset X, mutant-proof and Vt-mix checks, and the cases on which they must fail |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make signoff` | the whole flow to GDS and views with every stage report, then `signoff run` and the own checks (floorplan, scan shift, reset X, mutant proofs, Vt mix, bumps, clock-path slew, RC correlation, views read-back) |
| `bash scripts/compare_builds.sh A/flow B/flow` | compares two build folders stage by stage |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
