.. ============================================================================
.. correlation.rst    Record of the RC fit and its correlation
.. ============================================================================

==========================================
RC Correlation
==========================================

1 Method
========

``scripts/correlate.tcl`` fits the per-layer resistance and capacitance
that ``set_layer_rc`` gives the pre-route estimates. Its ``fit`` action
extracts ``7_route.odb`` with the kit's rules and reads each signal net's
wire capacitance and wire resistance. It fits them by least squares against
the per-layer lengths of the same net in the global route of
``6_grt.odb``, since the estimate applies the layer values to those
lengths. Via resistance stays at the kit's values and is taken off before
the fit. Each net is weighted by its length, and clock nets are left out,
because their trunks keep double spacing. A layer with under 1% of the
wire keeps the kit's values. The result is written to ``flow/rc_fit.tcl``,
which ``flow/scripts/setup.tcl`` reads after the kit's values whenever it
exists.

The ``check`` action compares ``6_grt.odb`` with global-route estimates and
``7_route.odb`` with extracted parasitics, both in ``func`` at SS and with
the constraints read after the parasitics. It takes the 500 worst setup
endpoints of the routed database and their slack in both, and the total
wire capacitance of all signal and clock nets. It fails when one endpoint
differs by more than 30 ps or the capacitance by more than 10%.

2 Fitted Values
===============

The fit of run f3-route, committed as ``flow/rc_fit.tcl``, is given in the
following table beside the kit's values and the wire on each layer.

=====  ===========  ===========  =========  =========  ===========  ===========
Layer  R (kohm/um)  Kit R        C (fF/um)  Kit C      Global (um)  Routed (um)
=====  ===========  ===========  =========  =========  ===========  ===========
M2     2.971e-02    4.623e-02    0.0878     0.1845     112,379      62,276
M3     3.798e-02    3.633e-02    0.1569     0.1540     99,769       100,489
M4     2.047e-02    2.031e-02    0.1592     0.1894     46,807       48,174
M5     1.879e-02    1.930e-02    0.1139     0.1716     13,527       13,402
M6     1.209e-02    1.186e-02    0.1459     0.1761     16,726       16,672
M7     kit          1.253e-02    kit        0.1470     0            1
=====  ===========  ===========  =========  =========  ===========  ===========

The global route counts the pin access of every net as M2 wire, almost
twice the routed M2, so the fitted M2 capacitance is half the kit's. On M3
to M6 the lengths agree within 3%, and the fitted capacitance lies 0 to
34% below the kit's, most on the sparse M5. The global route of run
f3-route was itself made with the fit of run f3-route-b (commit 3fd4bd3),
whose capacitances lie within 2% of these and whose resistances were up to
38% higher (M2).

3 Results
=========

The check on run f3-route is given in the following table for the
committed fit, for the same fit unweighted, and for the kit's values read
by ``tests/cases/correlate_stock_rc.sh``.

==============================  ===========  ===========  ==============  =========
Fit                             Cap error    Mean diff    Largest diff    Beyond 30
==============================  ===========  ===========  ==============  =========
committed fit                   +4.6%        +3.8 ps      +32.6 ps        1 of 500
same, unweighted                +5.1%        +3.1 ps      +33.0 ps        1 of 500
kit values                      +42.5%       -34.2 ps     -70.9 ps        310 of 500
==============================  ===========  ===========  ==============  =========

The check fails on the kit's values, as it must. The earlier attempts were
made on run f3-route-b, before the check read the constraints after the
parasitics. They are compared in the following table.

=====================================  ===========  ===========  ==============  =========
Fit on run f3-route-b                  Cap error    Mean diff    Largest diff    Beyond 30
=====================================  ===========  ===========  ==============  =========
kit values                             +42.9%       -23.4 ps     -72.3 ps        131
routed lengths                         +20.0%       -6.6 ps      +46.3 ps        2
global-route lengths                   +4.2%        +4.0 ps      +46.7 ps        4
as above, weighted, no clock nets      +4.5%        +4.5 ps      +35.2 ps        4
as above, V2 and V3 fitted             +4.5%        +8.3 ps      +44.0 ps        40
=====================================  ===========  ===========  ==============  =========

The fit on routed lengths gives the true capacitance per micron, but the
estimate applies it to the longer global route and overstates the total by
20%. Fitting V2 and V3 as well doubled their resistance and spoiled the
endpoints, so the vias keep the kit's values.

4 Remaining Miss
================

The capacitance bound holds with a wide margin, and one endpoint of 500
misses the slack bound, ``entry_bits[19]`` by 32.6 ps. The differences
spread about 10 ps around a mean of +4 ps, and the misses of the earlier
attempts were single nets that no layer value can follow. On one, an
INVx1 drives 56 um of M5 that is estimated at 9.6 fF and extracted at
14.1 fF, with the same length in both routes, so the difference is
coupling to its neighbours. On another, a BUFx10 net of 38 sinks has 112
V2 cuts after detailed route against 35 in the global route, which adds
22 ps at its far sink. The capture clock also arrives about 10 ps earlier
with extraction, because the trunk nets keep double spacing and the
estimate does not.

Item 3 of the statement of work is therefore not met on run f3-route by
one endpoint. Upsizing the drivers of long single nets in the global-route
repair would reduce their coupling share, and it is the next attempt.

5 Clock Trees of Commit 8182aff and Later
=========================================

The committed fit of run f3-route was kept, and the check was run again
on the builds that followed. Its results are given in the following
table, together with the largest error of each build.

==================  ==========  ===========  ==============  =========  ==========================================
Build               Cap error   Mean diff    Largest diff    Beyond 30  Largest error
==================  ==========  ===========  ==============  =========  ==========================================
34845ad             +4.4%       +8.7 ps      +48.7 ps        67 of 500  88 um M5 net, 12.5 fF of coupling to
                                                                        two parallel neighbours
dev2-route          +4.5%       +8.0 ps      +28.8 ps        0 of 500
dev-route           +4.4%       +6.8 ps      +31.8 ps        4 of 500   select net of 45 loads, 31 ps more wire
                                                                        delay to its far pin
==================  ==========  ===========  ==============  =========  ==========================================

The errors of each endpoint were split into the launch clock, the capture
clock and the data path by timing both databases with the same script. On
the release database of commit 34845ad the clock arrivals were 19 ps
later in the estimate than extracted, at launch and capture alike, so they
cancel, and the data paths were 9 ps slower once extracted. Its largest
error came from one long M5 net whose extraction held 12.5 of its 16.0 fF
as coupling to two bus neighbours that run beside it for its whole length.
A fit of every layer on the routed lengths, with M2 alone on the global
lengths, gave M5 0.112 fF/um against the committed 0.114 and left 62 of 500
endpoints beyond the bound, so it was not kept. A fit on the nets of 30 um
and more gave the same values. The per-layer averages are therefore right,
and the outliers are single nets.

On run dev-route the clock parts differ by under 7 ps and the largest
errors lie on the data path through one BUFx5 that drives a lane-select
net of 45 loads across a lane group. Extraction gives its far pin 31 ps
more wire delay than the global-route estimate of the same net. Placement
now buffers every net to 24 loads (commit 5f58532), which takes such nets
apart, and the check of the release builds in ``signoff.rst`` uses that
placement.

6 Release Builds of Commit 5f58532
==================================

On the release builds the check found 3 of 500 endpoints beyond 30 ps,
the worst 40.2 ps, with the mean difference 5.0 ps and the total wire
capacitance 3.6% apart (40,424 fF estimated, 39,016 fF extracted). All
three misses are address inputs of macros fed from
``u_sequencer.read_segment``. Along the worst path the estimate and the
extraction agree within 2 ps up to the fanout buffers, and then part in
the last three stages, as the following lines of the path at SS show
(estimate left, extraction right, load in fF, slew and delay in ps)::

    fanout6463/Y (BUFx2)   24 loads  19.8  128.6  80.1   |  21.7  142.3  82.9
    _40678_/Y (AND2x2)                8.1   58.6  68.3   |  10.9   77.4  82.8
    place5455/Y (BUFx2)              15.6  102.8  61.3   |  21.1  140.5  69.8
    macro/addr_in[6]                       79.7  10.8    |        110.9  18.3

The net from ``place5455`` to the macro pin carries 35% more capacitance
once routed, and the weak repair buffers turn that into 27 ps of extra
delay and 31 ps of extra slew. The placement's fanout limit inserted the
BUFx2 fanout buffers, and global-route repair left them at that size. A
third attempt would size the drivers of the nets into macro pins for
their routed load before detailed route.

7 Trial of a Slew Limit at Global Route
=======================================

The third attempt was made as a trial (run trial3) after the release, on
a copy of the build folder of release build B, from its clock-tree
database on. A working copy of ``grt.tcl`` set a design-wide maximum
transition of 120 ps ahead of the global-route ``repair_design``, with its
20% margin, so that no signal net is left with a slow edge whose delay
follows every error of its capacitance. The repair found 1,412 slew
violations, resized 1,119 cells and inserted 2,050 buffers (+1.6% of the
design area that the repair reports, macros included; sign-off's
standard-cell area grew 4.3%, Section 8). The results are compared in the following table.

=============================  ==================  ==================
Figure                         Release build B     trial3
=============================  ==================  ==================
Global route, setup at SS      +40.1 ps            +40.1 ps
Detailed route, setup at SS    +18.5 ps            +26.5 ps
Detailed route, hold at FF     +3.8 ps             +6.2 ps
Endpoints beyond 30 ps         3 of 500            0 of 500
Largest slack difference       +40.2 ps            -27.7 ps
Mean slack difference          +5.0 ps             +5.7 ps
Capacitance difference         3.6%                2.8%
=============================  ==================  ==================

The trial meets the correlation bound and gains 8 ps of setup after
detailed route. It ran only through detailed route and the correlation
check, so the change went into ``grt.tcl`` at commit d6c5f19 and then
through a release build (Section 8).

8 Release Build of Commit d6c5f19
=================================

Commit d6c5f19 sets the 120 ps transition limit in ``grt.tcl`` ahead of
the global-route repair, as in the trial. Its release build (run relA3,
``signoff.rst``, Section 8) started from an empty build folder. Its
clock-tree database equals that of release build B, and its global-route
guides, routed database, routed SPEF (but for its date) and stage reports
equal those of the trial. The check on it gave::

    mean slack difference, estimate - extracted         5.7 ps
    largest slack difference                          -27.7 ps  gen_group[0].u_group.gen_lane[27].u_lane.product[4]$_DFF_P_/SI
    endpoints beyond 30.0 ps                              0 of 500
    wire capacitance, global-route estimate         40750.7 fF
    wire capacitance, extracted                     39623.0 fF
    capacitance difference                              2.8 %
    correlate: PASS

The largest difference is now on a scan input, where the estimate is the
slower, and the macro address paths of Section 6 lie within the bound.
The limit cost 4.3% of standard-cell area (6,945.8 to 7,247.1 um2 in
sign-off), 2,081 placed cells (48,029 to 50,110) and 0.2 mW of power
(67.4 to 67.7 mW), and it took the worst data-pin slew at SS from 285.7
to 151.8 ps. The correlation bound of 30 ps is met with 2.3 ps to spare,
so a later change of the netlist or the floorplan may take it over again.
The fit of ``flow/rc_fit.tcl`` was not changed.

9 Release 1.2
=============

Release 1.2 replaces the design-wide transition limit by upsizing the
drivers of slow nets and of the three stages ahead of every macro input,
and takes a new fit from its trial r12t. The attempts and their checks
are recorded in ``recovery.rst``, Section 5. On the release run r12W the
check gave::

    mean slack difference, estimate - extracted        -2.7 ps
    largest slack difference                          -25.7 ps  u_sequencer.last_row[11]$_SDFFE_PN0P_/D
    endpoints beyond 30.0 ps                              0 of 500
    capacitance difference                              8.2 %

