# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.2 GHz
(833 ps), with 49,117 placed standard cells, eight `fakeram_256x128`
macros as the skew buffer, 128 blend lanes and a configuration ring on its
own 100 MHz clock. The base holds 38 clusters of spare cells for
metal-only changes after release.

![Final layout of release 1.5, cells coloured by unit, row fill grey, spare clusters red](doc/images/final.png)

The picture is drawn by `flow/scripts/picture.py` from the final database
of run r15c below. `doc/images/eco.png` shows the release 1.4 ECO and
`doc/images/final_routed.png` the routing of release 1.3.

## Status

Release 1.5 repairs two faults of release 1.4 and is laid out in a new
full run. Its flow inputs (RTL, constraints, flow scripts and settings)
are those of commit d91adb6, and its sign-off record (`runs/signoff.csv`)
is that of commit 0d7139a. The figures below come from run r15c, the
placement and clock tree of run r15b (`make finish` of commit b906b53
from an empty build folder, whose flow inputs differ from d91adb6 only in
the area recovery at global route) with global route onwards at
d91adb6. `signoff run --record` of r15c ended with **SIGNOFF PASS**
(28 checks), and `make signoff THREADS=8` of commit 0d7139a on that
build (run r15e) ended with SIGNOFF PASS and every own check but the RC
correlation check. Run r15d, `make finish views THREADS=8` of commit
d91adb6 from an empty build folder, rebuilt the same layout, with a final
netlist and DEF equal to those of r15c. On that build, `make signoff` of
commit c87feb3 (run r15f) again ended with SIGNOFF PASS and every own
check but the RC correlation, and `signoff run --release` (run r15g)
ended with SIGNOFF PASS, the lock and record checks included (29 checks).
The commits after c87feb3 change documents only.

The repairs are the following.

- `pixel_ready` no longer starves a decompressor that drops `pixel_valid`
  between beats. Ready fell after every cycle in which it was high once
  seven beats of a row were in, when the eighth would end the image or fill
  the last free row buffer, so an offer every second cycle never delivered
  that beat. Ready now falls only after a beat that is accepted at that
  edge closes the row. The testbench run `pixel_gaps` offers one-cycle
  beats every 2 and 4 cycles in both phases and requires `pixel_ready` in
  every cycle in which a beat can be stored. It fails on the RTL of
  release 1.4.
- The reset pins reach no register or clock-gate enable before a clock
  edge. Each `tdl_reset_sync` gives a reset asserted at the first edge
  after the pin falls and released at the second after it rises. Only the
  port gates of `pixel_ready` and `entry_valid` and the entry-row data
  clears in the core take the assertion of `rst_n` at once, as the
  interface requires. An update taken at the ring edge at which
  `ring_rst_n` is asserted is taken whole. The own check
  `scripts/check_reset_assertion.py` lists every endpoint that a reset pin
  reaches before an edge. It fails on the netlist of release 1.4 with 204
  endpoints, among them the enable of the holding register's clock gate
  and the request register. It is structural, and no timed gate-level
  simulation of the race was run.
- At power-up `rst_n` must now stay low until `ring_clk` has risen twice
  with `ring_rst_n` low (specification, Section 3.2), because the ring's
  request register is known only once its reset has acted at an edge.
  Holding both pins for the ring's 4 cycles meets this. The X-check and
  the testbench follow it.

The row blanking of the release 1.4 ECO (a segment with an underflow in
any group gives 0 in all 128 columns) is now part of the RTL, testbench,
model and specification. The reset repair adds a register to each reset
synchronizer, and the base has no spare flop on `ring_clk`, so the
release is a new layout and not an ECO on spare cells. The patches in
`eco/`, `eco/apply.sh`, `eco/blank_row.tcl`, the ECO stage scripts
(`flow/scripts/eco_spare.tcl`, `flow/scripts/eco_diff.tcl`), the ECO's
tests (`tests/cases/eco_bench_base.sh`, `eco_mutants.sh`,
`eco_diff_bad.sh`) and `signoff/canoas_tdl_eco.toml` stay in the tree as
the record of release 1.4. They are outside the build and CI, and they
run at commit 2be8a0e (`doc/eco.rst`).

The targets of release 1.4 and release 1.5 are compared in the following
table. The targets stand as `[[goal]]` entries in `signoff/canoas_tdl.toml`
except the hold buffer count, which `make signoff` checks from the flow's
own cell report, and the stage margins and spare spread, which the stage
reports and the floorplan check give.

| Target | Limit | 1.4 ECO (r14a) | 1.5 (r15c) |
|---|---|---|---|
| Core period | at most 0.834 ns | 0.833 ns, setup +30.4 ps | 0.833 ns, setup +18.7 ps |
| Hold at FF | not negative | +4.4 ps | +4.1 ps |
| Cell area | at most 6,880 um2 | 6,812.3 um2 | 6,872.5 um2 |
| Spare cell area, within the cell area | at most 80 um2 | 51.7 um2 (585 cells, 39 clusters) | 50.4 um2 (570 cells, 38 clusters) |
| Power at TT, workload at 833 ps | at most 75.0 mW | 69.62 mW | 69.80 mW |
| Hold buffers, final database | at most 500 | 271 | 315 |
| Static IR drop | 3% | 2.42% | 2.34% |
| Port-register skew of `clk` at SS | 41.65 ps | 35.2 ps | 19.7 ps |
| Stage sample lag, planned and built at SS | as planned | 15 and 14.2 ps | 15 and 13.0 ps |
| Stage margins | 75 / 50 / 35 / 15 ps | +78.7 / +39.7 / +35.9 / +30.4 ps | +80.2 / +37.5 / +34.5 / +9.3 ps |
| Spare spread | every placed cell within 30 um | 25.4 um | 25.1 um |
| Sign-off | SIGNOFF PASS | PASS | PASS |

The run record `runs/release15.rst` gives the faults, their tests, the
runs r15a to r15g and the reason for the change of the area recovery.
`runs/excerpts.txt` holds the worst paths, the IR summary, the clock-tree
arrivals and the own checks' figures of run r15e.

Two items stay open, as own rows of `signoff/pending`:

- Stage margins: the tree stage reads +37.5 ps against 50, global route
  +34.5 against 35 and detailed route +9.3 against 15. The tree and
  global-route misses are on the stage inputs from `stage_valid` into the
  sample registers, the class that missed the tree-stage margin in
  release 1.4 after three attempts (trials t1, t4 and t6). The
  detailed-route miss is on a dose path into `entry_bits`, which the stage
  after it mends to +18.7 ps. Run r15a, whose RTL differs only in the
  first stage of the core's reset synchronizer and whose area recovery
  started at 150 ps, met every stage margin (+80.1 / +50.2 / +39.7 /
  +28.0 ps), so the misses follow from placement and were not pursued
  further.
- RC correlation: the own check `make correlation` finds 2 of 500
  endpoints whose slack differs by more than 30 ps between the
  global-route estimate and the extracted routing, `entry_bits[31]` by
  37.0 ps and `entry_bits[30]` by 36.5 ps, both with less slack after
  detailed route than the estimate gave. The mean difference is 0.6 ps.
  These are the dose paths of lanes 30 and 31 of group 0, and the stage
  after detailed route repairs them. The cause was not traced.

The releases are given in the following table. Each release stays
buildable from its commit.

| Release | Clock | Flow commit | Record commit | Build runs | Verdict |
|---|---|---|---|---|---|
| 1.0 | 941 ps | 5f58532 | f7dd21b | rel-A, rel-B | SIGNOFF PASS; the own RC correlation check missed by 3 of 500 endpoints |
| 1.1 | 941 ps | d6c5f19 | bee7a80 | relA3, relC | SIGNOFF PASS and every own check |
| 1.2 | 941 ps | 192bb0f | 4787e00 | r12W, r12Y | SIGNOFF PASS and every own check |
| 1.3 | 833 ps | c0cf06c | 641c3d7 | r13g to r13j | SIGNOFF PASS and every own check; placement margin missed by 0.1 ps |
| 1.4 | 833 ps | 2be8a0e (88b2e80) | 88b2e80 | t5, r14a to r14d | SIGNOFF PASS of the base and the ECO and every own check; tree-stage margin missed by 10.3 ps |
| 1.5 | 833 ps | d91adb6 | 0d7139a | r15c to r15g | SIGNOFF PASS; own RC correlation check missed by 2 of 500 endpoints; tree, global-route and detailed-route margins missed |

The hand-off views of release 1.5 are written by `make views` into
`build/flow/views` and read back by `make check-views`.

The macro figures rest on the typical-only `fakeram_256x128` views and its
LEF, so timing through the macros, power and IR drop are estimates
(`doc/integration.rst`, Section 9).

Known weaknesses beyond the open item:

- The reset assertion check is structural. No timed gate-level simulation
  puts `ring_rst_n` inside the window of an update edge, and no recovery,
  removal or metastability figure of the synchronizers is measured. The
  assertion reaches the registers through one flop with a whole clock
  cycle to settle, and the release through two.
- The effects of a core reset at its first edge toward the ring (one-cycle
  pulses of the acknowledge, the reload request and the flag
  synchronizers) are not seen by any bench run. A core whose reset acts at
  once still passes the bench.
- A beat offered in the cycle in which `rst_n` is asserted can be
  registered inside the row assembler, since its acceptance uses the
  ungated ready register. The pin shows `pixel_ready` low, and the next
  edge drops the beat.
- The bench's one-cycle offers fill the last free row buffer through the
  stall rule only, not through the write slots, and odd offer periods are
  not run.
- The testbench runs at 941 ps. At 833 ps every gate-level run of the
  release 1.3 netlist passed but `reset_ring`, whose schedule needs a shift
  longer than two ring cycles (run r13d of release 1.3).
- The ring has no spare flop on `ring_clk`. A fix in the ring that needs a
  register must take a spare on `clk` and add a crossing.
- The clock tree still splits its root net three times in series
  (`runs/speed.rst`, Section 2.6). A trunk laid out by hand was not tried.
- `repair_timing -recover_power` ignores the setup margin that it is
  given; the flow's own area recovery stands in its place.
- The bench models the stage sample at the first edge and the shift start
  at the second, so the spare latency cycle cannot be spent on the stage
  inputs (`runs/speed.rst`, Section 6.2).
- `tests/cases/scan_chain_bad.sh` pairs the chain report with the placed
  database, so it holds only in a build folder that stops at placement,
  as in the landing checks.
- A presence compare looser than 512 rows is not caught by the bench, as
  it needs 2^20 shifts (`runs/verification.rst`).
- The rows `canoas_tdl-941` of `runs/signoff.csv` hold the release 1.3
  layout at 941 ps, and the layouts of releases 1.4 and 1.5 were not
  judged at that period.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, pipeline, shift schedule, skew buffer, ring, resets, sizes, test plan |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, ring fields and ordering rules |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro and pin placement, regions, power grid, spare cells |
| [doc/integration.rst](doc/integration.rst) | clocks, resets and their power-up order, ring programming, bump sites, hand-off views, estimates |
| [doc/flow.rst](doc/flow.rst) | the flow as a base for later blocks: what a block sets and inherits, RC fit, stage margins |
| [doc/eco.rst](doc/eco.rst) | the release 1.4 ECO: change, logic, spare cells, flow, timing and tests |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan and the tests that cover them |
| [runs/](runs/) | table of runs and a record of each run that decided something |

## Tools

The flow needs the tools of this machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices and z3, KLayout,
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
configured in `signoff/canoas_tdl.toml`, which includes the
specification's limits in `signoff/canoas_tdl.limits.toml` and the modes,
ports and crossings of `signoff/canoas_tdl.common.toml`. Only its verdict
SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage, mutants, flow through placement, early sign-off, floorplan, bump, scan-shift, reset X, reset assertion, mutant-proof and Vt-mix checks, and the cases on which they must fail |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make signoff` | the whole flow to GDS and views with every stage report, then `signoff run` and the own checks (floorplan, scan shift, reset X, reset assertion, mutant proofs, Vt mix, bumps, clock-path slew, RC correlation, views read-back, hold buffer count) and the clock insertion report |
| `signoff run signoff/canoas_tdl.toml -D grade=-941 -D core_period_ps=941 -D workload_period_ns=0.941` | sign-off of the same build with the functional period and the power workload at the 941 ps of the 1.0625 GHz grade, under the name `canoas_tdl-941` |
| `python3 scripts/power_groups.py BUILD/flow BUILD/signoff/canoas_tdl` | power at TT on the workload by cell class, from the flow's cell report and the sign-off power run |
| `bash scripts/compare_builds.sh A/flow B/flow` | compares two build folders stage by stage |
| `openroad -exit -no_init scripts/path_classes.tcl` | setup slack at SS by path class with the worst path of each class in parts, from `CLASS_CHECKPOINT` of `BUILD` with the parasitics of `CLASS_SPEF` in the mode `SIGNOFF_MODE`, written to `CLASS_REPORT` (`FLOW_CORNERS=SS`) |
| `python3 scripts/excerpts.py BUILD NAME > runs/excerpts.txt` | writes the report excerpts of a build folder that holds `flow/` and `signoff/` |

The release 1.4 ECO (`make eco-spare`, `make eco-views` and its sign-off
with `signoff/canoas_tdl_eco.toml`) runs at commit 2be8a0e and needs
`patch`.

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
