# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.2 GHz
(833 ps), with 49,291 placed standard cells, eight `fakeram_256x128`
macros as the skew buffer, 128 blend lanes and a configuration ring on its
own 100 MHz clock. The base holds 38 clusters of spare cells for
metal-only changes after release.

![Final layout of release 1.7, cells coloured by unit, row fill grey, spare clusters red](doc/images/final.png)

The picture is drawn by `flow/scripts/picture.py` from the final database
of run r17b below. `doc/images/eco.png` shows the release 1.4 ECO and
`doc/images/final_routed.png` the routing of release 1.3.

## Status

**The design is signed off.** Release 1.7 ends with SIGNOFF PASS, meets
every stage margin and every goal, and every own check of `make signoff`
passes on the same run, the RC correlation included, so items 3 and 4 of
the flow bring-up of the statement of work hold on the final run. The
design counts as signed off only when the sign-off command gives SIGNOFF
PASS and every own check of `make signoff` passes on the same run, with
every stage margin met.

Release 1.7 is a new layout of the RTL of release 1.6, for the RC
correlation that release 1.6 missed (4 of 500 endpoints beyond 30 ps,
39.8 ps). Its RTL, tests, constraints, synthesis, floorplan and grid are
those of release 1.6; placement and the stages after it are new. Its flow
inputs are those of commit 23c155a. The figures below come from run
r17b: `make signoff THREADS=8` of commit 23c155a in a clean work tree,
seeded with the synthesis, floorplan and grid of run r16b, which the
stamps of 23c155a took as they were. That run passed every own check and
failed the sign-off command's record alone, since the wire length of the
new layout lay 2.4% under the record of release 1.6. `signoff run
--record` of the same build (run r17r) ended with **SIGNOFF PASS** (27
checks) and wrote `runs/signoff.csv`, and `signoff run --release` with
that record (run r17v) ended with SIGNOFF PASS (29 checks, the lock and
the record among them). The commits after 23c155a change the correlation
report script, a comment of `place.tcl`, records and documents only. Run
r17c, `make finish views THREADS=8` of commit a2876bb seeded in the same
way, repeats the netlist, DEF, SPEF, GDS and stage reports of r17b
(`scripts/compare_builds.sh`; the database files differ as binaries), and
its `make correlation` gives the same 0 of 500 at 25.2 ps.

The flow changes two settings and adds one report.

- Placement buffers the nets of 8 loads or more first, on their own,
  with wires cut at 50 um (`PLACE_BROADCAST_LOADS`,
  `PLACE_BROADCAST_WIRE`), before the 70 um cut of the other nets. A
  routed net reads 12 to 21% more wire delay than its global-route
  estimate, at about the same capacitance and with about twice the vias
  of its global route, and the broadcast of a dose threshold put six
  buffers of such nets in series, whose errors summed to 33.6 ps at the
  comparator. Scaling the fitted layer resistance moved every endpoint
  together and did not mend it (`runs/release17.rst`, Section 2).
- Area recovery at global route starts at 70 ps instead of 80, to take
  back the 14 um2 of cells that the cut and the hold buffers after it
  cost.
- `make correlation-nets` compares the wire delay, capacitance and vias
  of every net between the global-route estimate and extraction
  (`reports/correlation_nets.rpt`). It reports and does not judge.

Release 1.6 built the leaf of the 33 stage sample registers for slack at
the tree stage (30.9 ps behind the free registers at SS) and sized the
drivers of long nets for their load on the kit's layer values at global
route, which mended the stage-margin misses of release 1.5
(`runs/release16.rst`). Both stay as they were.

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

The targets of release 1.6 and release 1.7 are compared in the following
table. The targets stand as `[[goal]]` entries in `signoff/canoas_tdl.toml`
except the hold buffer count, which `make signoff` checks from the flow's
own cell report, the stage margins and spare spread, which the stage
reports and the floorplan check give, and the RC correlation, which
`make correlation` gives.

| Target | Limit | 1.6 (r16b) | 1.7 (r17b) |
|---|---|---|---|
| Core period | at most 0.834 ns | 0.833 ns, setup +19.7 ps | 0.833 ns, setup +32.1 ps |
| Hold | not negative | +4.1 ps | +4.0 ps at SS, +4.6 ps at FF |
| Cell area | at most 6,880 um2 | 6,868.0 um2 | 6,874.8 um2 |
| Spare cell area, within the cell area | at most 80 um2 | 50.4 um2 (570 cells, 38 clusters) | 50.4 um2 (570 cells, 38 clusters) |
| Power at TT, workload at 833 ps | at most 75.0 mW | 69.81 mW | 69.77 mW |
| Hold buffers, final database | at most 500 | 322 | 371 |
| Static IR drop | 3% | 2.34% | 2.34% |
| Port-register skew of `clk` at SS | 41.65 ps | 28.3 ps | 28.8 ps |
| Stage sample lag at SS, planned and built | built for slack | 15 and 30.9 ps | 15 and 30.9 ps |
| Stage margins | 75 / 50 / 35 / 15 ps | +80.2 / +54.3 / +40.4 / +19.7 ps | +80.0 / +55.0 / +40.1 / +32.1 ps |
| RC correlation | 0 of 500 beyond 30 ps, capacitance within 10% | 4 of 500, 39.8 ps; 6.7% | 0 of 500, 25.2 ps; 7.1% |
| Spare spread | every placed cell within 30 um | 25.1 um | 25.1 um |
| Sign-off | SIGNOFF PASS | PASS | PASS |

The run record `runs/release17.rst` gives the cause of the correlation
miss of release 1.6, the layer values weighed against it, the trials
t17a to t17c of the mend and the release run. `runs/excerpts.txt` holds
the worst paths, the IR summary, the clock-tree arrivals and the own
checks' figures of run r17b.

No item is open: `signoff/pending` is removed, since every target and
every own check holds on run r17b.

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
| 1.7 | 833 ps | 23c155a (a2876bb) | e8ce13c | r17b, r17r, r17v, r17c | SIGNOFF PASS, every stage margin and every own check; signed off |

The hand-off views of release 1.7 are written by `make views` into
`build/flow/views` and read back by `make check-views`.

The macro figures rest on the typical-only `fakeram_256x128` views and its
LEF, so timing through the macros, power and IR drop are estimates
(`doc/integration.rst`, Section 9).

Known weaknesses:

- The RC correlation passes with 4.8 ps to spare (25.2 ps against 30).
  The global-route estimate still reads the wire delay of every net with
  some wire 12 to 21% low, while it reads short nets' capacitance 13%
  high, and a path's error is the balance of the two. A cut of the
  broadcasts at 40 um (trial t17a) missed the check on 4 of 500
  endpoints (42.7 ps) through the long output net of a dose comparator,
  so a later layout of this block can miss it again
  (`runs/release17.rst`, Section 3).
- The cell area lies 5.2 um2 under its goal. The hold buffers of global
  route follow its 6 ps hold margin closely, and in trial t17b they
  added 8.3 um2 over run r16b; the final database has 371 hold buffers
  against 322 in release 1.6.
- The slow-net and macro-input passes of global route (`size_drivers` in
  `grt.tcl`) measure slews after resizing without a new estimate, so a
  net beside a resized cell reads its slew without wire and can keep a
  weak driver. The long-net pass measures every net first for that
  reason (`runs/release16.rst`, Section 2.2). The other two passes were
  left as they were, since they set the layouts of the releases before.
- The long-net pass sizes each driver once, for the ratio of its scaled
  slew to the limit, from the drive numbers in the cell names. It cannot
  estimate again between sizes in one session (EST-0104). In run r17b
  its first call sized 578 of the 581 drivers over 75 ps, and its second,
  after setup repair, still found 56 over and sized 48; the slew after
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
  layout at 941 ps, and the layouts of releases 1.4 to 1.7 were not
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
passes on the same run, with every stage margin met; release 1.7 is
(Status).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage, mutants, flow through placement, early sign-off, floorplan, bump, scan-shift, reset X, reset assertion, mutant-proof and Vt-mix checks, and the cases on which they must fail |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make signoff` | the whole flow to GDS and views with every stage report, then `signoff run` and the own checks (floorplan, scan shift, reset X, reset assertion, mutant proofs, Vt mix, bumps, clock-path slew, RC correlation, views read-back, hold buffer count) and the clock insertion report |
| `signoff run signoff/canoas_tdl.toml -D grade=-941 -D core_period_ps=941 -D workload_period_ns=0.941` | sign-off of the same build with the functional period and the power workload at the 941 ps of the 1.0625 GHz grade, under the name `canoas_tdl-941` |
| `make correlation-nets` | wire delay, capacitance and vias of every net, global-route estimate against extraction, into `build/flow/reports/correlation_nets.rpt` (a report, not a check) |
| `python3 scripts/power_groups.py BUILD/flow BUILD/signoff/canoas_tdl` | power at TT on the workload by cell class, from the flow's cell report and the sign-off power run |
| `bash scripts/compare_builds.sh A/flow B/flow` | compares two build folders stage by stage |
| `openroad -exit -no_init scripts/path_classes.tcl` | setup slack at SS by path class with the worst path of each class in parts, from `CLASS_CHECKPOINT` of `BUILD` with the parasitics of `CLASS_SPEF` in the mode `SIGNOFF_MODE`, written to `CLASS_REPORT` (`FLOW_CORNERS=SS`) |
| `python3 scripts/excerpts.py BUILD NAME > runs/excerpts.txt` | writes the report excerpts of a build folder that holds `flow/` and `signoff/` |

The release 1.4 ECO (`make eco-spare`, `make eco-views` and its sign-off
with `signoff/canoas_tdl_eco.toml`) runs at commit 2be8a0e and needs
`patch`.

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
