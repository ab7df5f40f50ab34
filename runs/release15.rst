.. ============================================================================
.. release15.rst    Record of release 1.5, pixel ready and reset repair
.. ============================================================================

==========================================
Release 1.5: Pixel Ready and Reset Repair
==========================================

1 Faults
========

Release 1.5 mends two faults of release 1.4, the base RTL with the row
blanking of its ECO. The row blanking is now part of the RTL, testbench,
model and specification (commit be74bf7, from the patches in ``eco/``).

1.1 Pixel ready on the last row
-------------------------------

A decompressor that drops ``pixel_valid`` between beats could not deliver
the eighth beat of a row that ends the image or fills the last free row
buffer. The row assembler formed ``closing`` from ``ready_register`` and
the beat count, so it counted every cycle with ``pixel_ready`` high as a
cycle in which a beat was taken. With seven beats in, ready then fell
after every cycle in which it was high, and an offer every second cycle
met it low every time. An image of five rows gave four, and the segments
that read the fifth underflowed.

``closing`` is now formed from the beat accepted at that edge
(``pixel_valid`` and ``ready_register``). The two outcomes of the ready
logic are formed first and the late ``pixel_valid`` selects one. The
testbench run ``pixel_gaps`` ends with one-cycle offers every 2 and 4
cycles in both phases, through the last row of five-row images and, with
the stage parked and then slower than the offers, into the last free
buffer. ``pixel_ready`` must be up after every beat of a row that has
begun, and within 4 edges of a freed buffer. The run was built with
Verilator on the RTL of release 1.4 (commit 0b75d03 with its patches) and
failed as follows.

::

    BENCH FAIL pixel_gaps: cycle 23540: pixel_ready low after 7 beats of
    image row 4 of 5 (at 22151000 ps, in offers every 2 cycles from cycle
    0, image end)

Each of the four image-end cases and the last-buffer case failed on its
own in the same way. The stricter check also fails reset_core, reset_both
and random on that RTL, whose random drops of ``pixel_valid`` had met the
fault without a check that saw it. On commit be74bf7 every run passes,
with coverage at 100% and the mutant draw at 27 of 30 and 18 of 20.

A beat offered in the cycle in which ``rst_n`` is asserted can still be
registered inside, because ``accepted`` uses ``ready_register`` and not
the gated port. The pin shows ``pixel_ready`` low in that cycle, and the
next edge clears the beat count, the buffer flags and the beat, so nothing
of it is seen.

1.2 Reset assertion at an update edge
-------------------------------------

The output of ``tdl_reset_sync`` fell at once through the asynchronous
clear of both stages. In the ring it entered ``update_taken``, the enable
of the holding register's clock gate, the enables of the body and status
gates, and the synchronous reset of ``request``, ``pending``,
``hold_valid`` and ``refused``. A ring reset inside the setup and hold
window of an update edge could load the holding register without a
request, or raise the request for one ring cycle with a clipped or missing
load, so that the core copied old or mixed fields and applied flag clears
again. The core domain had the same structure.

Each synchronizer now gives ``reset_n`` from a last stage without an
asynchronous clear, so the assertion reaches every register and
clock-gate enable at the first edge after the pin falls, and the release
stays at the second edge after it rises. In the core a second last stage
keeps the clear and gates ``pixel_ready`` and ``entry_valid`` at once, as
the interface requires, and clears the entry-row data. Synthesis merges
the two identical first stages of the core.

A zero-delay simulation cannot show this race, and the crossing check of
sign-off does not judge reset-domain crossings. The own check
``scripts/check_reset_assertion.py`` follows each reset pin through
combinational cells and asynchronous clears to every endpoint that it
reaches before a clock edge. On the synthesized netlist of release 1.4
(``make synth`` of commit 0b75d03, without the ECO, whose change does not
touch the resets) it failed as follows.

::

    RESET ASSERTION FAIL: 204 endpoints of 58 registers, gates or ports
    take a reset assertion without a clock edge (clock gate enable 3,
    flip-flop data 201): u_ring.u_body_gate.gate ENA,
    u_ring.u_hold_gate.gate ENA, u_ring.u_status_gate.gate ENA, ...

    ring_rst_n   request                    D     flip-flop data      1  no
    ring_rst_n   u_ring.hold_valid          D     flip-flop data      1  no
    ring_rst_n   u_ring.pending             D     flip-flop data      1  no
    ring_rst_n   u_ring.refused             D     flip-flop data      1  no
    ring_rst_n   u_ring.u_hold_gate.gate    ENA   clock gate enable   1  no

On commit be74bf7 it passes with 140 endpoints, all in the synchronizers,
the two port gates and the 132 entry-row data pins. Its failing case
rebuilds the ring of release 1.4 on the current RTL and must name the
enable of ``u_hold_gate``. The check is structural. A timed gate-level
simulation with ``ring_rst_n`` inside the window of an update edge was not
run, and no recovery, removal or metastability figure of the
synchronizers is measured.

The reference model of the testbench follows the new timing: the ring and
the core act at the first edge after their pin falls and reset at the
second. reset_ring adds ``ring_rst_n`` falling 0.3 ns before and 0.3 ns
after a ring edge that takes an update with a shift. The core must copy
that configuration whole and apply its framing clear once, or keep its
own. The RTL copied it in both cases on every seed tried. A copy of the
RTL whose ring reset acts at once fails the run (the shift and capture at
that edge are lost), and so does a core that drops a copy once the request
falls. A core whose reset acts at once still passes, since its effects at
the first edge are one-cycle pulses toward the ring that no run can force
into view.

1.3 Mutants
-----------

The new RTL gave two survivors of the mutant draw besides the three of
release 1.4: ``underflow_product`` without reset and ``gate_stage``
without reset. Neither can change an output that the core reads, and
``tests/formal/underflow.sh`` and ``tests/formal/port_gate.sh`` prove it
for resets of the minimum length. Each fails on a shorter reset.

1.4 Power-up order
------------------

The reset X-check of the netlist of commit be74bf7 failed where release
1.4 passed.

::

    9.420 ns: pixel_ready is x
    ...
    XCHECK FAIL: 385 unknown control outputs in 392 core samples

Its bench asserted both resets at 1 ns and released ``rst_n`` after 4
``clk`` cycles. The ring's request register starts unknown, and with the
reset asserted at an edge it is cleared at the second ``ring_clk`` edge
after ``ring_rst_n`` falls (15 ns in that bench) instead of the first
(5 ns). The core, out of reset at about 6 ns, took the unknown request and
copied an unknown configuration. Release 1.4 needed the same order with
one ring edge, and neither the specification nor the benches stated it.
The specification (Section 3.2) and the integration notes (Section 3) now
require ``rst_n`` to stay low at power-up until ``ring_clk`` has risen
twice with ``ring_rst_n`` low, and the power-up of the X-check bench and
the testbench follows that rule.

1.5 Merged first stage
----------------------

Run r15a is ``make finish THREADS=8`` of commit be74bf7 from an empty
build folder. It met every stage margin (placement +80.1 ps, tree stage
+50.2 ps, final +27.9 ps at SS and +4.7 ps of hold at FF), but sign-off's
crossing check failed on the core's reset synchronizer.

::

    fail reset/rst_n: rst_n to u_core_reset.gate_stage: stage 1 of 2
    (u_core_reset.gate_stage) must feed one flip-flop of its own clock
    and nothing else, and feeds core_port_gate_n, core_reset_n

The RTL gave each last stage a first stage of its own, but both were
cleared by the pin and loaded 1, so synthesis merged them. The first stage
of ``reset_n`` is now set by the pin and holds the inverted level (commit
b906b53), which synthesis keeps apart. The crossing check passes on that
netlist, read into a database without placement, and the layout was built
again as run r15b. Sign-off of r15a also failed its gate-level runs, on
the power-up order of Section 1.4, and its record check, since the record
held release 1.4.

2 Layouts
=========

Run r15b is ``make finish THREADS=8`` of commit b906b53 from an empty
build folder. Its sign-off passed every check but the cell area goal.

::

    FAIL  goals        5 of 6 items passed
            fail cell_area_um2: 6890.1 (at most 6880)

Timing-driven placement of r15b kept 3,358 of its buffers where r15a kept
2,826, from the same flow and a netlist that differs in four flops, and
the final databases held 4,894 and 4,371 repair buffers (+44 um2). The
area recovery at global route, which sizes down every cell with 150 ps of
setup slack or more, recovered 37.5 um2. It keeps each cell that it sizes
at or above that slack, so it cannot bring a path near the stage margins,
and from 100 ps it is still near three times the global-route margin.
Run r15c took the placement and tree of r15b and ran global route
onwards with recovery from 100 ps (commit d91adb6). It recovered 55.9 um2,
left the worst slack at global route where it was (+34.5 ps, on the stage
inputs), and ended at 6,872.5 um2. Its ``signoff run --record`` ended with
SIGNOFF PASS (28 checks) and wrote the record. The runs are compared in
the following table.

==============================  ==============  ==============  ==============
Figure                          r15a            r15b            r15c
==============================  ==============  ==============  ==============
Setup at SS, final              +27.9 ps        +18.9 ps        +18.7 ps
Hold at FF, final               +4.7 ps         +4.0 ps         +4.1 ps
Cell area                       6,849.5 um2     6,890.1 um2     6,872.5 um2
Repair buffers                  4,371           4,894           4,894
Hold buffers                    346             307             315
Power at TT                     69.95 mW        69.85 mW        69.80 mW
Place and tree stage margins    +80.1, +50.2    +80.2, +37.5    +80.2, +37.5
Route stage margins             +39.7, +28.0    +34.5, +10.5    +34.5, +9.3
Sign-off failed on              crossings,      goals           none, PASS
                                gatesim and
                                record
==============================  ==============  ==============  ==============

The stage margins are given in ps, against 75 and 50 ps at placement and
the tree stage and 35 and 15 ps at global and detailed route. Those of
r15a were all met. Those of r15b and r15c miss
the tree stage (+37.5 of 50 ps) and global route (+34.5 of 35 ps) on the
stage inputs from ``stage_valid`` into the sample registers, and detailed
route (+9.3 of 15 ps) on a dose path into ``entry_bits``, which the
stage after it mends to +18.7 ps. The stage sample leaf was built 13.0 ps
behind the free registers against 15 ps planned.

``make signoff`` of commit 0d7139a on the build of r15c (run r15e) gave
SIGNOFF PASS and passed every own check but the RC correlation.

::

    largest slack difference                           37.0 ps  entry_bits[31]$_DFF_P_/D
    endpoints beyond 30.0 ps                              2 of 500
    correlate: FAIL

The two endpoints are ``entry_bits[30]`` (45.7 ps estimated, 9.3 ps
routed) and ``entry_bits[31]`` (99.0 and 62.0 ps). In the routed path of
``entry_bits[30]`` an AND3x1 at (55.1, 121.2) um drives an OR2x4 at
(78.3, 101.5) um, 43 um away, with 9.1 fF and a slew of 119 ps, and takes
72.5 ps, the one stage whose delay is far from its neighbours'. The
stage after detailed route mends the path to +18.7 ps. The estimate of
that net was not traced further, and the check stays open in
``signoff/pending``.

3 Release Runs
==============

Run r15d is ``make finish views THREADS=8`` of commit d91adb6 in a clean
checkout with an empty build folder. Its placement and tree repeat those
of r15b, and its final netlist and DEF are equal to those of r15c. Run
r15f is ``make signoff`` of commit c87feb3 on that build, where every
stage was up to date. It ended with SIGNOFF PASS (28 checks) and every own
check but the RC correlation, as r15e did. Run r15g is ``signoff run
--release`` of the same build, which ended with SIGNOFF PASS, the lock and
record checks included (29 checks).
