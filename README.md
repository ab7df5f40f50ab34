# Canoas-TDL

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. In each shift it takes one 512-bit image
row of 4-bit gray pixels and emits 16 entry rows of 128 on/off bits, so
that every pixel builds up its dose over 16 row segments in step with the
stage. The block is one flat level, `canoas_tdl`, on ASAP7 at 1.0625 GHz,
with about 45,000 standard cells, eight `fakeram_256x128` macros as the
skew buffer, 128 blend lanes and a configuration ring on its own 100 MHz
clock.

![Placed layout](doc/images/placement.png)

## Status

The design is not signed off. The figures below come from commit dee4466
(runs flow-place and the CI run of that commit); `runs/index.rst` lists the
runs. The RTL, testbench, constraints and the flow through placement are
closed for the trial netlist. The clock trees, routing, GDS and the
complete sign-off run are open.

The targets of the specification are compared with the measured figures in
the following table.

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV, 28 ps uncertainty | +75.5 ps worst setup slack after placement (estimate) | placement only |
| Ring clock, scan shift | 10 ns | +4,791 ps in shift mode after placement | placement only |
| Throughput | 20 cycles a shift | 20 (bench run workload) | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency) | met |
| Cells | about 50,000 | 42,594 synthesized, 45,038 placed, 4,533 taps | met so far |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die, 220.32 x 146.88 um core, 52.08% | met |
| Keep-out | H/5 square at the north-east corner | 29.43 um, no cells or M1 to M4 | met (floorplan check) |
| Routing layers | M1 to M7 signals, M8 and M9 power | set in the flow | open until routed |
| Vt mix | SLVT at most 35% | open | open |
| Static IR drop | 3% per rail | open | open |
| Scan | 16 chains with clock gating | flops swapped, chains not stitched | open |
| Port budgets | 425 / 515 / 375 ps, ring 5 ns | in the SDC, early sign-off passes | open until routed |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 of 12 runs, 100% lines and branches, 29 of 30 and 18 of 20 | met |
| Sign-off | SIGNOFF PASS | not run on a routed layout | open |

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
| `make ci` | the test command: model tests, bench, mutants, flow through placement, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make signoff` | the whole flow to GDS and views, then `signoff run` and the project's own checks |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
