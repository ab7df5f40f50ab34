# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.0625 GHz,
with 50,110 placed standard cells, eight `fakeram_256x128` macros as the
skew buffer, 128 blend lanes and a configuration ring on its own 100 MHz
clock.

![Final layout, cells coloured by unit, row fill grey, keep-out hatched](doc/images/final.png)

The picture is drawn by `flow/scripts/picture.py` from the final database
of run relA3 below, which equals that of run relC.
`doc/images/final_routed.png` shows the routing of M2 to M7 in its GDS,
drawn by `flow/scripts/layout_png.py`.

## Status

Release 1.1 is the block as built from commit d6c5f19, which adds to
release 1.0 (commit 5f58532) a 120 ps transition limit on the repair at
global route. Later commits change only the sign-off record, documents,
pictures and the excerpt script, and the final commit only documents.

- Run relA3 is `make signoff THREADS=8` in a clean checkout of commit
  d6c5f19 with an empty build folder. `signoff run --record` on the same
  build wrote `runs/signoff.csv` (`runs/signoff.rst`, Section 8).
- Run relC is `make signoff THREADS=8` in a clean checkout of commit
  bee7a80, which holds that record, with an empty build folder
  (`runs/signoff.rst`, Section 9). The final commit differs from bee7a80
  only in documents and the run records.

On relC the sign-off command gave **SIGNOFF PASS** with all 29 checks
passed, the record included, and every own check passed on the same
build: the RC correlation meets its bound (0 of 500 endpoints beyond
30 ps, largest 27.7 ps, capacitance 2.8% apart), and all four stage
margins were met. `signoff run --release` on relC also gave SIGNOFF
PASS. Nothing stands in a pending list. The block
is signed off at its targets, with the estimates and weaknesses below.

The sign-off figures of relC equal those of relA3, and its databases,
netlists, GDS shapes and stage reports equal relA3's but for the
global-route checkpoint, which differs in one list of object ids with the
same nets, guides and placement (`runs/signoff.rst`, Section 9).

The targets of the specification are compared with the figures of relC
in the following table, from its sign-off report, its stage reports and
its own checks at commit bee7a80 (flow of commit d6c5f19).
`runs/excerpts.txt` holds the worst paths, the IR summary, the
clock-tree arrivals and the own checks' figures of the same run.

| Target | Limit | relC | State |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV, 28 ps uncertainty | setup +26.5 ps (sequencer to macro address) | met |
| Hold | 8 ps uncertainty, SS and FF | +6.2 ps at FF, +23.2 ps at SS | met |
| Stage margins | 75 / 50 / 35 / 15 ps, each at most 94 ps | +75.2 / +55.5 / +40.0 / +26.5 ps | met |
| RC correlation | 500 worst endpoints within 30 ps, capacitance within 10% | 0 of 500 beyond (largest 27.7 ps), capacitance 2.8% | met |
| Ring clock, scan shift | 10 ns | met in shift mode | met |
| Throughput | 20 cycles a shift | 20 (bench run workload) | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency) | met |
| Cells | about 50,000 | 42,586 synthesized, 50,110 placed | met |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die (33,319 um2), 220.32 x 146.88 um core, 52.08% | met |
| Keep-out | H/5 square at the north-east corner | no cells, no M1 to M4 shapes | met |
| Routing layers | M1 to M7 signals, M8 and M9 power | no overflow, 0 router violations | met |
| Vt mix | SLVT at most 35% | SLVT 1.93% of 50,110 cells | met |
| Static IR drop | 3% per rail, 3.5 mW per macro | VDD 2.37% (16.6 mV), VSS 1.82% (12.7 mV) | met |
| Scan | 16 chains with clock gating | shift simulation of the final netlist passes | met |
| Port budgets | 425 / 515 / 375 ps, ring 5 ns | slack met, port-register skew 32.7 ps (limit 47) | met |
| Clock-pin slew | 60 ps at TT | 49.4 ps | met |
| Clock-path slew (SDC) | 60 ps at every pin, corner and mode | worst 52.5 ps at SS, 0 pins over, both modes and all corners | met |
| Data slew | Liberty 320 ps | worst 151.8 ps at SS | met |
| Power | reported | 67.7 mW at TT, 52.0 mW in the macros | estimate |
| DRC, LVS | kit deck, no new class of error | 0 violations, LVS trace passes | met |
| Bench, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12 runs, 100% lines and branches, 96.7% and 95.0%; survivors 28 and 90 proved unseen at the ports; 24 proved equivalent by the command and unseen at the ports by an own proof | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met |

The macro figures rest on the typical-only `fakeram_256x128` views and
its LEF, so timing through the macros, power and IR drop are estimates
(`doc/integration.rst`, Section 9).

Known weaknesses, none of which fails a check:

- The scan chains are not restitched after the clock tree, so hold repair
  adds about 2,200 buffers, mostly on scan inputs.
- The `ring_clk` port-wire buffer delays only the 16 free ring registers.
- A presence compare looser than 512 rows is not caught by the bench, as
  it needs 2^20 shifts (`runs/verification.rst`).
- The ECO stage's detailed route has no retry when a pin loses its access
  (DRT-1231); it stops the build instead.
- The correlation bound is met with 2.3 ps to spare.
- The global-route checkpoint is not repeatable byte for byte (one list of
  object ids); every later checkpoint is.
- The command's equivalence proof of mutant 24 ends near its CPU limit, so
  on a loaded machine the mutant may count as a survivor (the check still
  passes).
- `make ci` takes about 20 minutes, 30 on a loaded machine.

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
| `python3 scripts/excerpts.py BUILD NAME > runs/excerpts.txt` | writes the report excerpts of a build folder that holds `flow/` and `signoff/` |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
