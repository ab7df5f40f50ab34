# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.0625 GHz,
with about 44,500 standard cells, eight `fakeram_256x128` macros as the
skew buffer, 128 blend lanes and a configuration ring on its own 100 MHz
clock.

![Placed layout](doc/images/placement.png)

## Status

The design is not signed off. The figures below come from the runs of
`runs/index.rst`: placement from run f4-place (commit 2cfc973), the clock
tree, routing, GDS and views from run f3-route (scripts of commit c0d971c,
build folder `build/f3`), and the bench from CI. Closed: the
specification, the reference model, the RTL, the testbench with coverage
and mutants, the constraints, and the flow through detailed routing, with
every stage margin met in run f3-route. Open: the complete sign-off run
(DRC, LVS, equivalence, gate simulation, crossings, power and IR drop have
not run), one hold miss of 0.44 ps at FF on a scan input, clock-pin slew
above 60 ps on 16 pins at TT, one endpoint outside the 30 ps correlation
bound, and `make signoff` from a clean checkout.

The targets of the specification are compared with the measured figures in
the following table.

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV, 28 ps uncertainty | +24.1 ps after detailed route with extracted parasitics (f3-route) | met in the flow; sign-off slack open |
| Stage margins | 75 / 50 / 35 / 15 ps | +75.1 / +55.7 / +39.4 / +24.1 ps (f4-place, f3-route) | met |
| Hold | 8 ps uncertainty, SS and FF | +13.2 / +0.2 ps in the flow; sign-off reads -0.44 ps at FF on scan_in[7] | open |
| Ring clock, scan shift | 10 ns | met in shift mode after routing (f3-route) | met so far |
| Throughput | 20 cycles a shift | 20 (bench run workload) | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency) | met |
| Cells | about 50,000 | 42,594 synthesized, 44,492 placed, 4,533 taps | met so far |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die, 220.32 x 146.88 um core, 52.08% | met |
| Keep-out | H/5 square at the north-east corner | 29.43 um, no cells or M1 to M4 | met (floorplan check) |
| Routing layers | M1 to M7 signals, M8 and M9 power | no overflow, no router violation, sign-off routing check passes (f3-route) | met |
| Vt mix | SLVT at most 35% | 0.88% after placement (f4-place) | met so far |
| Static IR drop | 3% per rail | bump sources written, not analysed | open |
| Scan | 16 chains with clock gating | 16 chains of 472 to 474 flops, one clock each; shift simulation passes | met at placement |
| Port budgets | 425 / 515 / 375 ps, ring 5 ns | port-register skew passes in sign-off (f3-route) | met so far |
| RC correlation | 500 worst endpoints within 30 ps, capacitance within 10% | 499 of 500 within 30 ps (worst 32.6 ps), capacitance 4.6% | open |
| Clock-pin slew | 60 ps at TT | 76 ps at TT on the worst register clock pin (f3-route) | open |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 of 12 runs, 100% lines and branches, 29 of 30 and 18 of 20 | met |
| Sign-off | SIGNOFF PASS | partial run on f3-route: slack (hold 0.44 ps) and clocks (76 ps clock-pin slew at TT) fail | open |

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
| `make signoff` | the whole flow to GDS and views, then `signoff run` (not yet run from a clean checkout) |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
