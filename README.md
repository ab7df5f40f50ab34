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

The design is not signed off. The figures below come from the release
build: a clean checkout at commit e4ab4e8 with an empty build folder, on
eight threads, through detailed route, continued in the same folder at
commit 9f3846c for the ECO stage and the stages after it (only their
scripts had changed), and judged by `signoff run --record` at 9f3846c
(`runs/signoff.rst`). That run ended in SIGNOFF FAIL with 26 checks
passed. The two failing checks are on the pending list: static IR drop
(4.28% on VDD and 7.25% on VSS against 3%) and electrical (four data pins
over the Liberty slew limit at SS). The clock-tree and detailed-route
stage margins are missed. A second `make signoff` from the same checkout
at commit 34845ad was still rebuilding when these figures were written,
so the RC correlation has not been judged on this layout.

Closed: the specification, the reference model, the RTL, the testbench
with coverage and mutants, the constraints, the flow to GDS and views with
an ECO stage, setup and hold in both modes at every corner, clock-pin and
clock-path slew, DRC, LVS, equivalence, gate simulation, crossings and
power. Open: IR drop, four data-pin slews, two stage margins and the
correlation record.

The targets of the specification are compared with the measured figures in
the following table.

| Target | Limit | Measured (release build) | State |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV, 28 ps uncertainty | setup +2.0 ps in sign-off, both modes, every corner | met |
| Hold | 8 ps uncertainty, SS and FF | +3.0 ps (FF) in sign-off | met |
| Stage margins | 75 / 50 / 35 / 15 ps | +75.0 / +46.4 / +38.4 / +2.0 ps at placement, clock tree, global route, detailed route | open (clock tree, detailed route) |
| Ring clock, scan shift | 10 ns | met in shift mode, every corner | met |
| Throughput | 20 cycles a shift | 20 (bench run workload) | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency) | met |
| Cells | about 50,000 | 42,586 synthesized, 47,119 placed without taps and fill | met |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die (33,319 um2), 220.32 x 146.88 um core, 52.08% | met |
| Keep-out | H/5 square at the north-east corner | no cells and no M1 to M4 shapes inside (floorplan check on the final database) | met |
| Routing layers | M1 to M7 signals, M8 and M9 power | no overflow, no router violation, routing check passes | met |
| Vt mix | SLVT at most 35% | 1.75% of 47,119 cells | met |
| Static IR drop | 3% per rail, 3.5 mW per macro | VDD 4.28% (30 mV), VSS 7.25% (50.8 mV) | open |
| Scan | 16 chains with clock gating | 16 chains of 472 to 474 flops, shift simulation of the final netlist passes | met |
| Port budgets | 425 / 515 / 375 ps, ring 5 ns | slack met; port-register skew 34.6 ps against 47 ps | met |
| RC correlation | 500 worst endpoints within 30 ps, capacitance within 10% | not judged on this layout; run f3-route: worst 32.6 ps, capacitance 4.6% | open |
| Clock-pin slew | 60 ps at TT | 41.4 ps at TT (sign-off) | met |
| Clock-path slew (SDC) | 60 ps at every corner | 58.1 ps worst of 9,037 pins, SS (own check) | met |
| Data slew | Liberty 320 ps | 375.9 ps on 4 pins at SS | open |
| Power | reported | 67.1 mW at TT on the workload, 52.0 mW of it in the macros | estimate |
| DRC, LVS | kit deck, no new class of error | 0 violations on 69 of 345 windows, LVS trace passes | met |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 of 12 runs, 100% lines and branches, mutants pass with 4 survivors | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir, electrical | open |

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
| `make signoff` | the whole flow to GDS and views, then `signoff run` and the own checks (floorplan, scan shift, reset X, Vt mix, bumps, clock-path slew, RC correlation) |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
