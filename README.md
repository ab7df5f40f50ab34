# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.2 GHz
(833 ps), with 49,109 placed standard cells, eight `fakeram_256x128`
macros as the skew buffer, 128 blend lanes and a configuration ring on its
own 100 MHz clock. The base holds 38 clusters of spare cells for
metal-only changes after release.

![Final layout of release 1.6, cells coloured by unit, row fill grey, spare clusters red](doc/images/final.png)

The picture is drawn by `flow/scripts/picture.py` from the final database
of run r16b below. `doc/images/eco.png` shows the release 1.4 ECO and
`doc/images/final_routed.png` the routing of release 1.3.

## Status

**The design is not signed off.** Release 1.6 ends with SIGNOFF PASS and
meets every stage margin, but the own RC correlation check of `make
signoff` fails on 4 of the 500 worst endpoints, so item 3 of the flow
bring-up of the statement of work does not hold on the final run. The
design counts as signed off only when the sign-off command gives SIGNOFF
PASS and every own check of `make signoff` passes on the same run, with
every stage margin met.

Release 1.6 is a new layout of the RTL of release 1.5, for the stage
margins and the RC correlation that release 1.5 missed. Its RTL, tests,
constraints and scripts up to placement are those of release 1.5, and
its placement equals that of release 1.5. Its flow inputs are those of
commit 7f77bed. The figures below come from run r16b: synthesis to the
tree stage from an empty build folder at commit 05372c6, whose tree
script and settings are those of 7f77bed, and `make finish views
THREADS=8` of 7f77bed from there. Its final netlist, DEF, SPEF and GDS
equal those of trial r16a7. `make signoff THREADS=8` on that build
(commit 7f77bed) ended with **SIGNOFF PASS** (28 checks) and every own
check but the RC correlation. `signoff run --record` of the same build
(run r16r) ended with SIGNOFF PASS (28 checks) and wrote
`runs/signoff.csv`, committed as 9741179. The commits after 7f77bed
change records and documents only.

The flow changes two stages.

- The tree stage builds the leaf of the 33 stage sample registers for
  slack. It keeps the tap and delay buffer with the best worst setup slack
  over the paths into and out of the sample registers, within a lag of
  32 ps and an input hold of 6 ps at FF. The plan of 15 ps is ideal
  latency, while the built input paths carry the derate of two whole
  clock paths, so the leaf built as planned (13.0 ps) had left the
  `stage_valid` paths at +37.5 ps and the paths out at +70.4 ps. The leaf
  now lags 30.9 ps, and the tree stage reads +54.3 ps.
- Global route sizes the driver of each net with 4 fF of wire or more on
  the kit's layer values and under 130 ps of slack, flip-flops included,
  in SLVT for a slew of 75 ps at its pin on the kit's load. The fit of
  `flow/rc_fit.tcl` gives M2 58% of the kit's capacitance, so a net that
  the global route runs along M2 was estimated low, and a weak driver
  turned that into the 37 ps of the release 1.5 correlation misses and
  the detailed-route miss. Area recovery keeps these drivers and starts
  at 80 ps instead of 100.

Release 1.5 repaired `pixel_ready` for a decompressor that drops
`pixel_valid` between beats, made the reset pins reach no register or
clock-gate enable before a clock edge (own check
`scripts/check_reset_assertion.py`, structural), and requires `rst_n` to
stay low at power-up until `ring_clk` has risen twice with `ring_rst_n`
low (specification, Section 3.2). The row blanking of the release 1.4 ECO
is part of the RTL. The patches in `eco/`, `eco/apply.sh`,
`eco/blank_row.tcl`, the ECO stage scripts (`flow/scripts/eco_spare.tcl`,
`flow/scripts/eco_diff.tcl`), the ECO's tests
(`tests/cases/eco_bench_base.sh`, `eco_mutants.sh`, `eco_diff_bad.sh`)
and `signoff/canoas_tdl_eco.toml` stay in the tree as the record of
release 1.4. They are outside the build and CI, and they run at commit
2be8a0e (`doc/eco.rst`).

The targets of release 1.5 and release 1.6 are compared in the following
table. The targets stand as `[[goal]]` entries in `signoff/canoas_tdl.toml`
except the hold buffer count, which `make signoff` checks from the flow's
own cell report, the stage margins and spare spread, which the stage
reports and the floorplan check give, and the RC correlation, which
`make correlation` gives.

| Target | Limit | 1.5 (r15c) | 1.6 (r16b) |
|---|---|---|---|
| Core period | at most 0.834 ns | 0.833 ns, setup +18.7 ps | 0.833 ns, setup +19.7 ps |
| Hold at FF | not negative | +4.1 ps | +4.1 ps |
| Cell area | at most 6,880 um2 | 6,872.5 um2 | 6,868.0 um2 |
| Spare cell area, within the cell area | at most 80 um2 | 50.4 um2 (570 cells, 38 clusters) | 50.4 um2 (570 cells, 38 clusters) |
| Power at TT, workload at 833 ps | at most 75.0 mW | 69.80 mW | 69.81 mW |
| Hold buffers, final database | at most 500 | 315 | 322 |
| Static IR drop | 3% | 2.34% | 2.34% |
| Port-register skew of `clk` at SS | 41.65 ps | 19.7 ps | 28.3 ps |
| Stage sample lag at SS, planned and built | built for slack | 15 and 13.0 ps | 15 and 30.9 ps |
| Stage margins | 75 / 50 / 35 / 15 ps | +80.2 / +37.5 / +34.5 / +9.3 ps | +80.2 / +54.3 / +40.4 / +19.7 ps |
| RC correlation | 0 of 500 beyond 30 ps | 2 of 500, 37.0 ps | 4 of 500, 39.8 ps |
| Spare spread | every placed cell within 30 um | 25.1 um | 25.1 um |
| Sign-off | SIGNOFF PASS | PASS | PASS |

The run record `runs/release16.rst` gives the causes of the misses of
release 1.5, the mends, the trials r16a to r16a7 and the release run.
`runs/excerpts.txt` holds the worst paths, the IR summary, the clock-tree
arrivals and the own checks' figures of run r16b.

One item stays open, as an own row of `signoff/pending`:

- RC correlation: the own check `make correlation` finds 4 of 500
  endpoints whose slack differs by more than 30 ps between the
  global-route estimate and the extracted routing, the worst
  `entry_bits[1]` by 39.8 ps, all of them `entry_bits` registers with
  less slack routed than estimated. The mean difference is -0.4 ps. On
  the worst path the difference builds up along the broadcast of
  `u_dose.threshold[3]` through buffers that drive 10 to 15 loads, whose
  wire delay to their far pins grows once routed (33.0 to 40.4 ps at the
  last), which no driver size mends. Three attempts (trials r16a, r16a3
  and r16a7) sized the drivers of long nets. They took the detailed-route
  margin from +9.3 to +19.7 ps, but left 3, 3 and 4 of 500 endpoints
  beyond the bound, against 2 of 500 in release 1.5. Shorter segments of
  these broadcasts at placement were not tried, as they change the
  placement.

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
| 1.6 | 833 ps | 7f77bed | 9741179 | r16b, r16r | SIGNOFF PASS and every stage margin; own RC correlation check missed by 4 of 500 endpoints; not signed off |

The hand-off views of release 1.6 are written by `make views` into
`build/flow/views` and read back by `make check-views`.

The macro figures rest on the typical-only `fakeram_256x128` views and its
LEF, so timing through the macros, power and IR drop are estimates
(`doc/integration.rst`, Section 9).

Known weaknesses beyond the open item:

- The slow-net and macro-input passes of global route (`size_drivers` in
  `grt.tcl`) measure slews after resizing without a new estimate, so a
  net beside a resized cell reads its slew without wire and can keep a
  weak driver. The long-net pass measures every net first for that
  reason (`runs/release16.rst`, Section 2.2). The other two passes were
  left as they were, since they set the layouts of the releases before.
- The long-net pass sizes each driver once, for the ratio of its scaled
  slew to the limit, from the drive numbers in the cell names. It cannot
  estimate again between sizes in one session (EST-0104). In run r16b
  its first call sized 619 of the 621 drivers over 75 ps, and its second,
  after setup repair, still found 69 over and sized 62; the slew after
  the second call is not measured again.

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
  layout at 941 ps, and the layouts of releases 1.4 to 1.6 were not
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
ports and crossings of `signoff/canoas_tdl.common.toml`. A design is signed
off when its verdict is SIGNOFF PASS and every own check of `make signoff`
passes on the same run, with every stage margin met; release 1.6 is not
(Status).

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
