.. ============================================================================
.. release17.rst    Record of release 1.7, the RC correlation of release 1.6
.. ============================================================================

==========================================
Release 1.7: RC Correlation
==========================================

1 Miss of Release 1.6
=====================

Release 1.7 is a new layout of the RTL of release 1.6, for the RC
correlation of item 3 of the flow bring-up of the statement of work,
which release 1.6 missed. Its RTL, tests, constraints, synthesis,
floorplan and power grid are those of release 1.6; placement and the
stages after it are new. ``make correlation`` of the release 1.6 run
(run r16b) gave::

    mean slack difference, estimate - extracted        -0.4 ps
    largest slack difference                           39.8 ps  entry_bits[1]$_DFF_P_/D
    endpoints beyond 30.0 ps                              4 of 500
    wire capacitance, global-route estimate         45197.9 fF
    wire capacitance, extracted                     42345.3 fF
    capacitance difference                              6.7 %
    correlate: FAIL

All four endpoints were ``entry_bits`` registers of group 0, with less
slack routed than estimated. The path into ``entry_bits[1]`` gives the
arrivals below (ps at SS, from the clock source, estimate against
extraction of run r16b). The clock arrives 20 ps earlier routed at both
ends; the data path then grows by 33.6 ps over the six buffers of the
broadcast of ``u_dose.threshold[3]`` and the first gate of the
comparator, and by 7.1 ps more to the register.

==================================  ==========  ========  ========  ======
Pin                                 Cell        Estimate  Routed    Gain
==================================  ==========  ========  ========  ======
``threshold[3]/QN``                 SDFHx4      399.8     379.9     -19.9
``place10892/Y``                    BUFx2       449.9     434.6     -15.3
``wire11853/Y``                     BUFx3       504.4     492.9     -11.5
``place10891/Y``                    BUFx2       555.1     552.7     -2.4
``wire11832/Y``                     BUFx4       604.3     601.6     -2.7
``place10890/Y``                    BUFx2       668.0     673.0     +5.1
``wire11813/Y``                     BUFx8       705.2     710.1     +4.9
``_68404_/Y``                       AOI22x1     767.0     780.7     +13.7
``entry_bits[1]/D``                 SDFHx1      982.3     1003.1    +20.8
==================================  ==========  ========  ========  ======

The nets of this broadcast had 1 to 15 loads and 53 to 84 um of routed
wire each.

2 Cause
=======

2.1 Wire delay by net
---------------------

``make correlation-nets`` (``scripts/correlate.tcl``, action ``nets``)
compares each signal net between the two sessions of the correlation
check: the wire delay from the driver pin to the load pin of latest
rising arrival at SS, the wire capacitance and the vias. On run r16b it
gave the following, by the estimated wire delay of the nets (sums over
the nets of each row).

=============  ======  ==========  ==========  =====  =======  =====
Estimate (ps)  Nets    Estimated   Routed      Ratio  C ratio  Vias
=============  ======  ==========  ==========  =====  =======  =====
0 to 2         45,301  10,503.1    10,512.2    1.001  0.873    1.49
2 to 5         1,324   4,330.9     4,984.9     1.151  1.009    1.79
5 to 10        1,021   7,204.9     8,563.5     1.189  1.036    1.78
10 to 20       480     6,635.4     7,597.4     1.145  1.031    1.96
20 to 30       100     2,368.7     2,665.0     1.125  1.016    2.16
30 to 50       17      587.3       640.5       1.090  1.011    2.10
=============  ======  ==========  ==========  =====  =======  =====

Nets of 5 ps or more of estimated wire delay, by their loads:

=====  ====  =====  =======  =====
Loads  Nets  Ratio  C ratio  Vias
=====  ====  =====  =======  =====
1      434   1.180  1.032    1.68
2-3    414   1.124  0.997    1.67
4-7    303   1.125  1.042    1.80
8-15   219   1.163  1.052    2.10
16+    248   1.201  1.065    1.97
=====  ====  =====  =======  =====

Every net with some wire reads 12 to 20% more wire delay routed than
estimated, at a capacitance within 7%, and carries about twice the vias
of its global route. The trunks of the broadcast nets run along M3 and
step down to M2 at their loads: ``net11812``, the last net of the table
of Section 1, has 17 V2 vias in its global route and 69 routed. The
short nets go the other way: their capacitance reads 13% high in the
estimate, since the global route counts the pin access of a net as M2
wire. A path's error is the balance of the two. It stays near zero on
the mean (-0.4 ps), and reaches the bound where long nets lie in series,
which the broadcasts do: 93 nets of 8 loads or more read 20 ps of wire
or more in the estimate.

2.2 The layer values
--------------------

The layer values cannot mend both errors. The global-route session of
the check (action ``global``) was run again on ``6_grt.odb`` of r16b
with ``CORRELATE_RC`` files that scale the fitted resistance of
``flow/rc_fit.tcl`` and keep its capacitance, and its slacks were
compared with those of the routed session of r16b, with the following
results (ps, estimate less extracted). The files and the comparison were
made by hand for this record and are not in the tree.

=====================================  ==========  =======  =======  ======
Resistance of the fit                  Beyond      Largest  Lowest   Mean
=====================================  ==========  =======  =======  ======
as fitted                              4 of 500    +39.8    -17.5    -0.4
times 1.15                             1 of 500    +31.2    -22.5    -4.8
times 1.25                             2 of 500    +28.4    -31.2    -7.9
M2 1.29, M3 1.09, M4 1.11, M5 1.19,    2 of 500    +30.9    -21.9    -4.8
M6 1.11 (fit of the wire delays)
M2 1.29, M3 to M6 1.15                 1 of 500    +30.2    -25.0    -5.7
=====================================  ==========  =======  =======  ======

A higher resistance moves every endpoint down together, so the spread of
57 ps stays and the paths of short nets cross the bound from below before
the broadcast paths leave it from above. The fourth row fits a factor
for each layer, by least squares by hand, to the wire delays of the nets
with 2 ps or more of estimated wire. The layer values were kept as
fitted.

3 Mend
======

Placement (``place.tcl``) now buffers the nets of 8 loads or more
(``PLACE_BROADCAST_LOADS``) first, on their own, with wires cut at
``PLACE_BROADCAST_WIRE`` um, before the 70 um cut of the other nets. The
other nets are held with dont_touch during that pass. Each net's error
grows with its wire delay, so shorter segments of the broadcasts shrink
the sum of the errors along a broadcast path, as long as the cut does
not add buffers in series.

The cut took two trials from placement on, t17a and t17b, on the
synthesis, floorplan and grid of run r16b, and trial t17c took the
placement and tree of t17b and ran global route on with area recovery
from 70 ps.

=======  =========  ========  ======  ======  ======  ===================  ===========
Trial    Cut,       Place     Tree    Global  Route   Correlation          Cells
         recovery                     route
=======  =========  ========  ======  ======  ======  ===================  ===========
r16b     70, 80     +80.2     +54.3   +40.4   +19.7   4 of 500, +39.8      6,868.0
t17a     40, 80     +80.0     +51.2   +37.5   +31.3   4 of 500, +42.7      6,877.8
t17b     50, 80     +80.0     +55.0   +40.1   +33.5   0 of 500, -23.4      6,878.9
t17c     50, 70     +80.0     +55.0   +40.1   +32.1   0 of 500, +25.2      6,874.7
=======  =========  ========  ======  ======  ======  ===================  ===========

Slacks are the stage reports' worst setup slack in ``func`` at SS (ps).
The cells are the standard-cell area in um2 of the final database for
r16b and t17b, and of the routed database for t17a and t17c, whose
finish stage adds the hold buffers of its repair (0.4 um2 in t17b).
``correlation-nets`` counted 19 nets of 8 loads or more with 20 ps or
more of estimated wire in t17a and 23 in t17b, against 93 in r16b.

At 40 um (t17a) the worst path, from ``u_dose.threshold[3]`` to
``entry_bits[13]``, took seven buffers in series and grew 21.2 ps to the
first gate of the comparator, against 33.6 ps over six buffers in r16b.
The comparator's output net to the entry register, through a BUFx2 and
an INVx1, grew 15.9 ps more, and four endpoints of group 0 ended beyond
the bound (42.7 ps). At 50 um (t17b) the broadcast into ``entry_bits[1]``
took four buffers and grew 16.9 ps to the comparator, and that endpoint
ended 14.4 ps below its estimate; the worst endpoint, ``entry_bits[56]``,
ended 23.4 ps above it. The same output net of the comparator into
``entry_bits[13]`` grew 14.2 ps in t17b. The margin of the check thus
rests on both parts of such a path, and a new layout can move its worst
endpoint by several ps either way.

The cut and the hold buffers of global route that follow it added about
14 um2 of cells (t17b against r16b), which left 1.1 um2 under the goal
of 6,880 um2. Area recovery from 70 ps instead of 80 recovered 70.3 um2
against 66.5 um2 and keeps the cells about 5 um2 under the goal (t17c).

4 Release Run
=============

Run r17b is the release build of commit 23c155a: ``make signoff
THREADS=8`` in a clean work tree of that commit, seeded with the
synthesis, floorplan and grid of run r16b, which the stamps of 23c155a
took as they were, so that placement onwards ran at 23c155a. Its routed
DEF and SPEF equal those of trial t17c. ``make signoff`` ended with every
own check passed and the sign-off command failing on its record alone,
since the wire length of the new layout, 276,943 um, lies 2.4% under the
283,863 um that ``runs/signoff.csv`` held from run r16b::

    fail wire_length_um: 2.7694e+05, recorded as 2.8386e+05 (within 5.68e+03)
    SIGNOFF FAIL canoas_tdl (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff: failed:  signoff

Run r17c, ``make finish views THREADS=8`` of commit a2876bb, whose
``place.tcl`` differs from 23c155a in a comment, seeded in the same way,
repeats the netlist, DEF, SPEF, GDS and stage reports of r17b
(``scripts/compare_builds.sh``), and its ``make correlation`` gives the
same figures.

``signoff run --record`` of the build of r17b (run r17r) ended with
SIGNOFF PASS (27 checks) and wrote ``runs/signoff.csv``, and
``signoff run --release`` of the same build with that record (run r17v)
ended as given in Section 5. The correlation check of ``make signoff``
on r17b gave::

    mean slack difference, estimate - extracted        -0.8 ps
    largest slack difference                           25.2 ps  entry_bits[97]$_DFF_P_/D
    endpoints beyond 30.0 ps                              0 of 500
    wire capacitance, global-route estimate         44239.3 fF
    wire capacitance, extracted                     41291.0 fF
    capacitance difference                              7.1 %
    correlate: PASS

The stage reports of r17b give the following.

==============  ======  ==========  ============  ============
Stage           Margin  Setup       Hold at FF    State
==============  ======  ==========  ============  ============
Placement       75 ps   +80.0 ps    -14.9 ps      met
Clock tree      50 ps   +55.0 ps    +0.0 ps       met
Global route    35 ps   +40.1 ps    +5.5 ps       met
Detailed route  15 ps   +32.1 ps    +2.6 ps       met
ECO and finish          +32.1 ps    +4.6 ps
==============  ======  ==========  ============  ============

Sign-off's figures are a setup slack of +32.1 ps at SS, a hold slack of
+4.0 ps at SS and +4.6 ps at FF, 6,874.8 um2 of cells against the goal of
6,880, 69.77 mW at TT, an IR drop of 2.34%, and a port-register skew of
``clk`` of 28.8 ps at SS, set by ``sample_row[0]``, against 41.65 ps.
The own checks gave 371 hold buffers against 500 (322 in r16b; global
route added 232 against 154, most of them on scan inputs of group 3
within a picosecond of the 6 ps hold margin), 570 spare cells in 38
clusters (50.42 um2) with every placed cell within 25.1 um of one, and
the clock tree of ``clk`` as in r16b: the stage sample registers 30.9 ps
behind the free registers at SS and 14.9 ps at FF. The worst setup path
at sign-off runs from ``u_dose.threshold[3]`` of group 0 into
``entry_bits[15]`` (``runs/excerpts.txt``).

``make correlation-nets`` on r17b counted 22 nets of 8 loads or more
with 20 ps or more of estimated wire, against 93 in r16b, and gave the
following rows by estimated wire delay.

=============  ======  ==========  ==========  =====  =======  =====
Estimate (ps)  Nets    Estimated   Routed      Ratio  C ratio  Vias
=============  ======  ==========  ==========  =====  =======  =====
0 to 2         45,485  10,350.5    10,323.9    0.997  0.864    1.49
2 to 5         1,324   4,389.1     5,072.6     1.156  1.007    1.81
5 to 10        1,064   7,583.2     9,001.5     1.187  1.039    1.79
10 to 20       513     7,021.3     8,092.2     1.153  1.037    1.97
20 to 30       35      824.8       931.5       1.129  1.011    2.04
30 to 50       4       139.9       138.8       0.992  0.971    2.45
=============  ======  ==========  ==========  =====  =======  =====

The ratios of the nets with some wire are those of r16b: the cut
shortened the long nets and left the error of each net as it was.

5 Open Items and Weaknesses
===========================

``signoff run --release`` (run r17v) ended with SIGNOFF PASS (29 checks, the lock and the record among them). Every target
of the statement of work and every own check holds on run r17b, so
``signoff/pending`` is removed. What the runs show beyond that:

- The estimate still reads the wire delay of every net with some wire
  12 to 21% low (r16b and r17b). The cut keeps the sum of those errors
  inside the bound on this layout (largest 25.2 ps), and a cut of 40 um
  missed it (Section 3), so a later layout of this block can miss it
  again.
- The cell area is 5.2 um2 under its goal. The hold buffers of global
  route follow its 6 ps hold margin closely: they gave 8.3 um2 of the
  14 um2 that trial t17b added to run r16b.
