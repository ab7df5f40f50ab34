# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.0625 GHz,
with 45,366 placed standard cells, eight `fakeram_256x128` macros as the
skew buffer, 128 blend lanes and a configuration ring on its own 100 MHz
clock.

![Final layout, cells coloured by unit, row fill grey, keep-out hatched](doc/images/final.png)

The picture is drawn by `flow/scripts/picture.py` from the final database
of run r12W below. `doc/images/final_routed.png` shows the routing of M2
to M7 in its GDS, drawn by `flow/scripts/layout_png.py`.

## Status

Release 1.2 is the block as built from commit 192bb0f. It keeps the RTL,
testbench, constraints and floorplan of release 1.1 and takes back area and
power that closure had spent: the clock tree is built of BUFx8 leaves and a
BUFx16f trunk in place of BUFx24 throughout, the scan chains are
restitched by clock leaf after the tree, hold is repaired to the loss that
the runs show (0 ps at the tree, 6 ps at global route), the ring body's
clock trails its holding register, and the 120 ps transition limit of
release 1.1 is replaced by upsizing the drivers of slow nets and of the
stages ahead of the macro inputs, with an RC fit made from a trial of the
new flow. `runs/recovery.rst` records the causes, trials and figures.

The releases are given in the following table. Each release stays
buildable from its commit.

| Release | Flow commit | Record commit | Build runs | Verdict |
|---|---|---|---|---|
| 1.0 | 5f58532 | f7dd21b | rel-A, rel-B | SIGNOFF PASS; the own RC correlation check missed by 3 of 500 endpoints |
| 1.1 | d6c5f19 | bee7a80 | relA3, relC | SIGNOFF PASS and every own check |
| 1.2 | 192bb0f | 4787e00 | r12W, r12Y | SIGNOFF PASS and every own check |

- Run r12W is `make signoff THREADS=8` of commit 192bb0f in a build folder
  that held the stages of run r12R up to the clock tree, which that commit
  does not change (`runs/recovery.rst`, Section 6). `signoff run --record`
  on the same build wrote `runs/signoff.csv`.
- Run r12Y is a clean checkout of commit 192bb0f built into an empty build
  folder up to the views, then moved to 4787e00, which adds only the
  record, where `make signoff THREADS=8` rebuilt nothing
  before the command and the own checks.

On r12Y the sign-off command gave **SIGNOFF PASS** with all 29 checks
passed, the record and the goals included, and every own check passed on
the same build ("make signoff: signoff and own checks passed"): the RC
correlation meets its bound (0 of 500 endpoints beyond 30 ps, largest
25.7 ps, capacitance 8.2% apart), all four stage margins were met, and the
final database holds 203 hold buffers. `signoff run --release` on r12Y
also gave SIGNOFF PASS. Nothing stands in a pending list. The block is
signed off at its targets, with the estimates and weaknesses below. The
figures of r12Y equal those of r12W, and its netlists, DEF, SPEF, GDS and
stage reports equal r12W's (`runs/signoff.rst`, Section 10). The figures
below come from commit 4787e00; later commits change only documents.

The job targets of release 1.2 stand as `[[goal]]` entries in
`signoff/canoas_tdl.toml`, except the hold buffer count, which
`make signoff` checks from the flow's own cell report. They are compared
with release 1.1 in the following table.

| Target | Limit | 1.1 (relC) | 1.2 (r12W) | State |
|---|---|---|---|---|
| Cell area | at most 6,800 um2 | 7,247.1 um2 | 6,604.3 um2 | met |
| Power at TT, workload | at most 66.0 mW | 67.66 mW | 64.94 mW | met |
| Hold buffers, final database | at most 500 | 2,830 | 203 | met |
| Clock insertion, registers of `clk` | reported | SS 260.7 to 334.1 ps, FF 164.6 to 219.1 ps | SS 246.0 to 312.8 ps, FF 150.2 to 194.4 ps | reported |
| Clock insertion, registers of `ring_clk` | reported | SS 261.4 to 321.1 ps, FF 163.6 to 194.6 ps | SS 243.9 to 337.5 ps, FF 147.7 to 209.6 ps | reported |

The power of each part is given in the following table, from the sign-off
power run at TT on the workload, classified by `scripts/power_groups.py`.
The macro power is the typical view's and 3.5 mW a macro, an estimate.

| Part | 1.1 (relC) | 1.2 (r12W) |
|---|---|---|
| Registers | 5.96 mW | 6.03 mW |
| Clock-tree buffers and gates | 5.78 mW | 3.22 mW |
| Logic | 2.60 mW | 2.67 mW |
| Repair buffers | 1.25 mW | 1.02 mW |
| Hold buffers | 0.08 mW | 0.01 mW |
| Standard cells | 15.66 mW | 12.95 mW |
| Macros | 52.00 mW | 52.00 mW |
| Total | 67.66 mW | 64.94 mW |

The targets of the specification are compared with the figures of r12W
in the following table, from its sign-off report, its stage reports and
its own checks. `runs/excerpts.txt` holds the worst paths, the IR summary,
the clock-tree arrivals and the own checks' figures of the same run.

| Target | Limit | r12W | State |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV, 28 ps uncertainty | setup +32.6 ps | met |
| Hold | 8 ps uncertainty, SS and FF | +4.3 ps at FF, +22.1 ps at SS | met |
| Stage margins | 75 / 50 / 35 / 15 ps, each at most 94 ps | +75.1 / +55.2 / +40.3 / +32.5 ps | met |
| RC correlation | 500 worst endpoints within 30 ps, capacitance within 10% | 0 of 500 beyond (largest 25.7 ps), capacitance 8.2% | met |
| Ring clock, scan shift | 10 ns | met in shift mode | met |
| Throughput | 20 cycles a shift | 20 (bench run workload) | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency) | met |
| Cells | about 50,000 | 42,586 synthesized, 45,366 placed | met |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die (33,319 um2), 220.32 x 146.88 um core | met |
| Keep-out | H/5 square at the north-east corner | no cells, no M1 to M4 shapes | met |
| Routing layers | M1 to M7 signals, M8 and M9 power | no overflow, 0 router violations | met |
| Vt mix | SLVT at most 35% | SLVT 1.27% of 45,366 cells | met |
| Static IR drop | 3% per rail, 3.5 mW per macro | VDD 2.18% (15.3 mV), VSS 1.87% (13.1 mV) | met |
| Scan | 16 chains with clock gating | shift simulation of the final netlist passes through all 16 | met |
| Port budgets | 425 / 515 / 375 ps, ring 5 ns | slack met, port-register skew 24.9 ps (limit 47) | met |
| Clock-pin slew | 60 ps at TT | 42.4 ps | met |
| Clock-path slew (SDC) | 60 ps at every pin, corner and mode | worst 55.0 ps at SS, 0 pins over, both modes and all corners | met |
| Data slew | Liberty 320 ps | worst 278.9 ps at SS | met |
| Power | reported | 64.9 mW at TT, 52.0 mW in the macros | estimate |
| DRC, LVS | kit deck, no new class of error | 0 violations, LVS trace passes | met |
| Bench, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12 runs, 100% lines and branches, 96.7% and 95.0% | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (r12Y) | met |

The macro figures rest on the typical-only `fakeram_256x128` views and
its LEF, so timing through the macros, power and IR drop are estimates
(`doc/integration.rst`, Section 9).

Known weaknesses, none of which fails a check:

- The clock tree is no shallower than in release 1.1. Most registers of
  `clk` see nine stages from the port, three of them BUFx12f buffers that
  the slew split adds under the root, whose nets are limited by their wire
  (`runs/recovery.rst`, Section 2).
- The RC correlation is met with 4.3 ps to spare, and the capacitance
  bound with 1.8%. The fit was made from trial r12t, whose repairs differ
  from the release's.
- The worst data slew rose from 151.8 to 278.9 ps (limit 320 ps), at
  `place6047/A` on a net of seven loads driven by an INVx6. Why the
  global-route sizing left it there was not analysed.
- `tests/cases/scan_chain_bad.sh` pairs the chain report with the placed
  database, so it holds only in a build folder that stops at placement,
  as in the landing checks. After the clock-tree stage the report lists
  the restitched chains.
- The databases of r12W and r12Y differ in 30 bytes from placement on,
  at equal size, while their DEF, netlists, SPEF, GDS and reports are
  equal. The cause was not found.
- The release run r12W took its stages up to the clock tree from run r12R
  of an earlier commit, whose inputs to those stages are the same, and
  r12Y built the flow commit and was then moved to the record commit, as
  release 1.0 did. No clean checkout of the record commit has been built
  from an empty folder in one go.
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
| `python3 scripts/power_groups.py BUILD/flow BUILD/signoff/canoas_tdl` | power at TT on the workload by cell class, from the flow's cell report and the sign-off power run |
| `bash scripts/compare_builds.sh A/flow B/flow` | compares two build folders stage by stage |
| `python3 scripts/excerpts.py BUILD NAME > runs/excerpts.txt` | writes the report excerpts of a build folder that holds `flow/` and `signoff/` |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
