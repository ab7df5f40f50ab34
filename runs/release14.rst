.. ============================================================================
.. release14.rst    Record of release 1.4, spare cells and the ECO
.. ============================================================================

==========================================
Release 1.4: Spare Cells and the Row ECO
==========================================

1 Base Trials
=============

Release 1.4 rebuilds the base of release 1.3 with spare cells, and mends
three weaknesses that release 1.3 listed: the stage sample leaf was built
39.0 ps behind the free registers where placement planned 15 ps, the port
hold cell of the stage inputs drove the 75 um stage wire, and the hold
buffers had risen from 193 to 410. Trials t1 to t5 are ``make eco-spare
THREADS=8`` in work trees of the changed scripts, seeded with the
synthesis, floorplan and grid of run r13g, which no change touched.

1.1 Hold Buffers of Release 1.3
-------------------------------

The hold buffers of runs r13c and r13g were counted by checkpoint and
traced forward to the registers or macro pins that they serve. The counts
in the flow logs (RSZ-0032) fall short of the databases, so the databases
were counted. The result is given in the following table.

=============================================  =====  =====  =====  =====  =====  =====
Endpoint group                                 r13c                 r13g
---------------------------------------------  -------------------  -------------------
(stage that added the buffers)                 cts    grt    eco    cts    grt    eco
=============================================  =====  =====  =====  =====  =====  =====
Skew buffer to blend lanes                     10     20     0      163    79     0
Row assembler ``port_data`` to ``even_row``    0      0      0      43     8      2
``pixel_data`` to ``port_data``                65     3      0      65     0      0
``stage_position`` to the sample registers     0      0      0      0      9      0
Write data to the even macro of group 0        0      56     0      0      0      0
Scan inputs, every domain                      16     18     0      15     17     0
Ring (``ring_clk``)                            2      1      1      3      3      0
Sequencer                                      1      0      0      3      0      0
Total                                          94     98     1      292    116    2
=============================================  =====  =====  =====  =====  =====  =====

The rise is all on ``clk`` and mostly at the tree stage. The tree stage
gives each clock pin still over its slew target a driver of its own, after
the last balance of the gates. Copies of the root-level BUFx12f for the
data gates of groups 0 and 3 moved them from -22.0 and -26.6 ps to -41.6
and -31.4 ps against the free registers at SS (cts.rpt of r13g: -41.8 and
-31.6 ps), and hold repair then padded 212 lane inputs behind them. The
late branch of ``gen_beat[1].u_even_gate`` (+74.4 ps) added 53 on the row
assembler. The ring clock arrivals of the two runs were the same.

1.2 Trials
----------

Trial t1 added the spare clusters, the stage sample leaf behind a delay
buffer on the parent net of its old leaf, and the port hold cells at their
loads. Its results decided the later trials.

- The sample leaf was built 16.4 ps behind the free registers, against
  15 ps planned. Placement met its margin (+80.1 ps against 75 ps), and
  the tree stage read +48.2 ps against 50 ps, missed by 1.8 ps on the
  stage inputs.
- The tree stage placed 234 hold buffers, 129 of them on ``port_data``.
  Global route placed 495 more, 317 of them on the ring body and the
  holding register, and the final database held 740. The 13 spare flops
  on ``ring_clk`` had joined the free ring registers, which the tree stage
  gathers on its delay chain, and the ring body's clock ended 1.8 ps
  behind the holding register's at SS, against the 25 ps of
  ``CTS_RING_BODY_LAG`` (r13g: 69.4 ps). The ring spare flops were
  dropped.
- Sign-off failed the grid check on 1,092 supply pins of spare cells.
  ``global_connect`` passes over dont_touch cells (ODB-0383), so the
  supplies are now joined before the mark is set.
- Sign-off failed the port-register skew of ``clk``: a leaf of the pixel
  port registers ended 54.7 ps behind their mean, over the 41.65 ps bound.
  The port leaves are now balanced once more after the tree's slew
  buffers.
- The ECO stage connected 9 spares and rerouted 19 nets with no router
  violation, but the new net ``eco_row_underflow`` took two vias to M6 and
  M7, which the frozen check failed.

Trial t2 balanced the gates, the port leaves and the sample leaf again
after the slew buffers, as the analysis of Section 1.1 suggested, on the
placement of t1. The tree stage then read +37.5 ps and placed 133 hold
buffers where t1 placed 36 by the log, and the sample leaf ended 30.7 ps
behind. Only the port leaves are balanced again in the flow.

Trial t3 planned 22 ps of lag, to bring the stage inputs and the paths out
of the sample registers to about +54 ps each at the tree stage. The new
placement gave a tree whose presence compare of group 3 (``check_row`` to
``blank``) read +17.8 ps with 83 ps of skew against it, and the sample
leaf ended 40.9 ps behind. Trial t4 repeated its tree stage with the lag
set by a search over the tree nets within 80 um and the delay buffer
sizes at the end of the stage (21.4 ps against 22 ps), and read the same
+17.9 ps. The plan went back to 15 ps, and the search stayed in the flow.

Trial t5 is the flow of release 1.4: the plan at 15 ps with the search of
trial t4, the port leaves balanced again, no ring spare flops, and the
supplies of the spares joined before dont_touch. Its figures are given in
the following table beside those of release 1.3.

==============================  ==============  ==============
Figure                          r13g            t5
==============================  ==============  ==============
Stage sample lag at SS          39.0 ps         14.2 ps
Placement setup                 +74.9 ps        +78.7 ps
Tree stage setup                +54.8 ps        +39.7 ps
Global route setup              +40.1 ps        +35.9 ps
Detailed route setup            +27.7 ps        +30.4 ps
Hold buffers                    410             271
Port hold cells                 9               0
Port-register skew of ``clk``   38.3 ps         35.2 ps
Cell area                       6,773.2 um2     6,812.3 um2
Spare cells                                     585, 51.7 um2
==============================  ==============  ==============

The tree stage misses its 50 ps margin on the stage inputs from
``stage_valid``, which read +33.2 ps there in the flow's own mode and
carry the on-chip variation of the reference register's and the sample
registers' whole clock paths. The miss stays open in ``signoff/pending``.
Sign-off of t5 passed every check of the base but the record, whose wire
length was release 1.3's, and ``signoff run --record`` then wrote the base
rows of ``runs/signoff.csv``.

2 ECO Trials
============

The ECO stage ran on the final databases of trials t1 and t5. In every run
it found the eight signals of Section 2 of the ECO document as the only
ones that the patch changes, took the same 9 spares, and left no router
violation and no retry after DRT-1231. The layer rules were set by the
runs of the following table, judged by sign-off's frozen check.

=====  ==========================================  ===================================  ==============
Run    Layers of the changed nets                  Frozen layers changed                Nets rerouted
=====  ==========================================  ===================================  ==============
t1     guides M2 to M7, router M2 to M7            M6, M7, V5, V6 (eco_row_underflow)   19
eco2   guides M2 to M5, router M2 to M5            stopped, DRT-0155 on net9555
eco4   guides moved below M5, router M2 to M7      M6, V5 (one via on the branch)       19
eco5   guides moved below M4, router M2 to M7      M6, V5 (the branch and net7801)      19
t5     guides moved below M5, router M2 to M7      none held (M7 to M9, V6 to V8)       125
=====  ==========================================  ===================================  ==============

Runs eco2 to eco5 are the ECO stage on the base of trial t1, with the
stage script in its later forms. The frozen table holds M7 to M9 and V6
to V8, since the branch of ``eco_row_underflow`` takes a via to M6. On the
base of t5 the router moved 106 nets besides the 19 whose pins changed,
on M2 to M6, which the frozen check counts as rerouted.

3 Release Runs
==============

Run r14a is ``make signoff THREADS=8`` of commit 88b2e80 in a clean
checkout with an empty build folder. It rebuilt the base of trial t5 with
equal stage reports, sign-off figures and stage sample search (BUFx5 on
``clknet_4_15__leaf_clk``, 14.2 ps), and the ECO on it with the same 9
spares and 125 rerouted nets. Both sign-offs ended with SIGNOFF PASS, the
record check included. Their figures are given in the following table.

==============================  ==============  ==============
Figure                          Base            ECO
==============================  ==============  ==============
Setup at SS                     +30.4 ps        +30.4 ps
Hold at FF                      +4.4 ps         +4.4 ps
Power at TT                     69.62 mW        69.62 mW
Static IR drop                  2.42%           2.42%
Cell area                       6,812.3 um2     6,812.3 um2
Port-register skew              35.2 ps         35.2 ps
Cells added, removed, resized                   0, 0, 0
Nets rerouted                                   125 (goal 125)
==============================  ==============  ==============

``runs/excerpts.txt`` and ``runs/excerpts_eco.txt`` hold the worst paths,
the IR summaries, the clock-tree arrivals and the own checks' figures of
both sign-offs, and ``runs/eco_nets.txt`` the ECO stage's report with the
spares used and the nets rerouted by name.

The target of run r14a then stopped on its summary line, a ``tail -3``
with two files, after every check had passed. Run r14d is ``make signoff``
of commit 2be8a0e, which mends that line, in the build folder of r14a,
where every stage was up to date, so it ran the two sign-offs and the own
checks again. It ended with ``make signoff: signoff of the base and the ECO and own
checks passed``, both sign-offs at SIGNOFF PASS. Runs r14b and r14c are ``signoff run --release`` of
the base and the ECO on the same build. Both ended with SIGNOFF PASS, the lock check included (29 checks of the
base and 30 of the ECO).
