.. ============================================================================
.. signoff.rst    Record of the complete sign-off runs
.. ============================================================================

==========================================
Sign-off Runs
==========================================

1 First Complete Run
====================

``signoff run signoff/canoas_tdl.toml -D build=build/f3 -j 6`` judged the
routed database of run f3-route (scripts of commit c0d971c) with every
check, in ``func`` and ``shift`` at SS, TT and FF. It took 14 minutes and
ended in SIGNOFF FAIL with 23 checks passed. Lock, design, bench,
coverage, mutants, size, equivalence, RTL match, structure, crossings,
placement, macros, grid, routing, DRC, LVS, corners, parasitics,
electrical, SDC, constrained, exceptions and goals passed. The failures
were the following::

    ERROR gatesim      0 of 2 items passed, 86 s
            error synth/build: the synth netlist lacks the RTL's ports pixel_data, stage_position, entry_segment, entry_row, scan_in and 1 more
    ERROR power        0 of 1 items passed, 141 s
    ERROR ir           0 of 1 items passed, 141 s
    FAIL  slack        40 of 42 items passed, 143 s
            fail hold/func/FF: -0.00044 ns (at least 0), scan_in[7] to gen_group[3].u_group.u_buffer.segment_row[12]$_DFFE_PP_/SI
    FAIL  clocks       14 of 16 items passed, 391 s
            fail slew/func/TT: 76.044 ps (at most 60), gen_group[2].u_group.even_word[18]$_DFF_P_/CLK; 1 of 7565 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for canoas_tdl: run once with --record, and commit it

DRC ran the kit's deck on 69 of the die's 345 windows and found nothing
beyond the 35,032 markers of the 14 rules that stock blocks also break.
LVS traced the metal and vias of the GDS to the cells' pins, with the
macros as black boxes, because the kit has no LVS deck. Equivalence and
the RTL match compared with ``scan_en`` at 0. Three mutants survived (the
shift-timer reset constant, ``next_room`` stuck at 0 and the request
synchronizer's reset stuck at 1), with 96.7% and 90% caught.

2 Cause and Fix
===============

**Bus ports.** Synthesis ended with ``splitnets -ports``, so both
netlists declared ``pixel_data[0]`` and the like as separate ports, and
the gate simulation, power and IR checks could not bind the bench. The
ports now stay buses. Gate simulation of the new synthesized netlist then
passed 12 of its 13 items on its own, the 13th being the final netlist,
which did not yet exist.

**Clock-path slew.** The tree builder buffers against the Liberty slew
limit of 320 ps. Its upper nets drove 11 to 17 leaf buffers across up to
200 um, and their far pins reached 165 ps at SS, although only one
register clock pin exceeded sign-off's 60 ps at TT. The SDC now limits
the whole clock path to 60 ps, and the clock-tree script splits each tree
net whose pins exceed 45 ps in the estimate (``cts.rst``).

**Hold at FF.** The flow read +0.2 ps at FF where sign-off, with one
corner loaded, read -0.44 ps. A new stage, ``eco.tcl``, extracts the routed
database, repairs hold with a 4 ps margin in ``func`` and in the flow's
own mode, and reroutes the nets of the changed cells. On the database of
run f3-route it inserted two hold buffers and took the worst FF hold from
+0.16 ps to +4.1 ps in the estimate of the repair.

**Record.** ``runs/signoff.csv`` is written by ``signoff run --record``
on the release build and committed with it.

3 Release Trials
================

The release build runs ``make place cts grt route finish views`` on eight
threads in a clean checkout with an empty build folder, and then
``make signoff`` there. Two trials were stopped before routing.

**Commit b685af8.** Global route read +24.8 ps against its 35 ps margin.
Repair had reached +40.4 ps, and the worst path after the incremental
route ran from ``pixel_data[33]`` through four HB4xp67 hold buffers
(about 450 ps at SS) into ``u_assembler.port_data[33]``, whose clock came
41 ps after the mean. The tree report showed 6,112 registers on clk
against 6,141, and port registers from minus infinity to +88.6 ps: a port
leaf had been moved onto a net that the slew split had hung below it,
which formed a loop and cut 29 registers off the clock. A leaf may no
longer join a net below itself, and the script stops when the trees reach
fewer registers than were built.

**Commit b425d5e.** Every register was clocked, but the port registers of
clk lay up to 115.4 ps after the free mean at SS and hold at FF was
-24.3 ps after the tree. The worst port leaves, ``clkbuf_leaf_143_clk``
and ``clkbuf_leaf_22_clk``, hung below another leaf,
``clkbuf_leaf_19_clk``. The port leaves now keep the reach of 80 um and
every candidate net, as in run f3-cts, and only the clock gates take the
slew filter and one move a net.

**Commit e4ab4e8.** This build met the placement and global-route
margins (+75.0 and +38.4 ps) and missed those of the clock tree (+46.4
against 50 ps) and detailed route (+2.0 against 15 ps). The worst path
after detailed route ran from ``sample_row[2]`` to
``gen_group[2].u_group.group_phase[0]``, whose clock arrived 77 ps before
the launch clock (272.0 against 349.3 ps at SS). The ECO stage then
swapped the pins of one cell and added two hold buffers, but recorded the
cell as unchanged, so the router kept the old wires of the swapped nets
and stopped::

    [ERROR DRT-0206] checkConnectivity error.

The ECO stage now records the net of every pin (commit ed38801). Run
again at ed38801 in the same folder, it rerouted 15 nets of five changed
cells and stopped on the same check, now with breaks on nets that it had
not touched::

    Error: checkConnectivity break, net _00011_
    INSTTERM: (INST/CELL/TERM/NET) _68916_ AND2x2_ASAP7_75t_L Y _00011_

The stage had extracted parasitics in its own session before the repair,
and extraction drops the router's patches from the wires in memory. It now
reads the SPEF that ``route.tcl`` wrote and extracts only after the final
write (commit 9f3846c). The build went on in the same folder at 9f3846c,
where only the ECO stage and the stages after it had changed inputs and
ran again.

4 Release Build
===============

``signoff run signoff/canoas_tdl.toml -j 8 --record`` judged the release
build at commit 9f3846c in 12 minutes. The verdict line and the failing
items::

    FAIL  electrical   11 of 13 items passed, 115 s
            fail slew/func/SS: 4 pins over; worst place5993/A 0.3759 ns (at most 0.32), gen_group[1].u_group.odd_write_data[52]$_DFF_P_/D 0.36 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 454 s
            fail drop/VDD: 4.2803 % (at most 3), 30 mV at gen_group[3].u_group.u_buffer.u_odd.macro (213.56, 74.304)
            fail drop/VSS: 7.2549 % (at most 3), 50.8 mV at gen_group[0].u_group.u_buffer.u_even.macro (13.652, 74.304)
    SIGNOFF FAIL canoas_tdl (not signed off): 26 passed; failed: ir, electrical

Slack passed all 42 items, with setup +1.99 ps and hold +2.98 ps. Clocks
passed all 16, with 41.4 ps of clock-pin slew at TT and 34.6 ps of
port-register skew. Power passed with 100% of 157,280 pins annotated by
the workload, and gave 67.1 mW at TT, of which 52.0 mW lie in the macros
(Liberty and the 3.5 mW a macro of the specification), 5.5 mW in the
clock and 1.1 mW in leakage. DRC found no violation on 69 of the 345
windows beyond the 35,000 markers of rules that stock blocks also break.
Mutants passed with four survivors, the one new against Section 1 being
the core reset stuck at 1 in ``tdl_row_assembler``.

The own checks ran on the same final database, one script at a time from
the shell, and passed: the floorplan check (keep-out free of cells and of
M1 to M4 shapes, densities 28.6% to 51.5%), the scan shift simulation
(16 chains, 538 shift cycles), the Vt mix (SLVT 1.75% of 47,119 cells) and
the clock-path slew check, whose worst pins are given in the following
table.

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    58.1 ps     55.6 ps     56.4 ps
shift   58.1 ps     55.6 ps     56.4 ps
======  ==========  ==========  ==========

The worst pin is ``clkbuf_leaf_139_clk/A``, and none of the 9,037 clock
pins is over 60 ps. The RC correlation did not run on this build. Its
checks were first started through ``make`` with four threads, and the
thread count is an input of every stage, so that make began to rebuild
the stages from the floorplan. The runs were stopped, the final database
and its reports were kept, and the intermediate databases, the global
route among them, are no longer those of the final layout. A second
``make signoff`` at commit 34845ad rebuilds the level on eight threads.

5 Failed and Unchecked
======================

The IR drop misses its limit on both rails, most on VSS beside the west
macro column. The grid and the bump sites have not been reworked, and no
change to the grid was tried. The four data pins over 320 ps at SS have no
repair after detailed route, because the ECO stage repairs only timing.
The ECO stage's own report of the slack after its route mixes the flow's
mode with ``func`` in one session (-1.4 ps) and is not a sign-off figure;
the fresh stage report on the final database reads +2.0 ps. The clock-tree
margin was lost in hold repair after the tree, and the detailed-route
margin to the skew between ``sample_row`` and ``group_phase``, which the
slew splits added. RC correlation is not judged on this layout.

6 make signoff
==============

``make signoff THREADS=8`` at commit 34845ad ran in the checkout of the
release build. The thread count of the stopped checks had changed every
stage's inputs, so it rebuilt the level from the floorplan. The placed
database came out equal to the release build's, and the clock tree did
not, so the later figures differ. The ECO stage read +21.3 ps of setup
before its repair, added two hold buffers and rerouted three nets with no
router violation. The command's verdict::

    FAIL  electrical   9 of 15 items passed, 101 s
            fail slew/func/FF: 15 pins over; worst place5646/A 0.3391 ns (at most 0.32), _48830_/A1 0.3385 ns (at most 0.32)
            fail pending/slew/func/SS: nothing fails under the pending row canoas_tdl:electrical:slew/func/SS: remove the row
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.021279, recorded as 0.001986 (within 0.0188)
    SIGNOFF FAIL canoas_tdl (not signed off): 26 passed; failed: electrical, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Slack passed with setup +21.3 ps and hold +3.9 ps, clocks with 40.3 ps of
clock-pin slew and 45.5 ps of port-register skew against 47 ps, and IR
drop stayed open at 4.28% and 7.27%. The own checks then gave::

    check_floorplan: PASS
    SCAN SHIFT PASS: 16 chains, 538 shift cycles
    XCHECK PASS: control outputs known in 392 core samples and 5 ring_out bits
    check_vt_mix: PASS, SLVT 1.79% of 47310 cells, limit 35%
    check_clock_slew: FAIL
    correlate: FAIL
    make signoff: failed: signoff clock-slew correlation

Five clock-path pins exceed 60 ps, the worst ``clkbuf_leaf_19_clk/A`` at
111.3 ps at SS, a port leaf that the tree script moves without the slew
filter. The correlation found 67 of the 500 worst endpoints beyond 30 ps
(worst 48.7 ps at ``gen_group[0].u_group.group_row[13]``), with the mean
difference 8.7 ps and the capacitance 4.4% apart. The pending list was
then rewritten to cover the items of both builds (``slew/*``, record,
clock-path slew, correlation), and ``make signoff`` was not run again.

7 Release Builds of Commit 5f58532
==================================

Builds A and B were made at once from commit 5f58532, each in a clean
checkout with an empty build folder, on eight threads. Build A ran
``make views`` and then ``signoff run --record``, which wrote
``runs/signoff.csv``. Build B ran ``make views`` and the stage timing
targets, after which its checkout was moved to commit f7dd21b, which adds
only that record, the pending list and documents, and ran
``make signoff THREADS=8``. The stage digests were unchanged by the move,
so ``make signoff`` rebuilt nothing before the command and the own checks.

The builds were compared by ``scripts/compare_builds.sh``, which compares
every checkpoint, DEF and netlist byte for byte, the SPEF but for its
``*DATE`` line, the GDS by its shapes with ``strmcmp``, and the stage
reports. It found every item equal::

    4_place.odb                              equal
    5_cts.odb                                equal
    7_route.spef                             equal but for *DATE
    final.gds                                equal shapes (strmcmp)
    reports/route_timing.rpt                 equal
    compare_builds: PASS

On runs dev and relA of other commits it reports every stage from
placement on as different, as it must.

The verdict of build B::

    PASS  slack        42 of 42 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 102 s
    PASS  clocks       16 of 16 items passed, 312 s
    PASS  ir           2 of 2 items passed, 519 s
    SIGNOFF PASS canoas_tdl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures are given in the following table beside those of the
release build of commit 9f3846c.

=========================  ==================  ==================
Figure                     9f3846c (release)   5f58532 (build B)
=========================  ==================  ==================
Setup at SS                +2.0 ps             +18.5 ps
Hold at FF                 +3.0 ps             +5.7 ps
Stage margins              +75.0 / +46.4 /     +75.2 / +55.5 /
                           +38.4 / +2.0 ps     +40.1 / +18.5 ps
IR drop VDD / VSS          4.28% / 7.25%       2.37% / 1.81%
Data slew, worst           375.9 ps            285.7 ps
Clock-pin slew at TT       41.4 ps             45.7 ps
Port-register skew         34.6 ps             31.4 ps
Placed cells               47,119              48,029
Power at TT                67.1 mW             67.4 mW
RC correlation             not run             3 of 500 beyond 30 ps
=========================  ==================  ==================

The worst setup path runs from ``u_sequencer.read_segment[2]`` to the
address input ``addr_in[6]`` of the even macro of group 0. The worst hold
path at SS is a lane register pair in group 3. The ECO stage found hold at
FF at +3.8 ps, under its 4 ps target, added two cells, rerouted three nets
with no router violation and left +5.7 ps. The sign-off IR report puts the
worst ``VDD`` node at ``macro_tap_6`` (187.11, 115.83) um and the worst
``VSS`` node at ``clkbuf_4_0__f_clk`` (41.63, 10.80) um.

The own checks of build B gave::

    check_floorplan: PASS
    SCAN SHIFT PASS: 16 chains, 538 shift cycles
    XCHECK PASS: control outputs known in 392 core samples and 5 ring_out bits
    PROOF PASS: a shift timer reset to 2 changes no output of the sequencer unit
    PROOF PASS: a sequencer with next_room = 1'b0 changes no output that the core reads (prove)
    check_vt_mix: PASS, SLVT 1.53% of 48029 cells, limit 35%
    check_clock_slew: func   SS         60.0     49.0      0      0  gen_group\[1\].u_group.gen_lane\[30\].u_lane.odd_pixel\[2\]$_DFF_P_/CLK
    check_clock_slew: PASS
    largest slack difference                           40.2 ps  gen_group[3].u_group.u_buffer.u_odd.macro/addr_in[6]
    endpoints beyond 30.0 ps                              3 of 500
    capacitance difference                              3.6 %
    correlate: FAIL
    check_views: PASS, 29 checks (build/flow/reports/check_views.txt)
    make signoff: failed:  correlation

The bump comparison found the committed sources equal to those of the
grid. The correlation misses its slack bound on 3 of the 500 endpoints,
all of them macro address inputs fed from ``u_sequencer.read_segment``.
Split as in ``correlation.rst``, Section 5, their data paths are 36 to
48 ps slower once extracted, and the launch clock 21 ps earlier. It is the
one open item of the run, and it stands in ``signoff/pending``.

The mutants check caught 28 of 30 mutants and 19 of 20 control mutants.
Its survivors are mutants 24, 28 and 90. Mutants 28 and 90 are proved
unseen at the ports by the mutant proofs of the run above, and mutant 24,
a ready register without its reset, by a third proof that was written
after the run. That proof passed on its own in 7 min 36 s on two cores
(``verification.rst``), and ``make signoff`` now runs it with the others.

``signoff run --release`` on build B, with its own output folder, then
gave ``SIGNOFF PASS canoas_tdl: 29 passed`` with the release bars. The
own RC correlation check is not part of that verdict, so the block is
released with that item open.

The routed layout of build B is drawn in ``doc/images/final_routed.png``.

8 Release Build of Commit d6c5f19
=================================

Commit d6c5f19 adds the 120 ps transition limit of the global-route
repair (``correlation.rst``, Sections 7 and 8) to the flow of commit
5f58532. Run relA3 is ``make signoff THREADS=8`` in a clean checkout of
that commit with an empty build folder. Once its views were written,
``signoff run --record`` ran on the same build with an output folder of
its own and wrote ``runs/signoff.csv``, which the next commit holds.

``scripts/compare_builds.sh`` found every file up to the clock-tree
database and report equal to those of release build B of commit 5f58532,
and the global-route guides, the routed database, the routed SPEF (but
for its date) and the stage reports up to detailed route equal to those
of run trial3. The global-route database differs from trial3's by 88
bytes with equal strings; that cause was not found.

The verdict of ``make signoff`` on relA3, which still compared the record
of build B, and that of the recording run::

    PASS  electrical   13 of 13 items passed, 92 s
    PASS  slack        42 of 42 items passed, 93 s
    PASS  clocks       16 of 16 items passed, 240 s
    PASS  ir           2 of 2 items passed, 364 s
    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 7247.1, recorded as 6945.8 (within 139)
    SIGNOFF FAIL canoas_tdl (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

    SIGNOFF PASS canoas_tdl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on relA3::

    check_floorplan: PASS
    SCAN SHIFT PASS: 16 chains, 538 shift cycles
    XCHECK PASS: control outputs known in 392 core samples and 5 ring_out bits
    PROOF PASS: a shift timer reset to 2 changes no output of the sequencer unit
    PROOF PASS: a sequencer with next_room = 1'b0 changes no output that the core reads (prove)
    PROOF PASS: a ready register without reset changes no output of the unit in resets of 4 edges
    check_vt_mix: PASS, SLVT 1.93% of 50110 cells, limit 35%
    check_clock_slew: PASS
    correlate: PASS
    check_views: PASS, 29 checks (build/flow/reports/check_views.txt)

The main figures are given in the following table beside those of
release build B.

=========================  ==================  ==================
Figure                     5f58532 (build B)   d6c5f19 (relA3)
=========================  ==================  ==================
Setup at SS                +18.5 ps            +26.5 ps
Hold at FF / SS            +5.7 / +18.7 ps     +6.2 / +23.2 ps
Stage margins              +75.2 / +55.5 /     +75.2 / +55.5 /
                           +40.1 / +18.5 ps    +40.0 / +26.5 ps
IR drop VDD / VSS          2.37% / 1.81%       2.37% / 1.82%
Data slew, worst at SS     285.7 ps            151.8 ps
Clock-pin slew at TT       45.7 ps             49.4 ps
Clock-path slew (own)      49.0 ps             52.5 ps
Port-register skew         31.4 ps             32.7 ps
Placed cells               48,029              50,110
Cell area                  6,945.8 um2         7,247.1 um2
Power at TT                67.4 mW             67.7 mW
RC correlation             3 of 500 beyond     0 of 500 beyond
                           30 ps (40.2 ps)     30 ps (27.7 ps)
=========================  ==================  ==================

The worst setup path at SS runs, as in build B, from
``u_sequencer.read_segment[2]`` to a macro address input, now
``addr_in[4]`` of the odd macro of group 3. The worst hold path at FF is
a lane register pair in group 0. The ECO stage found the routed database
within every limit in ``func`` and repaired hold in the flow's own mode,
where it inserted one hold buffer (two cells added or changed in its
report) and rerouted three nets with no router violation; the slack in
``func`` did not move. ``runs/excerpts.txt`` holds the worst
setup and hold paths of each mode, the IR summary and worst node of each
rail, the clock-tree arrival table and the own checks of clock-path slew
and correlation of this run, written by ``scripts/excerpts.py``.

The mutants check caught 29 of 30 mutants and 19 of 20 control mutants,
with mutants 28 and 90 left. The command proved mutant 24 equivalent,
in 8.3 s of its 14 s CPU limit, where on build B the same proof was cut
off at that limit and the mutant counted as a survivor. The project's own
proof of mutant 24 passed on relA3 as well.

The routed layout of relA3 is drawn in ``doc/images/final_routed.png`` and
its placement in ``doc/images/final.png``.

9 Release Check of Commit bee7a80
=================================

Commit bee7a80 holds the record of run relA3 and differs from d6c5f19
only in that record, documents, pictures and the excerpt script. Run relC
is ``make signoff THREADS=8`` in a clean checkout of bee7a80 with an empty
build folder. It started at 14:27 UTC and wrote its views an hour later.
The sign-off command then gave::

    PASS  electrical   13 of 13 items passed, 137 s
    PASS  slack        42 of 42 items passed, 141 s
    PASS  clocks       16 of 16 items passed, 318 s
    PASS  ir           2 of 2 items passed, 493 s
    PASS  mutants      2 of 2 items passed, 631 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS canoas_tdl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed on the same build::

    check_floorplan: PASS
    SCAN SHIFT PASS: 16 chains, 538 shift cycles
    XCHECK PASS: control outputs known in 392 core samples and 5 ring_out bits
    PROOF PASS: a shift timer reset to 2 changes no output of the sequencer unit
    PROOF PASS: a sequencer with next_room = 1'b0 changes no output that the core reads (prove)
    PROOF PASS: a ready register without reset changes no output of the unit in resets of 4 edges
    check_vt_mix: PASS, SLVT 1.93% of 50110 cells, limit 35%
    check_clock_slew: PASS
    correlate: PASS
    check_views: PASS, 29 checks (build/flow/reports/check_views.txt)
    make signoff: signoff and own checks passed

All 94 figures of the sign-off report of relC equal those of relA3 but
the RTL simulation time (1.88 against 1.89 s), so the table of Section 8
holds for relC as well. ``scripts/compare_builds.sh`` on the two build
folders found every checkpoint, netlist, DEF, GDS shape and stage report
equal but one file::

    5_cts.odb                                equal
    6_grt.odb                                DIFFERENT
    6_grt.guide                              equal
    7_route.odb                              equal
    final.odb                                equal
    7_route.spef                             equal but for *DATE
    final.gds                                equal shapes (strmcmp)
    reports/grt_timing.rpt                   equal
    compare_builds: FAIL

The global-route database differs in one list of object ids, which holds
1,048 entries in relA3 and 1,047 in relC with the same set of ids (ids
recur in both lists), and in the file offsets after it. Read back in OpenROAD, both databases have equal nets, route guides
in the same order, instances with equal masters and placements, and
equal preferred pin access points. Every later database is equal, since
the detailed route reads the guides. The list was not identified, so the
global-route checkpoint is not repeatable byte for byte, and the cause is
open. The same comparison had found 6_grt.odb equal in the two release
builds of commit 5f58532.

``signoff run --release`` on relC, with an output folder of its own,
then gave ``SIGNOFF PASS canoas_tdl: 29 passed`` with the release bars.

The command counted mutant 24 as equivalent again (its proof ended in
9.4 s). ``runs/excerpts.txt`` was written again from relC, and differs
from that of relA3 only in the run named in its first line.

10 Release 1.2
==============

The release run r12W and its record are described in ``recovery.rst``,
Section 6. Run r12Y checks the record. A clean checkout of commit
192bb0f was built into an empty build folder on eight threads with
``make views``, beside r12W. Its checkout was then moved to commit
4787e00, which adds only the record, and ``make signoff THREADS=8`` rebuilt
no stage, ran the stage timing reports, the command and the own checks.
The command gave::

    SIGNOFF PASS canoas_tdl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 94 sign-off figures equal those of r12W but for the RTL simulation
time. ``scripts/compare_builds.sh`` on the two build folders found the
netlists, the DEF of the routed and final databases, the guides, the
SPEF, the GDS shapes and every stage report equal, and every database from
placement on different in 30 bytes at the same size. Written out as DEF
and Verilog, the placed databases of both runs are equal, so the
difference lies in the database's own records and not in the design. Its
cause was not found. r12W's stages up to the clock tree were made in run
r12R's folder at commit c463609, and r12Y's at commit 192bb0f.
