.. ============================================================================
.. verification.rst    Record of the mutant, reset and X-check work
.. ============================================================================

==========================================
Verification of Resets and Mutants
==========================================

1 Runs
======

``signoff run signoff/canoas_tdl.toml --only bench,coverage,mutants -j 4``
was run in build folder ``verif`` at commit c3795c3, before the work, and
at commit fdf7e22, after it, where the bench and RTL are those of this
record. The machine was shared with layout runs, so the wall times are
indicative. The reset X-check, the two mutant proofs and their bad cases
were run on the netlist of ``make synth`` in the same folder.

2 Cause and Fix
===============

**Request synchronizer of the core.** Mutant 98 removes the reset of the
first stage of ``u_config.u_request_sync``. A request that stays up
through a core reset is then copied at the fourth edge after ``rst_n``
rises instead of the fifth. The model allowed a copy from the fourth edge
on, so no run saw it. The specification now states the fifth edge
(Section 3.2), and the model opens its copy window there. reset_core fails
on the mutant at the update made while ``rst_n`` is held low::

    BENCH FAIL reset_core: cycle 21075: pixel_ready high while enable is 0
    (at 19832000 ps, in an update while rst_n is held low)

**Shift timer and pair writes.** Mutants 28 (``shift_timer`` reset to 2)
and 90 (``next_room`` stuck at 0) change no output that the rest of the
core reads. Each is now shown so by a proof with SymbiYosys over the RTL
unit and a copy with the mutant (specification, Section 10.3). For mutant
90 a cover run reaches, from reset at step 43, the state in which the copy
still holds a row that the RTL has written with the row before it::

    SBY summary: successful proof by k-induction.
    SBY summary: reached cover statement ... pair_write_miter.sv:499.7-499.26 step 43

Both proofs use Yices in ``make mutant-proofs``. Run once on smtbmc with z3
as a cross-check, they passed as well, in 8.5 s and 3 min 56 s.

**Ready register in reset.** Mutant 24 removes the reset of
``ready_register`` in the row assembler, so the register loads
``ready_next`` in reset as well. The first reset edge clears ``enable``,
``control_copy`` and the request synchronizer, so from the second edge on
both copies load 0, and ``pixel_ready`` is gated by the reset until then.
``tests/formal/ready_reset.sh`` proves that every output of the
configuration copy, sequencer and row assembler agrees in every cycle,
from any one state and with every reset held for 4 edges or more. It runs
on smtbmc with z3 and took 7 min 36 s on two threads::

    summary: successful proof by k-induction.
    PROOF PASS: a ready register without reset changes no output of the unit in resets of 4 edges

With resets of one edge, the bad case fails in the base case at the first
edge after release, where the copy with the mutant raises ``pixel_ready``
from a running state (9 s)::

    summary:   failed assertion ready_reset_miter._witness_.check_assert_ready_reset_miter_sv_383_828 at ready_reset_miter.sv:383.5-383.27 step 1
    ready_reset_bad: the proof failed on a reset of one edge, as it must

Run once with resets of two edges (``sh tests/formal/ready_reset.sh 2``),
the proof passed as well, in 6 min 13 s. The margin of the mutant is
therefore one edge against the four or more that a core reset of the
minimum length gives.

The sign-off command also tries to prove each survivor equivalent, with
ABC's ``pdr`` under a CPU limit of 14 s. On release build B of commit
5f58532 that proof of mutant 24 was cut off at the limit, and the mutant
counted as a survivor (28 of 30 caught). On run relA3 of commit d6c5f19
the same proof ended in 7.6 to 8.3 s, and the command counted mutant 24
as equivalent (29 of 30 caught). The mutants check passes either way, and
the project's own proof above does not depend on that limit.

**Presence compare and dropped beats.** Neither is in the current draw.
Hand-made copies were run through the twelve runs. A compare of fewer than
512 rows failed config_rate alone, which now must read a row exactly 512
rows behind W (106 such reads). A compare of 513 rows with the upper test
removed passed every run, as Section 10.3 explains. A copy that never
stores beat 7 of an even row failed all twelve runs.

**Reset runs.** reset_core, reset_ring and reset_both gained the cases of
the reset table (Section 10.2). Each status read shifts the ring by five
bits, so the updates of the first sweeps took configurations from shifted
ring contents. In reset_core the stage then stood far behind the new start
row, and no shift ran in the sweeps. Both runs now take a fresh plan before
their sweeps, and reset_core lights about 7,400 entry rows in them.
reset_core now ends at 69 us of simulated time, so the bench watchdog was
raised from 60 us to 120 us.

Hand-made copies of reset faults were run through reset_core, reset_ring
and reset_both before and after the change, with the results in the
following table.

====================================================  ======================  ======================
Fault                                                 Before                  After
====================================================  ======================  ======================
ring takes ``ring_update`` while in reset             not caught              reset_ring
no reload request after a core reset                  reset_core              reset_core, reset_ring
stage sample taken while in reset                     reset_core              reset_core
request synchronizer of the core without reset        not caught              reset_core, reset_both
acknowledge kept through a core reset                 not caught              not caught
====================================================  ======================  ======================

The ring fault shows only while the core still copies thresholds and
dither after the ring reset has begun, so reset_ring now times an update
with a shift to land just before a shift starts and holds ``ring_update``
through the reset. The kept acknowledge is missed, because the model
accepts either outcome at the ring when the acknowledge meets a core
reset, and no run times that meeting to a ring edge.

**Reset X-check.** The check simulated the RTL as elaborated and written
by ``read_slang``, where Yosys had already replaced each ``if`` by a
multiplexer. It now simulates ``1_synth.v`` with the kit's cell models, in
which every flip-flop and latch starts unknown, and ``make xcheck``
builds the netlist first. The bad case synthesizes the ring without the
reset of refused through the flow's own ``make synth``::

    XCHECK PASS: control outputs known in 392 core samples and 5 ring_out bits
    370.000 ns: ring_out, status bit 4, is x

3 Figures
=========

The figures before and after the work are given in the following table.
The load average of the machine was 5 to 8 in the first run and 10 to 12
in the second.

===============================  ====================  ====================
Figure                           c3795c3               after
===============================  ====================  ====================
Mutants caught, all              29 of 30              29 of 30
Mutants caught, control          18 of 20              19 of 20
Survivors                        28, 90, 98            28, 90 (proved)
Line and branch coverage         100%, 100%            100%, 100%
Bench check, wall time           45 s                  43 s
Coverage check, wall time        44 s                  60 s
Mutants check, wall time         351 s                 320 s
Whole command, wall time         5 min 52 s            5 min 21 s
Simulated time of all runs       217 us                303 us
Wall time of all runs            2.0 s                 2.5 s
``make mutant-proofs``           none                  1 min 31 s
Reset X-check                    RTL, 392 samples      netlist, 6 s
Bad cases added                  none                  2, 1 s and 59 s
===============================  ====================  ====================

The bench check is mostly the Verilator build, so the longer reset runs
cost about half a second of simulation. The changes of the check times
follow the load of the machine more than the runs. The bad case of the
X-check now takes 1 min for its own synthesis, so ``make ci`` grows by
about 3.5 min with the proofs and the two new bad cases.

4 Not Checked
=============

The mutants check of sign-off was not run again after the proof of
mutant 24 was added, and ``make mutant-proofs`` now takes about 9 min.
``make ci`` and ``make test-cases`` were not run, because they need the
placed database, which was not built in this folder. Their new and changed
parts were run one by one. The gate-level runs of sign-off were not run, so the longer reset
runs have not been timed on the netlists. Both proofs start the two units
from one state at a reset and hold ``scan_en`` at 0. Resets at the
minimum length from a random start state rest on the single random state
of Verilator's seed in the RTL bench.
