# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.0625 GHz,
with about 47,000 placed standard cells, eight `fakeram_256x128` macros as the
skew buffer, 128 blend lanes and a configuration ring on its own 100 MHz
clock.

![Final layout, cells coloured by unit, row fill grey, keep-out hatched](doc/images/final.png)

The picture is drawn by `flow/scripts/picture.py` from the final database
of the release build described below.

## Status

The design is not signed off. Two builds of the level were judged, both
in a clean checkout whose build folder started empty at commit e4ab4e8, on
eight threads (`runs/signoff.rst`).

- The release build ran through detailed route at e4ab4e8 and through the
  ECO stage, finish and views at 9f3846c, where only those scripts had
  changed. `signoff run --record` gave SIGNOFF FAIL with 26 checks passed,
  failing IR drop and electrical, and wrote `runs/signoff.csv`. The own
  checks passed on its final database, but the RC correlation was not run
  on it.
- `make signoff` at commit 34845ad then rebuilt the level in the same
  folder from the floorplan on, and ran the command and every own check.
  It gave SIGNOFF FAIL with 26 checks passed, failing electrical (data-pin
  slew, and two pending rows that named only the first build's corner) and
  record (setup +21.3 ps against the recorded +2.0 ps), with IR drop open.
  Of the own checks, the clock-path slew (5 pins over 60 ps) and the RC
  correlation (67 of 500 endpoints beyond 30 ps) failed. The pending rows
  were then written to cover both builds, and that run was not repeated.

The two builds were equal through placement and differ from the clock
tree on, so the flow does not yet repeat at a fixed thread count. Closed:
the specification, the reference model, the RTL, the testbench with
coverage and mutants, the constraints, the flow to GDS and views with an
ECO stage, setup and hold in both modes at every corner, clock-pin slew,
DRC, LVS, equivalence, gate simulation, crossings and power. Open: IR
drop, data-pin slew, the clock-tree and detailed-route margins, clock-path
slew and RC correlation on the second build, and the repeatability of the
clock tree. Every open item stands in `signoff/pending`.

The targets of the specification are compared with the measured figures of
both builds in the following table.

| Target | Limit | Release build | `make signoff` build | State |
|---|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV, 28 ps uncertainty | setup +2.0 ps | setup +21.3 ps | met |
| Hold | 8 ps uncertainty, SS and FF | +3.0 ps | +3.9 ps | met |
| Stage margins | 75 / 50 / 35 / 15 ps | +75.0 / +46.4 / +38.4 / +2.0 ps | +75.0 / +46.4 / +40.1 / +21.3 ps (last one in the ECO session) | open (clock tree; detailed route in the release build) |
| Ring clock, scan shift | 10 ns | met in shift mode | met in shift mode | met |
| Throughput | 20 cycles a shift | 20 (bench run workload) | 20 | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency) | 8 | met |
| Cells | about 50,000 | 42,586 synthesized, 47,119 placed | 42,586, 47,310 placed | met |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die (33,319 um2), 220.32 x 146.88 um core, 52.08% | same | met |
| Keep-out | H/5 square at the north-east corner | no cells, no M1 to M4 shapes | same | met |
| Routing layers | M1 to M7 signals, M8 and M9 power | no overflow, no router violation | same | met |
| Vt mix | SLVT at most 35% | 1.75% | 1.79% | met |
| Static IR drop | 3% per rail, 3.5 mW per macro | VDD 4.28%, VSS 7.25% | VDD 4.28%, VSS 7.27% | open |
| Scan | 16 chains with clock gating | shift simulation of the final netlist passes | passes | met |
| Port budgets | 425 / 515 / 375 ps, ring 5 ns | slack met, port-register skew 34.6 ps (limit 47) | slack met, port-register skew 45.5 ps | met |
| RC correlation | 500 worst endpoints within 30 ps, capacitance within 10% | not run | 67 of 500 beyond 30 ps (worst 48.7), capacitance 4.4% | open |
| Clock-pin slew | 60 ps at TT | 41.4 ps | 40.3 ps | met |
| Clock-path slew (SDC) | 60 ps at every corner | 58.1 ps worst of 9,037 pins | 111.3 ps, 5 of 9,049 pins over | open |
| Data slew | Liberty 320 ps | 4 pins at SS, worst 375.9 ps | 15 pins at FF, worst 339.1 ps | open |
| Power | reported | 67.1 mW at TT, 52.0 mW in the macros | 67.2 mW | estimate |
| DRC, LVS | kit deck, no new class of error | 0 violations on 69 of 345 windows, LVS trace passes | same | met |
| Bench, coverage, mutants | all pass, 90%, 85% and 70% | 12 of 12 runs, 100% lines and branches, 4 survivors | same | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir, electrical | SIGNOFF FAIL: electrical, record; ir open | open |

The macro figures rest on the typical-only `fakeram_256x128` views and
its LEF, so timing through the macros, power and IR drop are estimates.
## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, pipeline, shift schedule, skew buffer, ring, resets, sizes |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, ring fields and ordering rules |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro and pin placement, regions, power grid |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, ring programming, bump sites |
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
| `make ci` | the test command: model tests, bench, coverage, mutants, flow through placement, early sign-off, floorplan, bump, scan-shift, reset X and Vt-mix checks |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make signoff` | the whole flow to GDS and views, then `signoff run` and the own checks (floorplan, scan shift, reset X, Vt mix, bumps, clock-path slew, RC correlation, views read-back) |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
