# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.2 GHz
(833 ps), with 48,318 placed standard cells, eight `fakeram_256x128`
macros as the skew buffer, 128 blend lanes and a configuration ring on its
own 100 MHz clock. From release 1.4 its base holds 39 clusters of spare
cells, and the first functional change after release is made on them as a
metal-only ECO.

![Final layout of the release 1.4 ECO, cells coloured by unit, row fill grey, spare clusters red, the spares that the ECO uses green](doc/images/eco.png)

The picture is drawn by `flow/scripts/picture.py` from the ECO's final
database of run r14a below. `doc/images/spares.png` shows the base with
its clusters, and `doc/images/final_routed.png` the routing of release 1.3.

## Status

Release 1.4 is the base of release 1.3 rebuilt with spare cells, and on
that base the ECO that blanks the whole entry row on an underflow. It is
built from commit 2be8a0e, whose flow, ECO and record (`runs/signoff.csv`)
are those of commit 88b2e80. The figures below come from trial t5 and its
sign-off runs (`signoff run --record` of both configurations), which wrote
the record, and from run r14a, `make signoff THREADS=8` of commit 88b2e80
in a clean checkout with an empty build folder, which rebuilt the same
layouts with equal reports. In run r14a both configurations end with
**SIGNOFF PASS** and every own check passes, those of the ECO included,
but the target then stopped on its own summary line (`tail -3` with two
files). Commit 2be8a0e mends that line, and its `make signoff` in the
same build folder (run r14d), where every stage was up to date, ended with `make signoff: signoff of the base and the ECO and own checks
passed`, both configurations at SIGNOFF PASS again.
`signoff run --release` passes on both configurations of that build (runs
r14b and r14c). Commits 3c29a72 and 2be8a0e change the floorplan check's
failing case, the report excerpts, the summary line and documents, and no
stage input.

The change: a segment in which any group finds a row inside the image that
is not present in the skew buffer gives 0 in all 128 columns of its entry
row and sets the underflow flag. Release 1.3 gave 0 only in the 32 columns
of that group. Rule 1 and rule 3 of the specification, Section 4.4, the
ports, the ring fields, the throughput of 20 cycles a shift and the
latency of 8 cycles do not change. The patches in `eco/` change a copy of
the RTL, model, bench, specification and integration notes, and `make`
applies them (`doc/eco.rst`). The base RTL, bench and scripts stay as they
are, so `make` rebuilds the base's database, and release 1.3 stays
buildable from its commit.

The ECO stage (`flow/scripts/eco_spare.tcl` with `eco/blank_row.tcl`)
reads the base's final database, finds the changed registers by a proof
of the base RTL against the patched one, and connects 9 spare cells: in
each group a NOR2 and an inverter beside `blank_product`, which take
`blank` OR `underflow_found`, and a BUFx4f beside the OR4 that drives the
200 um branch to the four groups. It adds, moves, resizes and removes no
cell, and removes and routes again the wires of the 19 nets whose pins
changed, with the row fill as it was. Detailed route also moves
neighbouring nets, so sign-off counts 125 rerouted nets (see the
weaknesses below). Sign-off's equivalence proves the ECO's final netlist equal to the
patched RTL synthesized by the flow's script, and its `[frozen]` check
holds the base layers, the pins, the outline, and M7 to M9 with the vias
V6 to V8.

The masks that the ECO changes are M2 to M6 and the vias V1 to V5. The
cells, M1, M7 to M9 and V6 to V8 stay as the base has them. The spares
used and left are given in the following table.

| Spare cell | In the base | Used by the ECO | Left |
|---|---|---|---|
| INVx1 | 78 | 4 | 74 |
| NAND2xp5 | 117 | 0 | 117 |
| NOR2xp33 | 78 | 4 | 74 |
| AOI21xp5, OAI21xp5, AOI22xp5 | 39 each | 0 | 39 each |
| XNOR2xp5 | 39 | 0 | 39 |
| BUFx4f | 39 | 1 | 38 |
| HB1xp67 | 39 | 0 | 39 |
| SDFHx1 on `clk` | 39 | 0 | 39 |
| TIELOx1 | 39 | 0 | 39 |
| All | 585 | 9 | 576 |

The targets of release 1.3, the 1.4 base and the 1.4 ECO are compared in
the following table. The base's targets stand as `[[goal]]` entries in
`signoff/canoas_tdl.toml` and the ECO's in `signoff/canoas_tdl_eco.toml`,
except the hold buffer count, which `make signoff` checks from the flow's
own cell report.

| Target | Limit | 1.3 (r13g) | 1.4 base (t5, r14a) | 1.4 ECO (t5, r14a) |
|---|---|---|---|---|
| Core period | at most 0.834 ns | 0.833 ns, setup +28.3 ps | 0.833 ns, setup +30.4 ps | 0.833 ns, setup +30.4 ps |
| Hold at FF | not negative | +4.2 ps | +4.4 ps | +4.4 ps |
| Cell area | at most 6,800 (1.3), 6,880 um2 (1.4) | 6,773.2 um2 | 6,812.3 um2 | 6,812.3 um2 |
| Spare cell area, within the cell area | at most 80 um2 | none | 51.7 um2 (585 cells) | 51.7 um2, 9 cells used |
| Power at TT, workload at 833 ps | at most 75.0 mW | 69.48 mW | 69.62 mW | 69.62 mW |
| Hold buffers, final database | at most 500 | 410 | 271 | 271 |
| Nets rerouted by the ECO | at most the plan's 125 | | | 125 |
| Static IR drop | 3% | 2.34% | 2.42% | 2.42% |
| Port-register skew of `clk` | 41.65 ps | 38.3 ps | 35.2 ps | 35.2 ps |
| Stage sample lag, planned and built | as planned | 15 and 39.0 ps | 15 and 14.2 ps | 15 and 14.2 ps |
| Stage margins | 75 / 50 / 35 / 15 ps | +74.9 / +54.8 / +40.1 / +27.7 ps | +78.7 / +39.7 / +35.9 / +30.4 ps | base's |
| Spare spread | every placed cell within 30 um | | 25.4 um (39 clusters, 1.23% of cells) | |
| Sign-off | SIGNOFF PASS | PASS | PASS (r14a) | PASS (r14a) |

The new path of the ECO, from the underflow registers through the OR4,
the BUFx4f, a NOR2 and an inverter to `blank_product`, reads +428.9 ps of
setup at SS and +38.9 ps of hold at FF at its worst group, on sign-off's
parasitics, and its branch carries 29.2 fF with a slew of 101.9 ps at SS.

One item stays open, as an own row of `signoff/pending`:

- Stage margins: the tree stage reads +39.7 ps against its 50 ps margin,
  missed by 10.3 ps, on the stage inputs from `stage_valid` into the
  sample registers. Once the tree is built they carry the on-chip
  variation of two whole clock paths. Three attempts missed it: trial t1
  (+48.2 ps), trial t4 with 22 ps of lag planned (+17.9 ps) and trial t6
  with 24 ps (+48.8 ps, whose global route then stopped with EST-0104).
  Placement, global route and detailed route meet theirs.

Release 1.4 mends the weaknesses that release 1.3 listed
(`runs/release14.rst`, Section 1):

- The stage sample leaf hangs behind a delay buffer, whose net and size a
  search sets at the end of the tree stage, so the lag is built as
  planned (14.2 ps for 15 ps, release 1.3 39.0 ps). This closed the
  placement margin.
- The port hold cells of the stage inputs stand at their loads, and none
  was needed in t5.
- The hold buffers of release 1.3 were traced to their registers. The
  rise from 193 to 410 was all on `clk`: the tree stage gives a pin over
  its slew target a driver of its own after the last balance of the
  gates, which left the data gates of two groups 32 to 42 ps early, and
  212 lane inputs were padded behind them. Balancing the gates again
  after those drivers cost setup and more hold buffers on the next
  placement (trial t2), so only the port leaves are balanced again. The
  1.4 base holds 271.

The releases are given in the following table. Each release stays
buildable from its commit.

| Release | Clock | Flow commit | Record commit | Build runs | Verdict |
|---|---|---|---|---|---|
| 1.0 | 941 ps | 5f58532 | f7dd21b | rel-A, rel-B | SIGNOFF PASS; the own RC correlation check missed by 3 of 500 endpoints |
| 1.1 | 941 ps | d6c5f19 | bee7a80 | relA3, relC | SIGNOFF PASS and every own check |
| 1.2 | 941 ps | 192bb0f | 4787e00 | r12W, r12Y | SIGNOFF PASS and every own check |
| 1.3 | 833 ps | c0cf06c | 641c3d7 | r13g to r13j | SIGNOFF PASS and every own check; placement margin missed by 0.1 ps |
| 1.4 | 833 ps | 2be8a0e (88b2e80) | 88b2e80 | t5, r14a to r14d | SIGNOFF PASS of the base and the ECO and every own check; tree-stage margin missed by 10.3 ps |

The hand-off views of release 1.4 are the ECO's (`make eco-views`, in
`build/eco/views`). The ECO's configuration reads the patched copy's
`design.json`, whose paths count from the checkout that made it, so the
ECO is judged from the checkout whose `build/eco` holds that copy. The rows `canoas_tdl-941` of `runs/signoff.csv` hold
the release 1.3 layout at 941 ps, and the 1.4 layouts were not judged at
that period.

The macro figures rest on the typical-only `fakeram_256x128` views and its
LEF, so timing through the macros, power and IR drop are estimates
(`doc/integration.rst`, Section 9).

Known weaknesses beyond the open item:

- Detailed route of the ECO moves nets besides the 19 whose pins change,
  since on a routed database it rips up neighbours and clock trunks:
  sign-off counts 125 rerouted nets, and the stage's own list
  (`runs/eco_nets.txt`), which compares raw wire data, names 179 besides,
  176 of them clock nets. The goal of 125 is the count of trial t5, so it
  holds the ECO to that routing and does not reduce it. Routing the
  changed nets with every other net held as special wiring was not
  written. Guides up to M6 moved more nets (run eco6).
- The one-group underflow case of the patched bench misses a row in group
  1 or group 2 alone only while a neighbouring group reads wholly outside
  the image. Groups 0 and 3 miss one with the other three present.
- The ring has no spare flop on `ring_clk`. A fix in the ring that needs a
  register must take a spare on `clk` and add a crossing.
- The command's mutant draw for the ECO left survivor 90,
  `u_sequencer.next_room` stuck at 0, which the bars allow (96.7%).
- The bench runs at 941 ps. At 833 ps every gate-level run of the final
  netlist passed but `reset_ring`, which the locked bench cannot schedule
  at that period (run r13d of release 1.3).
- The clock tree still splits its root net three times in series
  (`runs/speed.rst`, Section 2.6). A trunk laid out by hand was not tried.
- `repair_timing -recover_power` ignores the setup margin that it is
  given; the flow's own area recovery stands in its place.
- The locked bench models the stage sample at the first edge and the
  shift start at the second, so the spare latency cycle cannot be spent on
  the stage inputs (`runs/speed.rst`, Section 6.2).
- `tests/cases/scan_chain_bad.sh` pairs the chain report with the placed
  database, so it holds only in a build folder that stops at placement,
  as in the landing checks.
- A presence compare looser than 512 rows is not caught by the bench, as
  it needs 2^20 shifts (`runs/verification.rst`).
- `make ci` takes about 20 minutes, 30 on a loaded machine.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, pipeline, shift schedule, skew buffer, ring, resets, sizes |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, ring fields and ordering rules |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro and pin placement, regions, power grid |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, ring programming, bump sites, hand-off views, estimates |
| [doc/flow.rst](doc/flow.rst) | the flow as a base for later blocks: what a block sets and inherits, RC fit, stage margins |
| [doc/eco.rst](doc/eco.rst) | the release 1.4 ECO: change, logic, spare cells, flow, timing and tests |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan and the tests that cover them |
| [runs/](runs/) | table of runs and a record of each run that decided something |

## Tools

The flow needs the tools of this machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, configured in
`signoff/canoas_tdl.toml` for the base and `signoff/canoas_tdl_eco.toml`
for the ECO, which both include the specification's limits in
`signoff/canoas_tdl.limits.toml` and the modes and ports of
`signoff/canoas_tdl.common.toml`. Only its verdict SIGNOFF PASS counts as
signed off. The ECO's patches need `patch`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage, mutants, the patched copy's model tests and bench, the one-group underflow case on the base RTL, flow through placement, early sign-off, floorplan, bump, scan-shift, reset X, mutant-proof and Vt-mix checks, and the cases on which they must fail |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make signoff` | the whole flow to GDS and views with every stage report, the ECO on the base (`eco-spare`, `eco-synth`, `eco-views`), then `signoff run` of the base and the ECO and the own checks (floorplan, scan shift, reset X, mutant proofs, Vt mix, bumps, clock-path slew, RC correlation, views read-back, hold buffer count, the one-group underflow case on the base RTL and netlist, mutants of the changed logic, the ECO stage on a change that misses a group, the ECO's views) and the clock insertion report |
| `make eco-spare` | the patched copy (`build/eco/src`), the changed registers (`build/eco/reports/eco_diff.txt`) and the ECO's database, netlist and GDS in `build/eco` |
| `signoff run signoff/canoas_tdl.toml -D grade=-941 -D core_period_ps=941 -D workload_period_ns=0.941` | sign-off of the same build with the functional period and the power workload at the 941 ps of the 1.0625 GHz grade, under the name `canoas_tdl-941` |
| `python3 scripts/power_groups.py BUILD/flow BUILD/signoff/canoas_tdl` | power at TT on the workload by cell class, from the flow's cell report and the sign-off power run |
| `bash scripts/compare_builds.sh A/flow B/flow` | compares two build folders stage by stage |
| `openroad -exit -no_init scripts/path_classes.tcl` | setup slack at SS by path class with the worst path of each class in parts, from `CLASS_CHECKPOINT` of `BUILD` with the parasitics of `CLASS_SPEF` in the mode `SIGNOFF_MODE`, written to `CLASS_REPORT` (`FLOW_CORNERS=SS`) |
| `python3 scripts/excerpts.py BUILD NAME > runs/excerpts.txt` | writes the report excerpts of a build folder that holds `flow/` and `signoff/` |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
