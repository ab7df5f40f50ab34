.. ============================================================================
.. speed.rst    Record of the 1.2 GHz grade, release 1.3
.. ============================================================================

==========================================
The 1.2 GHz Grade
==========================================

1 Release 1.2 at 833 ps
=======================

Release 1.3 closes the block at a ``clk`` period of 833 ps on the die,
macros, pins and testbench of release 1.2. Before any change, the final
database of run r12W (release 1.2) was timed with the constraints of
release 1.3 by ``scripts/path_classes.tcl``, one OpenROAD session a mode,
with the SS corner alone and sign-off's SS parasitics of r12W. The script
sorts every setup endpoint into a path class, by the unit of its register,
a macro pin at either end, a port at either end, or a launch and capture
on different clocks. Shift mode, at 10 ns, had no failing endpoint. The
func mode is given in the following table.

==============  =========  =======  ==========  ===========
Class           Endpoints  Failing  Worst (ps)  TNS (ps)
==============  =========  =======  ==========  ===========
Blend lanes     5,681      285      -75.4       -9,375.3
Phase tracker   225        52       -64.3       -1,453.1
Skew buffer     851        10       -60.3       -308.3
Sequencer       268        51       -56.5       -1,280.9
Ports           283        2        -34.4       -58.1
Dose mapper     279        1        -29.1       -29.1
Macro inputs    1,104      4        -27.6       -77.6
Crossings       730        2        -17.9       -35.0
Row assembler   2,186      0        +88.0       0
Configuration   698        0        +297.0      0
Ring            2,831      0        +513.9      0
Macro read      1,024      0        +572.6      0
==============  =========  =======  ==========  ===========

The worst path of each failing class was split into its parts, which are
given in the following table in ps. Launch and capture are the derated
clock latencies, late at launch and early at capture. Skew is the nominal
difference of the two clock paths after the pin where they part. OCV is
the 5% derate on those two unshared parts, and CRPR is the credit that
the timer gives back for the shared part. Repair buffers are the cells
that placement, repair and hold repair added, with their count.

=============  =====  =====  =========  ====  ======  =======  ======  ====  ====
Class          Clk-Q  Logic  Repair     Wire  Launch  Capture  Skew    OCV   CRPR
=============  =====  =====  =========  ====  ======  =======  ======  ====  ====
Blend lanes    74.1   622.7  2 / 86.1   65.4  288.6   264.5    +7.9    17.8  14.3
Phase tracker  81.7   664.4  1 / 29.0   43.2  310.3   256.8    -17.0   11.3  25.3
Skew buffer    60.1   747.9  0          14.2  308.5   251.3    -19.1   7.7   30.4
Sequencer      69.5   707.7  0          8.7   312.3   249.1    -32.1   20.8  10.3
Ports          0      111.1  3 / 100.0  40.3  301.4   251.1    -12.6   7.4   0
Dose mapper    129.7  521.6  1 / 44.5   45.6  325.9   253.4    -38.9   19.0  14.7
Macro inputs   64.4   342.0  5 / 206.6  24.9  312.5   157.6    -128.7  16.0  10.3
Crossings      80.0   671.6  1 / 36.9   45.0  none    none     none    none  none
=============  =====  =====  =========  ====  ======  =======  ======  ====  ====

Logic sets every class but the macro inputs. The phase tracker, skew
buffer and sequencer paths are 19 to 30 cells, most of them one ripple
carry chain, and the lanes' worst path starts at a group register whose
net runs 97 um from its driver to a BUFx5 (``place5841``) that takes
100 ps for 3.2 fF of load. Only 1.27% of the cells were SLVT, and the
worst paths held from none (dose mapper) to 17 (sequencer) SLVT cells.
The macro inputs lose 129 ps to the lead of the macro clock, which release
1.2 set for the macro's 50 ps hold. The crossing is the ring's holding
register into the sequencer's ``last_row``, bounded by one core period.

2 Causes and Fixes
==================

Each fix was judged at placement or global route on trials of four to
eight threads (Section 3), and the flow of commit 0d3aa7f holds all of
them. The RTL, the testbench, the floorplan and the macro, pin and
power-grid scripts are those of release 1.2.

2.1 Carry Chains
----------------

Synthesis maps with ABC's area script, which keeps the ripple carry chains
that Yosys builds for adders. The group-position adders of the phase
tracker, the row counters and comparisons of the sequencer, the row checks
of the skew buffer and the threshold compare of the dose mapper are 20 to
32 bits wide, and their chains set the worst paths of four classes. The
carry chains of these four modules are now mapped as Sklansky prefix trees
(``SYNTH_PREFIX_ADDER_MODULES`` in ``flow/config.mk``), ahead of ABC. The
area of synthesis stayed at 5,616.8 um2 (5,617.2 before), and ABC's own
delay estimate fell from 693 to 644 ps in the phase tracker and from 749
to 691 ps in the sequencer (runs s3 and r12W). The same map on the blend
lanes, the configuration and the row assembler changed neither their area
nor ABC's delay estimate (run s4). The delay script of ABC on the lanes
alone raised their area from 2,747.8 to 4,526.9 um2 (run s1), past the
area goal, and was dropped.

2.2 Long Wires
--------------

The lanes' worst path started at ``zero_upper`` of lane 0, a register
that synthesis shares among the lanes of group 0. Placement's buffering of
its loads left an INVx13 at the north end of the group driving 13 loads
spread over 97 um, and the BUFx5 at the south end (``place5841``) saw a 152 ps
edge and 50 ps of wire. The driver had been upsized at global route, which
no driver size can mend on a wire of that length. The worst data slew of
release 1.2, 278.9 ps at ``place6047/A``, was of the same kind: a BUFx6f
at the end of a 90 um net with seven loads spread over the die. Placement's
``repair_design`` now cuts every wire at 70 um (``PLACE_MAX_WIRE``), which
added about 560 buffers. On the netlist of release 1.2 it took the slack
at the end of global route from +13.6 to +16.3 ps, and that after the
placement repair from +60.9 to +51.9 ps (runs b0 and b1, in the flow's
own mode, which also times the scan enable).

2.3 Stage Sample Registers
--------------------------

The 33 registers of the stage sample were placed at the stage pins on the
south edge, while the group rows that their adders feed, the sequencer
that compares them and the configuration copy sit in the north band. The
adder and compare paths crossed 110 um of the die, and they set the worst
paths of the phase tracker and the sequencer at every stage (run r13a:
+50.0 ps at placement, +34.3 ps after the tree, +16.7 ps after global
route and -4.0 ps after detailed route). The input paths from the stage
pins had room for that distance, because hold repair had padded them with
up to 130 ps of delay cells (run b3). The placement script now holds the
sample registers in rows at the south edge of the north band, over the
abutted pairs of groups 1 and 2, while the global placer runs, and frees
them for repair and legalization. On the same netlist the first repair
reached +50.9 ps where it had reached +41.9 ps (runs p5 and r13a), and the
worst paths at placement became the stage inputs themselves.

Holding the input port buffers at their pins as well was tried and took
placement down to +52.4 ps (run p6), so it was dropped.

2.4 Worst Paths Straightened
----------------------------

After the first fixes the placement stopped at +64.1 ps against its 75 ps
margin, on the sequencer's ``overrun`` flag (run b2). The comparator ahead
of it was spread between the north band and the stage input in the south,
so its path crossed the die four times, 90 um each way. Once routed it was
31 ps slower than global route estimated, the one endpoint of 500 beyond
the correlation bound, and it left detailed route at +11.8 ps (run b3).
Placement now moves each logic cell of the 100 worst paths under the
repair target to the midpoint of its neighbours on the path, in four
passes, legalizes and repairs again. One round took run p2 from +64.1 to
+73.3 ps. Rounds go on while the last one gained, three at most: on the
placement of r13a they reached +50.4, +62.2 and +65.7 ps, and a fourth
fell back to +54.5 ps (run p3). Keeping cells that drive more than two
loads in place made the first round lose 5 ps (run p4). An incremental
global placement after repair did nothing, since the placer skips a
design whose cells are all placed (run p1). Placement repair now aims
5 ps past its margin, as the later stages do.

2.5 Vt
------

SLVT is the repair flavour, so setup repair swaps LVT cells to SLVT on the
paths that need it and keeps the footprint. At 833 ps the share rose from
1.27% to 12.6% of the cells at global route (run b3), under the 35% limit.
The worst paths of the phase tracker and the sequencer were then SLVT from
end to end, so Vt had no more to give there and the carry chains of
Section 2.1 were needed. The leakage of the standard cells at TT rose from
0.063 to 0.117 mW, by OpenROAD's report on the databases of r12W and b3,
against 1.03 mW of macro leakage. SLVT cells are faster at FF as well, so
hold paths through them shrink. The hold repair of the final database is
given in Section 4.

2.6 Clock Tree
--------------

In release 1.2 every gate, port leaf and macro tap of ``clk`` could be hung
on any net of the tree that was early enough, and the root buffer's net,
the earliest, collected them. The slew split then cut that net into
buffers twice, under a root net that also received the copies of the
split buffers below it, so most registers saw three BUFx12f stages under
the root. The root buffer's net now takes no gate, port leaf or macro tap
(``root_nets`` in ``flow/scripts/cts.tcl``). The split still cut the root
net once at 56 ps and twice more in the final pass (run b3), so the three
stages remain. The split connects each copy of a buffer to its driver's
input net, so the copies of the buffers under the root land on the root
net, whose driver has no parent to copy. The
trunk laid out by hand of the recovery record was not tried. With the
root kept free, hold at FF after global route rose from -27.0 to -3.7 ps,
and setup went from +39.9 to +36.5 ps (run b3 started from the placement
of b2), and the insertion delay, skew and
credit on the worst paths before and after are given in Section 4.

2.7 Hold at the Input Ports
---------------------------

An input delay counts from the clock pin of the register nearest the mean
arrival, and OpenSTA gives no reconvergence credit between that clock path
and the capture register's. Each input path therefore carries the derate
of two whole clock paths, about 18 ps at FF and 28 ps at SS. The resizer
puts its hold cells at the register, where they cost the setup of every
path into it: the sample registers kept -0.1 ps of hold from
``stage_valid`` because their setup from ``stage_position`` could not pay
for a cell (run b3). Global route now gives the loads of a port's first
cell that lead to registers under the hold margin one BUFx2 in RVT of
their own, where the setup through them can pay 15 ps for it. On the
tree of r13a this took hold at FF after global route from -9.4 to -1.1 ps
(run g3). The ECO's hold repair may take setup down to the 15 ps route
margin.

2.8 ECO Setup Repair
--------------------

The ECO repairs setup only where detailed route left the route margin
unmet. In r13a it had to, at -4.0 ps, and its rebuffering stopped the
build with RSZ-0074 on a net whose global route reached one of its two
pins. Setup repair in the ECO now sizes cells and swaps their Vt and adds
no buffer.

3 Trials
========

The trials were made on eight threads, with four to eight cores, from
the stages of an earlier run where their inputs were the same. The
figures are the worst setup and hold slack at the end of each stage, in
``func`` where a stage report or a timing session of the database was
made and otherwise in the flow's own mode, which also times the scan
enable (``runs/index.rst``). They are given in the following table.

======  ============================================  ==========  ========  ========  ===========
Run     Change                                        Placement   Tree      Global    Hold at FF,
                                                                            route     global route
======  ============================================  ==========  ========  ========  ===========
b0      release 1.2 flow at 833 ps                    +60.9       +35.7     +13.6     -9.7
b1      b0, wires cut at 70 um                        +51.9       +29.9     +16.3     -7.5
b2      b1, Sklansky carry chains                     +64.1       +43.0     +39.9     -27.0
b3      b2's placement, root net kept free                        +49.6     +40.1     -3.7
p2      b3's inputs, worst paths straightened         +73.3
r13a    commit 188c390, clean build                   +50.0       +34.3     +16.7     -9.4
p3      r13a's inputs, straightening in rounds        +59.3
p4      p3, cells of more than two loads kept         +36.9
g3      r13a's tree, port hold on the failing loads                         +16.7     -1.1
p5      r13a's inputs, stage sample registers north   +72.6       +42.8     +40.1     +6.0
p6      p5, port buffers held at their pins           +52.4
======  ============================================  ==========  ========  ========  ===========

Run b3 went on to the final database: +10.0 ps of setup and -0.1 ps of
hold at FF, with the sequencer's ``overrun`` flag 31 ps slower once routed
than global route estimated. Run r13a stopped in its ECO stage (Section
2.8). Run p4 lost 5 ps in its first round and was stopped there. Runs s1 to s4 were
synthesis alone (Section 2.1).

2.9 Scan Reorder and the Chain Tails
------------------------------------

The first complete sign-off of this flow (trial p5 at commit b271ca0)
failed equivalence on ``hold_fields[192]`` and ``u_ring.ring_body[191]``
and every gate-level bench run. The scan reorder after the tree finds
the pin that takes the last flop of each chain to ``scan_out`` by walking
back through buffers, and it moved that pin to the new last flop. On one
chain the walk passed ``wire11125``, a long-wire buffer that placement had
put on ``ring_body[192]``'s output for both its logic and its scan link,
so the logic of ``ring_body[192]`` was moved onto ``ring_body[94]``. The
walk now stops at the first buffer whose net also feeds other loads, and
the tail pin is the last one that a buffer of the chain alone drives.
Release 1.2 had no such shared buffer on a chain tail. The same sign-off
also read 60.2 ps at three clock pins of a BUFx8 leaf at TT, over the
60 ps of the constraints, so the ECO now gives each tree buffer whose pins
pass 55 ps at SS the next wider clock buffer. The cell area was 6,814.6
um2, over the 6,800 um2 goal, so global route now sizes down the cells of
paths above its setup target (``repair_timing -recover_power``) and
repairs hold after it.

4 First Release Run
===================

Run r13c is ``make signoff THREADS=8`` of commit 0d3aa7f in a build folder
that held the stages of trial p5 up to placement, whose inputs that commit
does not change (the scan reorder, the ECO and global route changed after
p5). Its stage figures in ``func`` at SS are given in the following
table, from the stage reports.

==============  ======  ==========  ==========  ==========  ==============
Stage           Margin  Setup       Hold at SS  Hold at FF  State
==============  ======  ==========  ==========  ==========  ==============
Placement       75 ps   +72.6 ps    -0.0 ps     -14.8 ps    missed, 2.4 ps
Clock tree      50 ps   +42.7 ps    +1.1 ps     +0.7 ps     missed, 7.3 ps
Global route    35 ps   +40.1 ps    +20.9 ps    +6.0 ps     met
Detailed route  15 ps   +13.2 ps    +15.9 ps    +1.6 ps     missed, 1.8 ps
ECO and finish          +25.9 ps    +22.1 ps    +4.5 ps
==============  ======  ==========  ==========  ==========  ==============

The tree stage loses about 30 ps on the stage-input paths, because their
input delay counts from the reference register's clock with the whole
derate of both clock paths, and the placement stage sees ideal clocks.
Detailed route left one stage-input endpoint,
``u_phase.group_position[10]``, at +13.2 ps, and the next at +32.5 ps.
The ECO upsized one clock leaf for slew (68.3 ps at SS) and sized cells
for setup, which took the worst endpoint to +25.9 ps.

The worst path of each class on the final database, timed as in Section 1
with sign-off's SS parasitics of r13c, is given in the following tables.
No endpoint fails.

==============  =========  =======  ==========
Class           Endpoints  Failing  Worst (ps)
==============  =========  =======  ==========
Ports           283        0        +25.8
Dose mapper     280        0        +33.9
Blend lanes     5,683      0        +34.7
Skew buffer     850        0        +39.2
Macro inputs    1,104      0        +43.6
Phase tracker   225        0        +56.0
Sequencer       269        0        +89.4
Row assembler   2,183      0        +116.7
Crossings       730        0        +170.0
==============  =========  =======  ==========

=============  =====  =====  =========  ====  ======  =======  ======  ====  ====
Class          Clk-Q  Logic  Repair     Wire  Launch  Capture  Skew    OCV   CRPR
=============  =====  =====  =========  ====  ======  =======  ======  ====  ====
Ports          0      64.3   2 / 88.7   47.3  294.0   253.2    -10.3   19.8  0
Dose mapper    73.2   540.4  2 / 64.0   20.2  304.2   243.0    -29.0   16.8  15.4
Blend lanes    55.5   525.9  3 / 88.5   47.7  298.9   248.6    -16.2   14.2  19.8
Skew buffer    50.3   537.9  3 / 81.2   28.6  309.2   249.7    -28.5   20.3  10.7
Macro inputs   63.7   387.9  3 / 103.5  38.8  297.4   169.3    -101.9  15.5  10.7
Phase tracker  117.1  566.4  0          8.8   306.9   253.3    -22.5   20.4  10.7
Sequencer      125.2  453.3  4 / 94.9   7.5   298.5   265.6    -1.5    20.7  10.7
=============  =====  =====  =========  ====  ======  =======  ======  ====  ====

Against release 1.2 at 833 ps, the clock tree gave no more shared path:
the worst paths still part at the root buffer or one of the first split
buffers. The credit on them is up to 19.8 ps (30.4 ps before), and the
derate on their unshared part 14.2 to 20.7 ps (7.4 to 20.8 ps before).
The launch latency at SS on these paths is 294.0 to 309.2 ps, against
288.6 to 325.9 ps before.

The record of the release is run r13d, ``signoff run --record`` of commit
99016dd on a copy of r13c's build folder: SIGNOFF OPEN, 26 checks passed
and the goals open on the cell area, setup +25.8 ps, hold +5.1 ps at FF,
69.65 mW at TT on the workload at 833 ps, IR drop 2.34%. Before the
record, the same command with ``design.json`` at 833 ps found that the
locked bench cannot run ``reset_ring`` at that period, because the test
needs a shift longer than two ring cycles. Every other bench and
gate-level run passed there. The bench therefore runs at the 941 ps of
``design.json``, and the power workload at 833 ps through
``power.workload``.

5 Open Items of the First Release Run
====================================

The following items were open after run r13c. Section 6 closes all but
the placement margin.

=====================  ============================================  ==========================================
Item                   Figure on r13c                                Cause
=====================  ============================================  ==========================================
Cell area goal         6,813.7 um2 of 6,800                          4,283 repair buffers at 833 ps against
                                                                     2,009 at 941 ps
Stage margins          +72.6, +42.7 and +13.2 ps against 75, 50      stage-input paths of 120 um lose about
                       and 15 ps; global route met                   30 ps at the tree without reconvergence
                                                                     credit
RC correlation         2 of 500 beyond 30 ps, largest 35.6 ps        the same stage-input paths, routed slower
                                                                     than estimated
=====================  ============================================  ==========================================

The stage-input class cannot be closed by placement, sizing, Vt or the
clock tree in this flow. With the sample registers at the stage pins the
adder and compare paths to the north band failed (r13a: -4.0 ps after
detailed route), and with the registers in the north band the input paths
carry the distance (r13c). A register stage on the stage inputs, which
the latency budget allows (8 of 9 cycles), would cut that path in two,
but it changes the RTL and was not made. Area recovery by
``repair_timing -recover_power`` took 20 ps of setup for 49 um2 and was
taken out. A trunk laid out by hand was not tried. The data slew of
release 1.2's ``place6047/A`` no longer exists as such, and no data pin
is over its Liberty limit, but the worst data slew of r13c was not read.

6 Stage-Input Lag, Stage Port Buffers and Area Recovery
=======================================================

6.1 Causes
----------

The path classes of r13c were read again after the tree (placement
parasitics of ``5_cts.odb``) and after detailed route (the stage report's
parasitics of ``7_route.odb``), with ``scripts/path_classes.tcl``. The
worst class at both stages was the stage inputs, from ``stage_valid`` and
``stage_position`` at the south pins to the 33 stage sample registers in
the north band, as given in the following table.

==============  ===========  ==============  ===========================
Stage           Stage input  Next class      Paths out of the sample
                class                        registers (phase, sequencer)
==============  ===========  ==============  ===========================
Clock tree      +43.9 ps     +55.1 ps        +75.4 and +101.9 ps
Detailed route  +12.8 ps     +33.9 ps        +56.0 and +89.4 ps
==============  ===========  ==============  ===========================

The input paths carry the 120 um from the pins and the derate of two
whole clock paths (Section 2.7), while the adder and compare paths out of
the same registers had 20 to 60 ps more. Their worst path at detailed
route started at ``stage_position[10]``, whose port buffer, a BUFx2, drove
about 75 um of M4 and M5 in the bus of 33 parallel stage wires. Extracted,
that net carried 19.1 fF against 11.6 fF at its global-route estimate, and
the BUFx2 read 128 ps of slew where 77 ps had been estimated, so the path
was 36 ps slower routed than estimated: the largest difference of the RC
correlation (35.6 ps at ``u_phase.group_position[10]``). The second
endpoint beyond the bound, ``entry_bits[35]``, was 32.8 ps faster routed
than estimated.

The cell area of r13c, 6,813.7 um2, was 13.7 um2 over the goal. Of its
buffers with a setup slack above 300 ps at SS in the final database, 484
were placement buffers (47.0 um2), 310 fanout buffers (43.7 um2) and 260
long-wire buffers (36.5 um2); each kept the size that a repair had given
it for a slew or a wire while a later repair took its path far past the
margins.

6.2 The Register Stage Left Out
-------------------------------

The plan allows the spare latency cycle to be spent once where layout
needs it, and a register at the stage pins would have cut the input paths
in two. The locked bench rules it out: its reference model takes the
stage sample at the edge after ``stage_valid`` and starts a due shift at
the edge after that (``clk_edge`` of ``tb/canoas_tdl_tb.sv``), and it
compares every entry row in its own cycle, so one more register before
the sample would fail every run of the bench. The RTL was left unchanged.

6.3 Fixes
---------

- **Lag of the stage sample registers.** The 33 registers get a clock
  leaf of their own in the tree stage, which the port leaf balancing
  hangs ``FLOW_STAGE_SAMPLE_LAG`` = 15 ps after the free registers at SS,
  and placement sees the same 15 ps as ideal latency on their clock pins
  (``planned_skew`` in ``flow/scripts/setup.tcl``), so that it does not
  spend repair on a lag that the tree will give. On r13c's placement the
  leaf alone took the tree stage from +42.7 to +49.2 ps, with the sample
  registers 15.2 ps after the free registers (trial s6a), and global
  route ended at +36.1 ps.
- **Stage port buffers.** ``buffer_ports`` gives each port a BUFx2. The 33
  stage port buffers are now BUFx6f, whose delay depends less on the
  coupling of the bus.
- **Area recovery at global route.** After setup repair, every cell with
  150 ps of setup or more at SS (``GRT_RECOVERY_SLACK``), in the flow's
  mode, which also times the scan enable, is given the next smaller cell
  of its function and Vt for as long as its slack stays at 150 ps and no
  load of its net sees more than the 96 ps of the slow-net rule
  (``flow/scripts/area_recovery.tcl``). Drivers of the macro inputs and
  cells with no constrained path, the clock paths among them, are left
  alone. ``replace_cell`` drops the parasitics of the cell's nets, which
  a first version did not estimate again: on r13c's global-route
  database the nets read no wire and hold at FF fell from +6.0 to
  -26.4 ps. Each resized cell's nets are now estimated again before they
  are timed, and on the same database the step recovered 58.3 um2 in
  3,590 size steps, with +38.9 ps of setup and +6.0 ps of hold at FF
  after a full estimate, against +38.6 and +6.0 ps before.
- **Period as a variable of the mode.** ``constraints/clocks.sdc`` takes
  the functional period from ``CORE_PERIOD_PS``, which
  ``signoff/canoas_tdl.toml`` passes to the func mode from its
  ``core_period_ps`` entry (833 by default), and the power workload's
  period from ``workload_period_ns``.

6.4 Runs r13e and r13f
----------------------

Run r13e is ``make signoff THREADS=8`` of commit 593ab5e in a clean
checkout with an empty build folder. Every own check passed, and
sign-off passed every check but goals, which failed only because the
pending row of the cell area goal had nothing left under it. Commit
3f27b42 removed that row and the correlation row, and commit c0cf06c
gave the sign-off configuration the name variable of the run at 941 ps;
neither changed an input of the flow. Runs r13f and r13g are
``make signoff THREADS=8`` of commits 3f27b42 and c0cf06c, each in a
clean checkout with an empty build folder, and both ended with SIGNOFF
PASS and every own check passing. ``scripts/compare_builds.sh`` found the
netlists, DEFs, route guides, GDS shapes and stage reports of r13e and
r13f equal; the databases from placement on differ in 35 bytes of the
same length, which were not identified. Run r13g is the release build.
The stage figures of r13e, which r13f and r13g repeat, are given in the
following table in ``func`` at SS, from the stage reports.

==============  ======  ==========  ==========  ==========  ==============
Stage           Margin  Setup       Hold at SS  Hold at FF  State
==============  ======  ==========  ==========  ==========  ==============
Placement       75 ps   +74.9 ps    -0.1 ps     -14.7 ps    missed, 0.1 ps
Clock tree      50 ps   +54.8 ps    +6.0 ps     +0.1 ps     met
Global route    35 ps   +40.1 ps    +15.5 ps    +5.8 ps     met
Detailed route  15 ps   +27.7 ps    +16.2 ps    +1.6 ps     met
ECO and finish          +27.7 ps    +16.2 ps    +4.2 ps
==============  ======  ==========  ==========  ==========  ==============

The stage inputs stayed the worst class at placement, where repair
stopped at +74.9 ps against its 80 ps target with the planned 15 ps
included; on r13c's placement, without the lag, it had stopped at
+72.6 ps. The tree script hangs the new leaf on the leaf net of the first
sample register, and neither the port leaf balancing nor the last balance
of the sample leaf to within 3 ps moved it ("stage sample leaf pass 1 on
clk moved 0"), so the registers arrive 39.0 ps after the free registers
at SS and 21.3 ps at FF (``cts.rpt``), 24 ps more than placement
planned. Sign-off's port-register skew of ``clk``,
38.3 ps at SS against its bound of 41.65 ps, is set by
``sample_row[0]``. The tree's hold repair found 266 endpoints, the worst
-81.0 ps at ``u_ring.ring_body[704]``, and placed 169 buffers (93 in
r13c), and the final database holds 410 hold buffers, within the 500 of
the job. Which of them the lag caused was not analysed. Area recovery
sized down 1,188 cells in 2,323 steps for 39.4 um2.

The figures of r13e against r13c are given in the following table, from
the stage reports, the own checks and sign-off's report.

===============================  ====================  ====================
Figure                           r13c and r13d         r13e
===============================  ====================  ====================
Setup, sign-off                  +25.8 ps              +28.3 ps
Hold at FF, sign-off             +5.1 ps               +4.2 ps
Cell area                        6,813.7 um2           6,773.2 um2
Placed cells                     47,854                47,841
Repair buffers                   4,283, 442.2 um2      4,098, 395.7 um2
Hold buffers                     193                   410
SLVT                             14.35%                14.04%
Power at TT, 833 ps workload     69.65 mW              69.48 mW
IR drop                          2.34%                 2.34%
RC correlation, beyond 30 ps     2 of 500 (35.6 ps)    0 of 500 (26.0 ps)
Capacitance, estimate against    5.9%                  6.7%
extraction
Port-register skew, SS           23.9 ps               38.3 ps
Clock-path slew, own check, SS   57.0 ps               52.9 ps
===============================  ====================  ====================

The worst path of each class on the final database of r13e, timed as in
Section 4, is given in the following tables. No endpoint fails.

==============  =========  =======  ==========
Class           Endpoints  Failing  Worst (ps)
==============  =========  =======  ==========
Ports           283        0        +28.3
Dose mapper     280        0        +28.8
Blend lanes     5,683      0        +36.3
Macro inputs    1,104      0        +42.0
Skew buffer     850        0        +45.1
Phase tracker   225        0        +50.5
Sequencer       269        0        +53.7
Row assembler   2,183      0        +121.8
Crossings       730        0        +177.5
==============  =========  =======  ==========

=============  =====  =====  =========  ====  ======  =======  ======  ====  ====
Class          Clk-Q  Logic  Repair     Wire  Launch  Capture  Skew    OCV   CRPR
=============  =====  =====  =========  ====  ======  =======  ======  ====  ====
Ports          0      126.8  2 / 67.5   37.7  287.9   281.4    +25.5   21.1  0
Dose mapper    58.0   558.1  2 / 52.0   20.9  311.1   241.1    -39.0   20.1  10.9
Blend lanes    51.3   525.5  4 / 99.4   46.1  291.9   246.1    -11.2   13.2  21.4
Macro inputs   63.8   202.5  7 / 237.3  87.5  294.9   162.1    -106.8  15.1  10.9
Skew buffer    54.0   502.1  6 / 128.4  20.4  290.0   238.2    -22.0   18.9  10.9
Phase tracker  58.4   471.7  4 / 97.3   38.1  327.5   250.2    -45.0   21.3  10.9
Sequencer      63.8   612.5  0          10.2  294.9   241.2    -23.5   19.3  10.9
=============  =====  =====  =========  ====  ======  =======  ======  ====  ====

The stage inputs gain the lag as skew (+25.5 ps) and the phase tracker
loses it at launch (327.5 ps), which leaves the two within 23 ps of each
other.

6.5 The Layout at 941 ps
------------------------

Run r13i is ``signoff run --record -D grade=-941 -D core_period_ps=941
-D workload_period_ns=0.941`` on the build of r13g: the final layout of
release 1.3 with the functional period and the power workload at the
941 ps of the 1.0625 GHz grade, recorded under ``canoas_tdl-941``. Every
check passed but the goals, whose only failing item is the period goal of
release 1.3 (0.941 ns against at most 0.834 ns). Its figures are given
beside release 1.2's in the following table.

=================================  ==================  ==================
Figure at 941 ps                   Release 1.2 (r12W)  1.3 layout (r13i)
=================================  ==================  ==================
Setup, sign-off                    +32.6 ps            +136.3 ps
Hold at FF, sign-off               +4.3 ps             +4.2 ps
Power at TT, workload at 941 ps    64.94 mW            65.19 mW
Static IR drop                     2.18% (15.3 mV)     2.20% (15.4 mV)
Cell area                          6,604.3 um2         6,773.2 um2
=================================  ==================  ==================
