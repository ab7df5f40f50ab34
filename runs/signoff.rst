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
