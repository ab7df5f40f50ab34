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

The design is not signed off. The figures below come from commit 698cbe6
and the runs of `runs/index.rst` (flow-place, f4-place, flow-cts and the
f3 trials), and from the CI run of commit dee4466 for the bench. Closed:
the specification, the reference model, the RTL, the testbench with
coverage and mutants, the constraints, and the flow through placement with
16 stitched scan chains. Open: the clock tree misses its stage margin in
the committed flow, detailed routing had not converged, and finish, GDS,
hand-off views, the clock-slew check, the RC correlation, `make signoff`
and the complete sign-off run have not run.

The targets of the specification are compared with the measured figures in
the following table.

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV, 28 ps uncertainty | +75.1 ps after placement, +40.9 ps after the clock tree (estimates) | open: clock tree misses its 50 ps margin |
| Stage margins | 75 / 50 / 35 / 15 ps | placement met; clock tree -9.1 ps (flow-cts); global route -0.7 ps (f3-grt trial) | open |
| Hold | 8 ps uncertainty, SS and FF | -40.5 ps at FF after the clock tree (flow-cts) | open |
| Ring clock, scan shift | 10 ns | +4,335 ps in shift mode after the clock tree | met so far |
| Throughput | 20 cycles a shift | 20 (bench run workload) | met |
| Sample-to-entry-row latency | 9 cycles | 8 (bench run latency) | met |
| Cells | about 50,000 | 42,594 synthesized, 44,492 placed, 4,533 taps | met so far |
| Outline | 1.5:1 at 52% starting utilization | 223.56 x 149.04 um die, 220.32 x 146.88 um core, 52.08% | met |
| Keep-out | H/5 square at the north-east corner | 29.43 um, no cells or M1 to M4 | met (floorplan check) |
| Routing layers | M1 to M7 signals, M8 and M9 power | set in the flow | open until routed |
| Vt mix | SLVT at most 35% | 0.88% after placement (f4-place) | met so far |
| Static IR drop | 3% per rail | bump sources written, not analysed | open |
| Scan | 16 chains with clock gating | 16 chains of 472 to 474 flops, one clock each; shift simulation passes | met at placement |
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
| `make ci` | the test command: model tests, bench, coverage, mutants, flow through placement, early sign-off, floorplan, bump, scan-shift, reset X and Vt-mix checks |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make signoff` | the whole flow to GDS and views, then `signoff run` (its stages after placement have not yet run to the end) |

`build/` holds every result and is not part of the repository. A stage is
redone when the content of one of its inputs changes.
