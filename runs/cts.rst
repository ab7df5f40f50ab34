.. ============================================================================
.. cts.rst    Record of the clock-tree runs
.. ============================================================================

==========================================
Clock Trees
==========================================

1 Runs
======

Six clock-tree runs were made in build folder ``f3``. Run f3-cts-a used
the placement of f2-place. Runs f3-cts-b to f3-cts-e and the final run
f3-cts used the stitched placement of f4-place, rebuilt in ``f3`` from
commit ab1b8e8. Run f3-cts used the clock-tree script of commit c0d971c on
eight threads, and the chain from the clock tree to the views took 38
minutes.

In every run the eight macro clock pins are taken off ``clk`` before the
tree is built, and clock wires are estimated on M5. The tree buffers come
from the generated clock-tree list, and the tree builder chose BUFx24 for
all of them. Only run f3-cts used the fitted layer RC of
``flow/rc_fit.tcl``.

2 Cause and Fix
===============

**Tree builder's own balance.** Run f3-cts-a used the tree builder's
balance of gated branches, which pads the clock-gate branches and the
register root with chains of delay buffers. The gated register groups of
clk then arrived between 31 ps before and 52 ps after the free registers,
which arrived at 399 ps at SS. On the stitched placement (run f3-cts-b)
the free registers arrived at 451 ps, and the 5% derates on that insertion
cost the port paths about 40 ps. Setup repair stopped short of its target,
and hold repair, which may not take setup below the target, gave up::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3721 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.

The tree is now built with the clock gates as plain sinks, and each gate is
moved to the tree net that brings the mean arrival of its registers at SS
nearest to that of the free registers. The moves change the load on the
trunk, so the script makes seven passes and puts each gate back on the net
where it came closest. The free registers then arrive about 130 ps
earlier.

**Macro clock taps.** Each macro clock pin gets its own BUFx4f. The nets
that the estimate puts nearest are tried in four rounds, all taps at once,
and each tap keeps the net on which the timer gives a lead closest to
50 ps at FF. The lead is judged at FF because the macro view is typical
only and its 50 ps hold applies at every corner. A search by estimate
alone left leads of 31 to 67 ps (run f3-cts-b).

**Free ring_clk registers.** As plain sinks, the 16 free registers of
ring_clk (synchronizers, reset synchronizer, handshake) arrived about
230 ps at SS before the 1,408 gated ones, and hold repair could not cover
the scan and capture paths into the gated registers (run f3-cts-c)::

    0 |       0 |       0 |            0 |    +0.0% | -203.310 | -27498.625 | hold_clears[3]$_DFF_P_/SI
    final |   1 |      83 |            0 |    +1.7% |  -28.784 |    -60.543 | hold_clears[3]$_DFF_P_/SI

They now hang from a chain of BUFx24 at their centroid, grown until their
mean reaches that of the gated registers (run f3-cts-d). The gates of
ring_clk are then balanced like those of clk.

**Port registers.** Sign-off's clocks check failed on the routed run
f3-route-b, whose tree came from run f3-cts-e::

    fail port_skew/func/SS/clk: 0.061001 ns (at most 0.04705), entry_row[19]$_DFF_P_/CLK at 0.3298, mean 0.2688; 62 of 260 port registers over

The leaf buffers of the tree builder spread from 52 ps before to 49 ps
after the mean. The 31 leaves that clock the 234 port registers of clk,
found by timing from the data ports, are now moved like the gates and
judged by their port registers alone.

**Hold in each mode.** The port budgets of a mode count from the register
nearest its own mean arrival, so hold repaired in the flow's mode alone
left ``ring_out`` at -25.3 ps at FF in ``func`` (run f3-cts-d). Run
f3-cts-e repaired hold again with the ``func`` and the ``shift``
constraints. In ``shift`` the 10 ns period let that repair put 216 ps of
delay cells on ``stage_position`` inputs, which took ``func`` setup after
global route to +14.7 ps (run f3-grt-b). The final script repairs hold in
the flow's mode and with the ``func`` constraints only.

3 Tree of Run f3-cts
====================

The tree figures of run f3-cts, from ``reports/cts.rpt``, are given in the
following table. The spread is that of all register clock pins.

==============================================  ===============  ===============
Figure                                          SS               FF
==============================================  ===============  ===============
clk free registers, mean arrival                271.0 ps         154.9 ps
clk gated groups, offset from the free mean     -11.2 to +45.4   -15.1 to +24.5
clk port registers, offset from the free mean   -22.3 to +12.5   -13.9 to +11.0
clk macros, lead on the free mean               61.9 to 71.0 ps  36.8 to 44.2 ps
clk registers, arrival                          232.7 to 324.0   129.0 to 185.8
clk register spread                             91.3 ps          56.8 ps
ring_clk registers, arrival                     276.5 to 364.3   147.8 to 210.0
ring_clk register spread                        87.8 ps          62.2 ps
==============================================  ===============  ===============

``report_clock_skew`` gives a larger setup skew on clk because it counts
the clock-gate pins as targets. Hold repair inserted 1,749 buffers in the
flow's mode and 30 with the ``func`` constraints.

4 Before and After
==================

The stage figures of the runs are given in the following table, worst
slack in ``func`` at SS with placement parasitics. The figures of run
f3-cts were taken with the constraints read after the parasitics, as
sign-off reads them, those of f3-cts-a from the flow's session and the
others from ``cts_timing.rpt``.

==========  ========================  ===========  ===========  ==============  ============
Run         Tree                      Free (SS)    Setup        Hold SS / FF    Hold buffers
==========  ========================  ===========  ===========  ==============  ============
f3-cts-a    own balance               399 ps       +50.5 ps     +21.0 / +9.2    818
f3-cts-b    own balance, gates        451 ps       +41.5 ps     +14.9 / -40.5   1
f3-cts-c    plain sinks, gates        318 ps       +55.4 ps     +1.6 / -26.3    83
f3-cts-d    as c, ring chain          318 ps       +55.4 ps     +1.6 / -25.3    89
f3-cts-e    as d, hold by mode        318 ps       +55.2 ps     +14.7 / +2.3    32
f3-cts      as e, port leaves         271 ps       +55.7 ps     +16.3 / +9.8    1,779
==========  ========================  ===========  ===========  ==============  ============

The clock-tree margin of 50 ps is met in run f3-cts in both modes. In
``shift`` the worst setup slack is +4,400.0 ps and hold is +21.6 ps at SS
and +10.0 ps at FF. The macro leads of run f3-cts lie 6 to 13 ps short of
50 ps at FF, where hold repair took up the rest.

5 Clock-Path Slew
=================

The tree builder buffers against the Liberty slew limit of 320 ps. On the
routed run f3-route, 277 clock-path pins exceeded 60 ps at SS, the worst
165 ps at the far end of a BUFx24 net that drove 15 leaf buffers across
91 by 55 um. The placement estimate, with clock wires on M5, read the same
nets within about 10 ps. The SDC now limits the clock path to 60 ps in
every mode, and the tree script (commit b685af8) works in four steps.

1. Right after the tree is built, every tree net with a pin over 45 ps in
   the estimate, at SS or FF, is split by location (k-means) into groups of
   about 45 um, each behind a new BUFx12f at its centroid.
2. Gates and port leaves are moved only onto nets whose pins are under
   30 ps, at most one branch a net in each pass, and by tap wires of up to
   40 um. A macro tap is a BUFx12f in place of a BUFx4f.
3. After the macro taps and the ring chain, the split runs once more and
   the gates and port leaves are balanced again.
4. A pin still over 45 ps, other than a port leaf, gets a buffer of its
   own halfway along its wire.

The trials are given in the following table, with the pins of both trees
over 60 ps in the estimate at the end of the clock-tree stage (for f3-cts,
the count at SS after routing). Runs c1 used
the placement of f3-route, runs c2 and f5 the placement of the netlist with
bus ports.

============  =====================================  ==========  ========  ==========  ================
Run           Script                                 Over 60 ps  Worst     Setup (SS)  clk spread (SS)
============  =====================================  ==========  ========  ==========  ================
f3-cts        commit c0d971c                         277 routed  166.7 ps  +55.7 ps    91.3 ps
c1-cts-a      step 1                                 44          98.1 ps   +55.0 ps    75.0 ps
c1-cts-b      steps 1 and 3, no second balance       1           60.4 ps   +47.1 ps    131.9 ps
c1-cts-c      steps 1 and 3                          12          118.3 ps  +58.0 ps    84.0 ps
c1-cts-d      1 to 3, slew filter only               26          105.1 ps  +56.2 ps
f5-cts        1 to 3, slew filter only               10          133.8 ps  +55.6 ps    102.7 ps
c1-cts-e      1 to 4, port leaves included           1           60.4 ps   +50.7 ps
c2-cts-a      1 to 4, port leaves included           3           93.1 ps   +55.3 ps    107.7 ps
c2-cts-b      1 to 4 (six threads)                   1           97.6 ps   +47.5 ps    90.0 ps
============  =====================================  ==========  ========  ==========  ================

Without the second balance (c1-cts-b) the split put the group 3 data gate
86 ps behind the free registers. With it but without the filter (c1-cts-c)
the balance hung gates on trunk nets again, at up to 118 ps, and with the
filter alone (f5-cts) eight gates piled onto one net in a pass. With the
own buffers on port leaves (c2-cts-a) the port registers of clk spread to
88 ps after the free mean, beyond the 47 ps of port skew that sign-off
allows, so port leaves are left out of step 4. The one pin left over 60 ps
in c2-cts-b is such a leaf.

Two release trials then showed faults of the moves themselves
(``signoff.rst``, Section 3): a port leaf that joined a net below itself,
and port leaves hung below other leaves. In the script of commit e4ab4e8
port leaves keep the rules of run f3-cts and only the gates take the
filter. Its release build clocks all 6,141 registers of clk, with the port
registers 4.4 ps before to 25.9 ps after the free mean at SS and a
register spread of 96.0 ps, and the stage reads +46.4 ps against its 50 ps
margin. On the final layout of that build no clock pin exceeds 60 ps at
any corner, the worst being 58.1 ps at SS.

6 Repeatability, Driver Copies and Setup Recovery
=================================================

The release build of commit e4ab4e8 and the ``make signoff`` build of
commit 34845ad were equal through placement and differed from the clock
tree on. The script kept the port registers in the order of
``lsort -unique`` over their object handles, and the port leaves in the
order of ``array names`` keyed by handles. Handles change from run to run,
so the leaves were balanced in another order. Both lists are now keyed by
instance names (commit 8182aff). Run dev-cts and run dev2-cts then built
the tree twice from one placed database on eight threads, in two build
folders at once, and gave the same ``5_cts.odb`` (SHA-1 500bd72a) and the
same ``cts.rpt``.

A slow tree net was split by a new BUFx12f for each location group, which
put those registers one stage behind the rest of the tree. Where the
net's driver is a tree buffer fed by another tree buffer, the first group
now stays with the driver and every other group gets a copy of it, so
that no register gains a stage. Below a clock gate or a port, whose drive
is weak, each group still gets a buffer, which delays the whole branch
alike. A first trial that copied drivers onto gate outputs split the
gate nets again in every pass and added a stage each time, which the rule
prevents. Port leaves now take the 30 ps slew filter with a reach of
60 um, and a pin still over 45 ps at the end gets a copy of its driver
where the driver can be copied, port leaves included.

The hold repair of the stage put 2,211 buffers on 2,716 endpoints, most of
them scan inputs whose chain neighbours hang on other branches, and their
legalization moved cells by up to 19 um. The chains are stitched by
location before the tree is built, so a chain link between two leaves
carries their skew, and the scan paths hold no logic to absorb it. The stage therefore repairs setup
once more and checks hold after it. The runs are compared in the
following table, with figures from the stage's own report at SS and FF.

==============================  ==============  ==============  ==============
Figure                          34845ad         dev-cts, no     dev-cts, with
                                (make signoff)  recovery        recovery
==============================  ==============  ==============  ==============
clk register spread, SS         86.5 ps         57.5 ps         57.5 ps
clk register spread, FF         54.3 ps         45.7 ps         45.7 ps
Free registers, mean at SS      332.1 ps        312.9 ps        312.9 ps
Port registers, offset at SS    -4.6 to 39.7    -6.4 to 31.8    -6.4 to 31.8
Hold endpoints, worst at start  2,697, -89.1    2,716, -81.0    2,716, -81.0
Setup after setup repair        +55.0 ps        +55.2 ps        +55.2 ps
Setup at the end of the stage   +46.4 ps        +37.7 ps        +55.6 ps
Hold at FF at the end           +1.7 ps         +10.0 ps        +10.0 ps
==============================  ==============  ==============  ==============

On the routed layout of run dev-route two faults of the script remained
for the clock-path slew check, 6 pins over 60 ps at SS. Ten port leaves
had joined one copied driver's net, 55 um from it, in one pass of the last
port-leaf balance, and reached 88 ps, and the 93 um of wire from the
``clk`` port to the root buffer gave that buffer 65.7 ps. Port leaves now
move one to a net in each pass, the last slow pins are taken one a net in
each pass with the wires estimated again in between, and a slow port wire
gets a BUFx24 at its middle, which delays the whole tree alike. In the
release builds of commit 5f58532 the stage read +55.5 ps of setup and
+10.0 ps of hold at FF. The registers of ``clk`` spread 64.1 ps at SS and
41.9 ps at FF, the port registers of ``clk`` lay 26.1 ps before to
27.5 ps after the free mean at SS, and on the final layout no clock-path
pin exceeds 60 ps at any corner, the worst being 49.0 ps at SS.

7 Failed and Unchecked
======================

The chains are not stitched again after the tree, so the scan paths
still take about 2,200 hold buffers. The ``ring_clk`` port wire is
buffered only on its way to the chain of the free ring registers, which
delays those 16 registers by one stage against the gated ones. Both
clocks keep 41.9 and 31.5 ps of register spread at FF.

A trial that moved every register leaf buffer as well as the gates did not
settle. It moved about 190 of 215 branches in each pass, and the groups
ended 103 ps before to 243 ps after the mean. Only the leaves of the port
registers are moved now, so the spread between the other leaves remains.
The moved clock gates hang on trunk nets by tap wires of up to 80 um, and
11 to 16 of their CLK pins see more than 60 ps of slew at TT
(``runs/route.rst``, Section 4).
