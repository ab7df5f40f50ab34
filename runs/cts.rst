.. ============================================================================
.. cts.rst    Record of the clock-tree runs
.. ============================================================================

==========================================
Clock Trees
==========================================

1 Runs
======

Five clock-tree runs were made in build folder ``f3``. Run f3-cts-a used
the placement of f2-place, and runs f3-cts-b to f3-cts-d and f3-cts used
the stitched placement of f4-place, rebuilt in ``f3`` from commit ab1b8e8. Each
run read the checkpoint of its placement and wrote ``5_cts.odb``. The
figures of every run come from ``reports/cts.rpt`` of the flow session and
``reports/cts_timing.rpt``, which times each sign-off mode in a session of
its own with placement parasitics. Run f3-cts used the clock-tree script of
commit 3a7a581 on eight threads and took 9 minutes with its reports.

In every run the eight macro clock pins are taken off ``clk`` before the
tree is built, and clock wires are estimated on M5. The tree buffers come
from the generated clock-tree list, and the tree builder chose BUFx24 for
all of them.

2 Cause and Fix
===============

**Tree builder's own balance.** Run f3-cts-a used the tree builder's
balance of gated branches, which pads the clock-gate branches and the
register root with chains of delay buffers. On clk the gated register
groups then arrived between 31 ps before and 52 ps after the free
registers, and the free registers arrived at 399 ps at SS. On the stitched
placement (run f3-cts-b) the free registers arrived at 451 ps, and the
5% derates on that insertion cost the port paths about 40 ps. Setup repair
stopped short of its target, and hold repair, which may not take setup
below the target, inserted one buffer::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3721 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.

The tree is now built with the clock gates as plain sinks
(``-no_insertion_delay``), and each gate of clk is moved to the tree net
that brings the mean arrival of its registers nearest to that of the free
registers. The moves change the load on the trunk, so the script makes
seven passes and puts each gate back on the net where it came closest. The
free registers then arrive at 318 ps at SS.

**Macro clock taps.** Each macro clock pin gets its own BUFx4f beside it.
The nets that the estimate puts nearest are tried in four rounds, all taps
at once, and each tap keeps the net on which the timer gives the lead
closest to 50 ps at FF. The lead is judged at FF because the macro view is
typical only and its 50 ps hold applies at every corner. A search by
estimate alone left leads of 31 to 67 ps in run f3-cts-b.

**Free ring_clk registers.** Without insertion delay the 16 free
registers of ring_clk (synchronizers, reset synchronizer, handshake) arrived
at the root, about 230 ps at SS before the 1,408 gated ones. Run f3-cts-c
showed the cost on the scan and capture paths into the gated registers::

    0 |       0 |       0 |            0 |    +0.0% | -203.310 | -27498.625 | hold_clears[3]$_DFF_P_/SI
    final |   1 |      83 |            0 |    +1.7% |  -28.784 |    -60.543 | hold_clears[3]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The free ring_clk registers now hang from a chain of BUFx24 at their
centroid, grown until their mean arrival reaches that of the gated ones.
Twelve stages brought them to 355.7 ps against 352.4 ps (run f3-cts-d).
The gates of ring_clk are then balanced like those of clk, which moves the
status gate of ``ring_out`` onto the chain.

**Hold in each mode.** The port budgets of each sign-off mode count from
the register nearest its own mean arrival, so hold repaired in the flow's
mode left misses at the ports in ``func`` (``ring_out`` -25.3 ps,
``pixel_data`` -12.5 ps at FF in run f3-cts-d). Hold is now repaired in the
flow's mode and again with the ``func`` and the ``shift`` constraints.

3 Tree of Run f3-cts
====================

The tree figures of run f3-cts are given in the following table. The spread
is that of the register clock pins, gated ones included.

==============================================  ===============  ===============
Figure                                          SS               FF
==============================================  ===============  ===============
clk free registers, mean arrival                318.4 ps         182.8 ps
clk gated groups, offset from the free mean     -28.4 to +8.1    -30.3 to -2.5
clk macros, lead on the free mean               59.8 to 85.4 ps  41.6 to 51.6 ps
clk registers, arrival                          271.9 to 387.2   151.1 to 227.8
clk register spread                             115.3 ps         76.7 ps
ring_clk registers, arrival                     328.3 to 404.7   176.6 to 236.0
ring_clk register spread                        76.4 ps          59.5 ps
==============================================  ===============  ===============

Most of the clk spread lies between the leaf buffers of the free tree,
whose register groups range from 52 ps before to 49 ps after the mean at
SS. ``report_clock_skew`` gives 274.5 ps of setup skew on clk because it
counts the clock-gate pins as targets.

4 Before and After
==================

The stage figures of the runs are given in the following table. Slack is
worst slack at SS in ``func`` from ``cts_timing.rpt``, except for run
f3-cts-a, whose figure is from the flow session.

==========  =====================  ===========  ===========  ==============  ============
Run         Tree                   Free (SS)    Setup        Hold SS / FF    Hold buffers
==========  =====================  ===========  ===========  ==============  ============
f3-cts-a    own balance            399 ps       +50.5 ps     +21.0 / +9.2    818
f3-cts-b    own balance, gates     451 ps       +41.5 ps     +14.9 / -40.5   1
f3-cts-c    plain sinks, gates     318 ps       +55.4 ps     +1.6 / -26.3    83
f3-cts-d    as c, ring chain       318 ps       +55.4 ps     +1.6 / -25.3    89
f3-cts      as d, hold by mode     318 ps       +55.2 ps     +14.7 / +2.3    32
==========  =====================  ===========  ===========  ==============  ============

The clock-tree margin of 50 ps is met in run f3-cts in both modes. In
``shift`` the worst setup slack is +4,324.5 ps and hold is +27.2 ps at SS
and +10.0 ps at FF. The flow's own session, which leaves ``scan_en`` free,
ends at +49.1 ps on paths that neither sign-off mode times.

5 Failed and Unchecked
======================

A trial that moved every register leaf buffer as well as the gates did not
settle. It moved about 190 of 215 branches in each pass, and the groups
ended 103 ps before to 243 ps after the mean, so it was dropped. The
leaf-to-leaf spread of the tree builder is not corrected. Hold at FF in
``func`` is +2.3 ps in the report session against the 10 ps margin of the
repair, because that session reads the constraints before the parasitics
and picks another reference register. Clock slew and the port-register
skew are judged on the routed layout.
