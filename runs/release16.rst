.. ============================================================================
.. release16.rst    Record of release 1.6, the new layout of release 1.5
.. ============================================================================

==========================================
Release 1.6: Stage Margins and Correlation
==========================================

1 Misses of Release 1.5
=======================

Release 1.6 is a new layout of the RTL of release 1.5. The RTL, tests,
constraints, floorplan and placement scripts are unchanged, and the
placement of its runs equals that of run r15d. The final run of release
1.5 (run r15c, rebuilt as r15d) missed three stage margins and the RC
correlation, which its stage reports and ``make correlation`` (run r15e)
show as follows::

    cts, mode func, 5_cts.odb, parasitics placement estimate
    worst setup slack at SS            37.5 ps
    stage setup margin                   50 ps, missed by 12.5 ps

    grt, mode func, 6_grt.odb, parasitics global-route estimate
    worst setup slack at SS            34.5 ps
    stage setup margin                   35 ps, missed by 0.5 ps

    route, mode func, 7_route.odb, parasitics extracted (kit rules)
    worst setup slack at SS             9.3 ps
    stage setup margin                   15 ps, missed by 5.7 ps

    largest slack difference                           37.0 ps  entry_bits[31]$_DFF_P_/D
    endpoints beyond 30.0 ps                              2 of 500
    correlate: FAIL

1.1 Stage inputs
----------------

The misses at the tree stage and global route were on the paths from
``stage_valid`` into the 33 stage sample registers. The input delay of a
port counts from the late clock arrival at the reference register of the
port budgets, and the path ends at the early arrival at the sample
registers. With 5% of derate each way, the two clock paths of about
300 ps part by 47 ps at SS (320.0 ps late at the reference register
against 285.7 ps early at ``sample_row[11]`` in r15c), while the planned
lag of 15 ps is ideal latency, which placement sees without derate. The
tree stage built the sample leaf for the plan, 13.0 ps behind the free
registers, and so left the input paths at +37.5 ps and the paths out of
the sample registers, the adders into the group rows, at +70.4 ps.

Tried on the tree of r15d in one session, the tap of the sample leaf set
both figures as follows (placement estimate, ps at SS, hold of the inputs
at FF).

=======================  =====  ==========  ==========  =========
Tap of the delay buffer  Lag    Into        Out of      Hold into
=======================  =====  ==========  ==========  =========
``clock_split_97``       13.0   +37.5       +70.4       +14.1
``clock_split_63``       27.4   +50.3       +56.0       +7.9
``clknet_4_14_0_clk``    32.2   +55.2       +60.9       +10.5
``clknet_4_13_0_clk``    38.8   +59.5       +69.9       +4.5
``clknet_4_6_0_clk``     44.9   +65.7       +38.2       -4.2
=======================  =====  ==========  ==========  =========

1.2 Weak drivers on long nets
-----------------------------

The detailed-route miss and both correlation misses were the dose paths
of lanes 30 and 31 of group 0. An AND3x1 drove 43 um to an OR2x4, 6.6 fF
of wire in the global-route estimate at 93 ps of slew, under the 96 ps
bound of the slow nets, and 8.6 fF and 119 ps once routed. The global
route ran the net along M2 for 25 um, and the fit of ``flow/rc_fit.tcl``
gives M2 58% of the kit's capacitance, because the global route counts
the pin access of every net as M2 wire.

2 Mends
=======

2.1 Sample leaf for slack
-------------------------

The tree stage (``cts.tcl``) now tries the delay buffer of the sample leaf
on each tree net within 80 um and in each size, as before, and keeps the
try with the best worst setup slack at SS over the paths into and out of
the sample registers, among the tries whose lag stays within 32 ps
(``CTS_SAMPLE_LAG_MAX``) for the port-register skew of sign-off and whose
inputs keep 6 ps of hold at FF (``CTS_SAMPLE_HOLD_MIN``). The plan of
15 ps for placement is unchanged, so the placement is that of release
1.5. On that placement the stage keeps the leaf on
``clknet_4_12_0_clk`` behind a BUFx8, 30.9 ps behind the free registers,
with +52.8 ps into the registers and +63.5 ps out of them before repair,
and the tree stage reads +54.3 ps.

2.2 Drivers of long nets
------------------------

Global route (``grt.tcl``) now takes the wire capacitance of each net on
the kit's layer values from its global-route length on each layer, and
scales the slew at the driver's pin by the ratio of the net's load on the
kit's values to its load on the fit. Each net with 4 fF of wire or more on
the kit's values, whose driver has less than 130 ps of setup slack, has
its driver, flip-flops included, sized in SLVT for 75 ps or less at that
pin. It runs after the design repair and after the first setup repair,
and area recovery keeps these drivers. Recovery starts at 80 ps instead of
100, which takes back the area of the resized drivers.

The rule took three trials on the tree of section 2.1, each from the
global-route stage on, as given in the following table.

=======  ===========================================  ==========  =============  ===============
Trial    Rule                                         Route       Correlation    Design area
=======  ===========================================  ==========  =============  ===============
r16a     fitted estimate, slack under 100 ps, 60 ps   +11.5 ps    3 of 500,      18,237 um2
                                                                  37.1 ps
r16a3    kit's load, slack under 130 ps, 60 ps,       +25.6 ps    3 of 500,      18,256 um2
         one size a pass                                          35.0 ps
r16a7    kit's load, slack under 130 ps, 75 ps,       +19.7 ps    4 of 500,      18,233 um2
         SLVT, sized once, recovery from 80 ps                    39.8 ps
=======  ===========================================  ==========  =============  ===============

The design area is OpenROAD's at the end of global route, macros
included, against 18,239 um2 for r15d. Trial r16a kept the drivers that
the fitted estimate judged, and missed an AND5x1 with 29 um of M2 in its
route (4.9 fF estimated, 9.4 fF routed, ``entry_bits[31]`` 37.1 ps below
its estimate) and the QN pin of an SDFHx1 on 53 um of M3 (9.4 fF
estimated, 12.1 fF routed), which set the detailed-route figure, since
flip-flops were left out. Trial r16a3 upsized one size a pass, and a
resized cell drops the estimate of the nets on its pins until the next
incremental route, so the nets beside a resized cell read their slew
without wire (18.9 ps at ``place10892/Y`` against 65.8 ps estimated).
The broadcast of ``u_dose.threshold[3]`` through ``place10892`` kept its
BUFx2 and set the worst endpoint of its correlation,
``entry_bits[14]``. Estimating again between the passes stopped the next
setup repair with EST-0104 (trials r16a4 and r16a5), which a short
session reproduced: two rounds of resizing, incremental route and
estimate before ``repair_timing`` stop it, one round does not. The rule
therefore measures every net on the estimate that the repair before it
kept whole and sizes each driver once.

Runs r16c to r16c6 ran global route alone on the same tree to weigh the
cell area of the rule. With the rule of r16a3 at 75 ps (r16c) the design
area was 18,246 um2, and at 60 ps with SLVT tried first (r16c2)
18,250 um2. The same with recovery from 80 ps (r16c3) recovered 66.9 um2
against 59.5 um2 from 100 ps. With the rule of r16a7, recovery from
100 ps ended at 18,240 um2 (r16c6) and from 80 ps at 18,233 um2 (r16a7),
so recovery starts at 80 ps.

3 Remaining Correlation Miss
============================

The rule of trial r16a7 took the detailed-route margin from +9.3 to
+19.7 ps, but the RC correlation still fails on four endpoints, all of
them ``entry_bits`` registers with less slack routed than estimated. The
worst, ``entry_bits[1]``, reads +88.1 ps in the global-route estimate and
+48.3 ps routed. Along its path from ``u_dose.threshold[3]`` the
launch and capture clocks both arrive about 20 ps earlier routed, which
cancels, and the data path grows by 40 ps, most of it as wire delay on
the broadcast of the threshold bit through the buffers that drive 10 to
15 loads each. The arrivals from the launch clock pin are as follows (ps
at SS, estimate against extraction).

==========================  ==========  ==========  ======
Pin                         Estimate    Routed      Gain
==========================  ==========  ==========  ======
``place10892/Y`` (BUFx2)    116.2       120.5       +4.3
``wire11853/Y`` (BUFx3)     170.7       178.8       +8.1
``place10891/Y``            221.4       238.6       +17.2
``place10890/Y``            334.3       358.9       +24.6
``_68404_/Y``               433.3       466.6       +33.3
``entry_bits[1]/D``         648.6       689.0       +40.4
==========================  ==========  ==========  ======

The wire from ``wire11813`` (BUFx8, 15 loads, 26 fF) to ``_68404_``
takes 33.0 ps estimated and 40.4 ps routed. That is the resistance of a
long net with many loads, which the slew at its driver's pin does not
show and no driver size mends: it needs shorter segments, which the
placement's wire limit of 70 um and fanout limit of 24 set. A change
there changes the placement, and it was not tried. The release 1.5 run
had 2 of 500 endpoints beyond the bound (37.0 ps), and the three trials
of this release 3, 3 and 4 (37.1, 35.0 and 39.8 ps). The item stays open
in ``signoff/pending``.

4 Release Run
=============

Run r16b is the release build of commit 7f77bed. Its synthesis,
floorplan, grid, placement and tree stage were made from an empty build
folder at commit 05372c6, whose tree script and settings equal those of
7f77bed, and ``make finish views THREADS=8`` of 7f77bed made global route
onwards. Its placement DEF equals that of run r15d, and its final
netlist, DEF, SPEF and GDS equal those of trial r16a7
(``scripts/compare_builds.sh``). ``make signoff THREADS=8`` on that
build ended as follows::

    SIGNOFF PASS canoas_tdl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff: failed:  correlation

Its stage reports give the following.

==============  ======  ==========  ============  ============
Stage           Margin  Setup       Hold at FF    State
==============  ======  ==========  ============  ============
Placement       75 ps   +80.2 ps    -14.9 ps      met
Clock tree      50 ps   +54.3 ps    +0.0 ps       met
Global route    35 ps   +40.4 ps    +5.9 ps       met
Detailed route  15 ps   +19.7 ps    -0.8 ps       met
ECO and finish          +19.7 ps    +4.2 ps
==============  ======  ==========  ============  ============

The correlation check gave::

    mean slack difference, estimate - extracted        -0.4 ps
    largest slack difference                           39.8 ps  entry_bits[1]$_DFF_P_/D
    endpoints beyond 30.0 ps                              4 of 500
    capacitance difference                              6.7 %
    correlate: FAIL

Sign-off's figures are a setup slack of +19.7 ps at SS, a hold slack of
+4.1 ps at FF, 6,868.0 um2 of cells against the goal of 6,880, 69.81 mW
at TT, an IR drop of 2.34%, and a port-register skew of ``clk`` of 28.3 ps
at SS, set by ``sample_row[0]``, against 41.65 ps. Every other own check
passed, among them 322 hold buffers against 500. ``signoff run
--record`` of the same build (run r16r) wrote ``runs/signoff.csv``.
The design is not signed off, since the own correlation check fails.
