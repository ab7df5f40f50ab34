# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.2 GHz
(833 ps) from release 1.3, with 47,841 placed standard cells, eight
`fakeram_256x128` macros as the skew buffer, 128 blend lanes and a
configuration ring on its own 100 MHz clock.

![Final layout, cells coloured by unit, row fill grey, keep-out hatched](doc/images/final.png)

The picture is drawn by `flow/scripts/picture.py` from the final database
of run r13g below. `doc/images/final_routed.png` shows the routing of M2
to M7 in its GDS, drawn by `flow/scripts/layout_png.py`.

## Status

Release 1.3 is the block at 833 ps (1.2 GHz), built from commit c0cf06c,
whose flow is that of commit 593ab5e, on the die, macros, pins, RTL and
testbench of release 1.2. `make signoff` of commit c0cf06c in a clean
checkout with an empty build folder (run r13g) ends with **SIGNOFF PASS**
and every own check passing, and `signoff run --release` passes on that
build (run r13j). Sign-off reads setup +28.3 ps and hold +4.2 ps at FF
at 833 ps.
The same layout, judged with the functional period at 941 ps, passes every
check but the period goal of release 1.3, so it serves both grades
(1.2 GHz and 1.0625 GHz).

At 833 ps the final database of release 1.2 failed 407 endpoints by up to
75.4 ps (`runs/speed.rst`, Section 1). The flow now maps the carry chains
of four units as Sklansky prefix trees, cuts wires at 70 um in placement,
holds the stage sample registers in the north band during global
placement and clocks them behind the other registers (15 ps planned at
placement, 39.0 ps at SS as the tree built their own leaf), gives the stage ports BUFx6f
port buffers, straightens the worst paths after placement repair, keeps
the clock root's net free of gates and taps, gives failing input ports a
shared hold cell, sizes down cells with 150 ps of setup at global route,
and upsizes clock buffers whose pins are over 55 ps after routing. Repair
takes SLVT where a path needs it (14.04% of the cells). `runs/speed.rst`
records the causes, trials and figures.

One item stays open, as an own row of `signoff/pending`:

- Stage margins: placement reads +74.9 ps against its 75 ps margin, missed
  by 0.1 ps. The stage inputs from the south pins stay the worst paths at
  placement, where repair stops short of its 80 ps target on them. The
  clock tree (+54.8 of 50 ps), global route (+40.1 of 35 ps) and detailed
  route (+27.7 of 15 ps) meet theirs.

The locked bench runs at 941 ps, as `design.json` gives, because its
`reset_ring` test needs a shift longer than two ring cycles, which 20
cycles of 833 ps are not. The power workload runs at 833 ps through
`power.workload`. With `design.json` at 833 ps (run r13d of the first
release run), every bench and gate-level run passed but `reset_ring`, and
coverage and mutants could not run.

The releases are given in the following table. Each release stays
buildable from its commit.

| Release | Clock | Flow commit | Record commit | Build runs | Verdict |
|---|---|---|---|---|---|
| 1.0 | 941 ps | 5f58532 | f7dd21b | rel-A, rel-B | SIGNOFF PASS; the own RC correlation check missed by 3 of 500 endpoints |
| 1.1 | 941 ps | d6c5f19 | bee7a80 | relA3, relC | SIGNOFF PASS and every own check |
| 1.2 | 941 ps | 192bb0f | 4787e00 | r12W, r12Y | SIGNOFF PASS and every own check |
| 1.3 | 833 ps | c0cf06c | 641c3d7 | r13g to r13j | SIGNOFF PASS and every own check; placement margin missed by 0.1 ps |

- Run r13g is `make signoff THREADS=8` of commit c0cf06c in a clean
  checkout with an empty build folder. Runs r13e (commit 593ab5e) and r13f
  (commit 3f27b42) are the same of earlier commits with the same flow
  inputs (`runs/speed.rst`, Section 6). The verdict of r13e was SIGNOFF
  FAIL only because the pending row of the cell area goal had nothing left
  under it.
- Run r13h is `signoff run --record` on r13g's build, which wrote the
  `canoas_tdl` rows of `runs/signoff.csv`, and run r13j is
  `signoff run --release` on the same build after it.
- Run r13i is `signoff run --record -D grade=-941 -D core_period_ps=941
  -D workload_period_ns=0.941` on the same build: the layout judged at the
  941 ps of the 1.0625 GHz grade, whose figures stand under
  `canoas_tdl-941`.

The figures below come from runs r13g, r13h and r13i, recorded at commit
641c3d7. Later commits change only documents.

The job targets of release 1.3 stand as `[[goal]]` entries in
`signoff/canoas_tdl.toml`, except the hold buffer count, which
`make signoff` checks from the flow's own cell report. They are compared
with release 1.2 in the following table. Release 1.2's figures are at
941 ps.

| Target | Limit | 1.2 (r12W) | 1.3 (r13g, r13h) | State |
|---|---|---|---|---|
| Core period | at most 0.834 ns | 0.941 ns | 0.833 ns, setup +28.3 ps | met |
| Cell area | at most 6,800 um2 | 6,604.3 um2 | 6,773.2 um2 | met |
| Power at TT, workload at the core period | at most 75.0 mW | 64.94 mW | 69.48 mW | met |
| Hold buffers, final database | at most 500 | 203 | 410 | met |
| Clock insertion, registers of `clk` | reported | SS 246.0 to 312.8 ps, FF 150.2 to 194.4 ps | SS 217.5 to 331.8 ps, FF 132.5 to 203.8 ps | reported |
| Clock insertion, registers of `ring_clk` | reported | SS 243.9 to 337.5 ps, FF 147.7 to 209.6 ps | SS 235.1 to 339.1 ps, FF 142.7 to 212.3 ps | reported |

The 1.3 layout at the 941 ps of the 1.0625 GHz grade (run r13i) is
compared with release 1.2 in the following table. There every check
passed but the period goal of release 1.3 (0.941 ns against at most
0.834 ns).

| Figure at 941 ps | 1.2 (r12W) | 1.3 layout (r13i) |
|---|---|---|
| Setup, hold at FF | +32.6 ps, +4.3 ps | +136.3 ps, +4.2 ps |
| Power at TT, workload at 941 ps | 64.94 mW | 65.19 mW |
| Static IR drop | 2.18% (15.3 mV) | 2.20% (15.4 mV) |
| Port-register skew of `clk` at SS | 24.9 ps | 38.3 ps (bound 47.1 ps, 5% of 941 ps) |

The power of each part is given in the following table, from the sign-off
power run at TT on the workload, classified by `scripts/power_groups.py`.
The macro power is the typical view's and 3.5 mW a macro, an estimate.
Release 1.3 runs the workload at 833 ps.

| Part | 1.2 (r12W) | 1.3 (r13h) |
|---|---|---|
| Registers | 6.03 mW | 6.74 mW |
| Clock-tree buffers and gates | 3.22 mW | 3.49 mW |
| Logic | 2.67 mW | 2.85 mW |
| Repair buffers | 1.02 mW | 1.42 mW |
| Hold buffers | 0.01 mW | 0.02 mW |
| Standard cells | 12.95 mW | 14.53 mW |
| Macros | 52.00 mW | 54.96 mW |
| Total | 64.94 mW | 69.48 mW |

The targets of the specification are compared with the figures of r13g
and r13h in the following table, from the sign-off report, the stage
reports and the own checks. `runs/excerpts.txt` holds the worst paths,
the IR summary, the clock-tree arrivals and the own checks' figures.

| Target | Limit | r13g, r13h | State |
|---|---|---|---|
| Core clock | 833 ps at SS, 5% OCV, 28 ps uncertainty | setup +28.3 ps | met |
| Hold | 8 ps uncertainty, SS and FF | +4.2 ps at FF, +16.2 ps at SS | met |
| Stage margins | 75 / 50 / 35 / 15 ps, each at most 83.3 ps | +74.9 / +54.8 / +40.1 / +27.7 ps | placement missed by 0.1 ps |
| RC correlation | 500 worst endpoints within 30 ps, capacitance within 10% | 0 of 500 beyond (largest 26.0 ps), capacitance 6.7% | met |
| Ring clock, scan shift | 10 ns | met in shift mode | met |
| Throughput | 20 cycles a shift | 20 (bench run workload, at 941 ps) | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency, at 941 ps) | met |
| Cells | about 50,000 | 42,768 synthesized, 47,841 placed | met |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die (33,319 um2), 220.32 x 146.88 um core | met |
| Keep-out | H/5 square at the north-east corner | no cells, no M1 to M4 shapes | met |
| Routing layers | M1 to M7 signals, M8 and M9 power | no overflow, 0 router violations | met |
| Vt mix | SLVT at most 35% | SLVT 14.04% of 47,841 cells | met |
| Static IR drop | 3% per rail, 3.5 mW per macro | 2.34% (16.4 mV) at 69.48 mW | met |
| Scan | 16 chains with clock gating | shift simulation of the final netlist passes through all 16 | met |
| Port budgets | 425 / 515 / 375 ps, ring 5 ns | slack met, port-register skew 38.3 ps (limit 41.65) | met |
| Clock-pin slew | 60 ps at TT | 42.8 ps | met |
| Clock-path slew (SDC) | 60 ps at every pin, corner and mode | worst 52.9 ps at SS, 0 pins over | met |
| Data slew | Liberty 320 ps | no pin over (sign-off electrical check) | met |
| DRC, LVS | kit deck, no new class of error | 0 violations, LVS trace passes | met |
| Bench, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12 runs, 100% lines and branches, 96.7% and 95.0% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (r13g, r13h), `--release` passes (r13j) | met |

The macro figures rest on the typical-only `fakeram_256x128` views and
its LEF, so timing through the macros, power and IR drop are estimates
(`doc/integration.rst`, Section 9).

Known weaknesses beyond the open item:

- The bench runs at 941 ps. At 833 ps every gate-level run of the final
  netlist passed but `reset_ring`, which the locked bench cannot schedule
  at that period (run r13d of the first release run).
- The stage sample registers were planned 15 ps behind the other
  registers, and the tree clocks them 39.0 ps behind at SS: it hangs their
  leaf under a leaf net, and no tap nearer 15 ps was taken. Placement
  therefore saw 24 ps less lag than the tree gives, and the lag sets the
  port-register skew, 38.3 ps of the 41.65 ps bound.
- The worst path of sign-off runs from `stage_position[15]` through the
  port hold cell that global route gave it, a BUFx2 in RVT at the port
  buffer, which drives the 75 um wire of the stage bus (16.4 fF, 135 ps
  of slew) in place of the BUFx6f port buffer (`runs/excerpts.txt`).
- The hold buffers rose from 193 to 410 between runs r13c and r13e; the
  tree stage's hold repair placed 169 where r13c placed 93, its worst
  endpoint on the ring body. Which of them the new flow steps caused was
  not analysed.
- The clock tree still splits its root net three times in series, and
  the worst paths part at the root or the first split buffer
  (`runs/speed.rst`, Section 2.6). A trunk laid out by hand was not tried.
- `repair_timing -recover_power` ignores the setup margin that it is
  given; the flow's own area recovery stands in its place.
- The locked bench models the stage sample at the first edge and the
  shift start at the second, so the spare latency cycle cannot be spent on
  the stage inputs (`runs/speed.rst`, Section 6.2).
- `tests/cases/scan_chain_bad.sh` pairs the chain report with the placed
  database, so it holds only in a build folder that stops at placement,
  as in the landing checks.
- The `ring_clk` port-wire buffer delays only the 16 free ring registers.
- A presence compare looser than 512 rows is not caught by the bench, as
  it needs 2^20 shifts (`runs/verification.rst`).
- The ECO stage's detailed route has no retry when a pin loses its access
  (DRT-1231); it stops the build instead.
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
| `make signoff` | the whole flow to GDS and views with every stage report, then `signoff run` and the own checks (floorplan, scan shift, reset X, mutant proofs, Vt mix, bumps, clock-path slew, RC correlation, views read-back, hold buffer count) and the clock insertion report |
| `signoff run signoff/canoas_tdl.toml -D grade=-941 -D core_period_ps=941 -D workload_period_ns=0.941` | sign-off of the same build with the functional period and the power workload at the 941 ps of the 1.0625 GHz grade, under the name `canoas_tdl-941` |
| `python3 scripts/power_groups.py BUILD/flow BUILD/signoff/canoas_tdl` | power at TT on the workload by cell class, from the flow's cell report and the sign-off power run |
| `bash scripts/compare_builds.sh A/flow B/flow` | compares two build folders stage by stage |
| `openroad -exit -no_init scripts/path_classes.tcl` | setup slack at SS by path class with the worst path of each class in parts, from `CLASS_CHECKPOINT` of `BUILD` with the parasitics of `CLASS_SPEF` in the mode `SIGNOFF_MODE`, written to `CLASS_REPORT` (`FLOW_CORNERS=SS`) |
| `python3 scripts/excerpts.py BUILD NAME > runs/excerpts.txt` | writes the report excerpts of a build folder that holds `flow/` and `signoff/` |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
