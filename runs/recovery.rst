.. ============================================================================
.. recovery.rst    Record of the release 1.2 area and power recovery
.. ============================================================================

==========================================
Area and Power Recovery
==========================================

1 Release 1.1 as Built
======================

Release 1.1 (run relC, commit bee7a80) met every limit, and closure had
spent area and power in four places: a transition limit on every net at
global route, hold buffers on the scan chains, a hold margin of 10 ps at
the tree and global-route stages, and a clock tree built of BUFx24 alone.
The final database of relC was classified by ``flow/scripts/cell_classes.tcl``
and its power at TT on the sign-off workload by ``scripts/power_groups.py``,
which joins the classes with the power check's instance table. The totals
equal sign-off's figures (50,110 placed cells, 7,247.1 um2, 67.66 mW). The
cost of each class in relC is given in the following table.

==================  ======  ==========  ==========
Class               Cells   Area (um2)  Power (mW)
==================  ======  ==========  ==========
Registers           7,565   2,762.4     5.959
Clock gates         26      6.8         0.016
Clock-tree buffers  711     306.1       5.762
Hold buffers        2,830   288.7       0.076
Repair buffers      4,005   470.8       1.254
Logic               34,972  3,412.2     2.595
Ties                1       0.0         0.000
Standard cells      50,110  7,247.1     15.663
Macros              8                   51.995
Total                                   67.658
==================  ======  ==========  ==========

Clock-tree buffers are the cells that the tree builder and ``cts.tcl`` add
(``clkbuf_*``, ``clock_split_*``, ``clock_port_*``, ``macro_tap_*`` and
``ring_chain_*``), 683 BUFx24 and 28 BUFx12f. Hold buffers are the cells of
hold repair, 2,804 of them HB4xp67. Of these, 1,994 drive an SI pin, and
1,571 drive nothing else. Repair buffers are the cells that the resizer
names ``wire``, ``place``, ``load_slew``, ``fanout``, ``input``, ``output``,
``rebuffer`` and ``clone``. The macro power holds the Liberty power of the
typical view and the 3.5 mW a macro that sign-off adds, and it is an
estimate.

2 Clock Tree
============

Given the whole clock-buffer list, the tree builder took BUFx24 as root,
tree and sink buffer, and clustered the registers in groups of up to 20
within 50 um, of which it made groups of about 11. A gated net of 64
registers within 14 um got three levels of BUFx24. The settings of
release 1.1 and five variants were run with ``cts.tcl`` on the placed
database of relC, four threads, each up to
the tree report ahead of repair (runs base and t1 to t5, build folder
``ct``). Area is that of the tree's masters, less about 41 um2 of data
buffers of the same masters. Power is the clock group of ``report_power``
at TT with the default activity, so it compares the variants and is not the
workload figure. The results are given in the following table.

=======  ===============================  =========  ==========  =============  =============  ==========
Run      Leaf / tree / root, clusters     Area um2   Power mW    clk at SS ps   clk at FF ps   Setup ps
=======  ===============================  =========  ==========  =============  =============  ==========
base     BUFx24 / BUFx24 / BUFx24, auto   307        6.32        288 to 352     157 to 199     -140.0
t1       BUFx8 / x8-x16f / x16f, 30, 50   144        3.45        266 to 346     142 to 186     -135.5
t2       x12f / x8-x16f / x16f, auto      202        4.49        297 to 355     159 to 196     -177.4
t3       x12f / x8-x16f / x16f, 40, 60    146        3.55        257 to 382     140 to 202     -175.4
t4       BUFx8 / x8-x12f / x12f, 24, 40   131        3.41        259 to 345     138 to 182     -155.5
t5       as t1, slow roots upsized        143        3.41        288 to 339     152 to 182     -141.6
=======  ===============================  =========  ==========  =============  =============  ==========

Setup is read before any repair and compares the variants only. Run t1
halves the tree's area and power at the same setup and a lower insertion
delay, and its settings became ``CTS_*`` in ``flow/config.mk``. Run t3
left a pin at 54.9 ps, over the 45 ps split target, and its skew rose to
125 ps. Run t4 took 20 ps of setup for 1% of the power.

The depth did not change. Most registers of ``clk`` still see nine
stages from the port: the port buffer, the root, three BUFx12f buffers
in series, three trunk buffers and the leaf. The three BUFx12f come from
the slew split of ``cts.tcl``, which must add a stage where the driver
cannot be copied. The root net of ``clk`` read 73.9 ps with its 40 um
trunk segments, and after the gates and the macro taps joined it, 113.5
ps. Run t5 gave every such root a BUFx24 before splitting, and the root
of ``clk`` still read 70.9 ps, so these nets are limited by their wire and
not by the driver, and the change was dropped. A shallower tree needs the
taps kept off the root net or a trunk built by hand, and neither was
tried.

The macros are clocked ahead of the registers on purpose. The macro view
requires 50 ps of hold on every input, and each macro tap is placed so
that its clock leads the mean of the free registers by 50 ps at FF. The
lead serves the hold of the write, address and enable inputs, and gives
the read paths out of the macros the same time. It costs the paths into
the macro inputs as much. In relC the macros led the free registers by 55
to 71 ps at FF and 102 to 124 ps at SS (``cts.rpt``), since the tap stage
and the derates grow with the corner. On relC's tree (run g1,
global-route estimate) the path from ``u_sequencer.read_segment[2]`` to
``addr_in[6]`` of the odd macro of group 3 launched at 360.9 ps and was
captured at 199.1 ps at SS, against a mean of 324.7 ps for the free
registers. Of the 161.8 ps between the two edges, the lead took about 126
ps and the late leaf of the sequencer about 36 ps. In the release run
r12W the macros lead the free registers by 85 to 117 ps at SS and 45 to
59 ps at FF (``cts.rpt``), the address paths are no longer the worst, and
the worst setup path runs inside a blend lane (``zero_upper`` to
``product[7]``, +32.6 ps).

3 Scan Chains by Clock Leaf
===========================

The chains were stitched by location after global placement, before the
tree existed, so scan neighbours hung on different leaves, and 1,994 hold
buffers of relC drove an SI pin. ``flow/scripts/scan_reorder.tcl`` now
restitches the chains once the tree is balanced and before hold repair.
It reads the chains back from the database, lists each domain's flops
depth first through its clock tree and cuts them into chains of equal
length in the order of their ``scan_in`` ports, so that chains 0 to 12
stay on ``clk`` and 13 to 15 on ``ring_clk`` at 472 to 474 flops. Within a
chain the leaves are ordered by a local search from the ``scan_in`` port
to the ``scan_out`` port, at a cost of wire length plus 20 um for each ps
by which a step falls short of the hold margin of global route. The
estimate of a step's hold slack is fitted in the session to the links as
stitched (base 16.0 ps, 15.6% of the clock path that the two flops do not
share). No cell is added, and a synchronizer's first stage never drives
``scan_out``.

On the same placement and tree, hold repair at the tree stage was judged
with the reorder and without it, with the hold margin of release 1.1
(runs hB and relC, four and eight threads). The results are given in the
following table.

================================  ==========  ==========
Figure                            relC        hB
================================  ==========  ==========
Hold buffers after the tree       2,589       1,094
Hold buffers driving an SI pin    1,923       39
Hold buffers on logic paths       653         1,053
Chain wire (um)                   22,044      22,822
Setup at SS (ps)                  +55.4       +55.2
================================  ==========  ==========

The logic paths gained buffers because 429 buffers of relC served an SI
pin and logic at once. The scan shift simulation passed through all 16
chains of hB's database, and the floorplan check traced 7,561 of 7,561
flops into chains of one clock each.

4 Hold Margin and the Ring Body
===============================

Worst hold at FF fell from the global-route estimate to the extracted
detailed route by 6.1, 2.9, 4.1, 4.3, 4.2 and 3.6 ps in the builds of the
runs table (f3, e4ab4e8, 8182aff, 9dcb9ee, 5f58532 and d6c5f19). The
global-route stage therefore repairs hold to 6 ps, on top of the 8 ps
uncertainty, and the ECO repairs any endpoint that loses more. The tree
stage repairs to 0 ps, since global route repairs all of hold again before
any wire is fixed.

In relC about 620 hold buffers sat at the outputs of ``u_ring.ring_body``,
where the reorder does not reach them. The holding register ``hold_fields`` copies the whole
ring body on one edge of its own gated clock, and both gated trees were
balanced to the same mean, so every bit of the copy needed delay. The
ring body's gate is now balanced 25 ps at SS behind the other ``ring_clk``
registers (``CTS_RING_BODY_LAG``). The shift of the ring body stays within
its own tree, and the ring's 10 ns period leaves setup untouched. The
tree stage was run with each change in turn on relC's placement, four
threads, and the results are given in the following table.

=======  ==================================  ===============  ===========  ==========
Run      Tree stage                          Hold margin ps   Hold bufs    Hold FF ps
=======  ==================================  ===============  ===========  ==========
c12a     t1 tree, reorder                    6                757          +6.0
c12b     t1 tree, reorder                    3                526          +3.0
c12c     t1 tree, reorder, ring body lag     6                349          +6.1
r12t     as c12c, eight threads              0                243          +0.1
=======  ==================================  ===============  ===========  ==========

Of the pins that the 349 buffers of c12c feed, about 200 lie behind the
odd pixel registers of the blend lanes and about 100 behind input ports,
whose budgets have a minimum delay of 0 ps.

5 Nets into the Macros and the RC Fit
=====================================

Release 1.1 held every signal net to 120 ps at global route, which moved
3 endpoints of the RC correlation back within 30 ps and cost 2,081
placed cells and 301 um2. The misses were address paths whose last three
nets run to the macro pins and read up to 35% more capacitance once
routed (``correlation.rst``, Section 6). The attempts to confine the fix are
listed in order.

1. Run g1 reran global and detailed route on relC's tree (four threads)
   with the design-wide limit replaced by upsizing the drivers of the last
   three stages ahead of every macro input until their pins were under 96
   ps. It upsized 21 drivers and left one endpoint beyond the bound::

       largest slack difference                           39.1 ps  gen_group[3].u_group.u_buffer.u_odd.macro/addr_in[6]
       endpoints beyond 30.0 ps                              1 of 500

   The last buffer of that path (``place5455``) was still a BUFx2 at
   102.8 ps in the final estimate, over the 96 ps, so a later repair had
   sized it back or the single sizing pass ran before it slowed. Its
   AND2x2 gained 13.7 ps on 37% more load.

2. Run r12t (commit 6e98354, eight threads, placement copied from relC)
   held the same 2,317 nets to 50 ps, both before setup repair and after
   hold repair, and upsized 1,229 and 52 drivers. No macro path was left
   among the misses, but the new tree and the loss of the design-wide
   limit spread the differences on other paths::

       mean slack difference, estimate - extracted         8.4 ps
       largest slack difference                           35.1 ps  u_sequencer.write_room[9]$_SDFF_PP0_/D
       endpoints beyond 30.0 ps                              6 of 500

   On the worst path a BUFx6f repair buffer drove 20.8 fF in place of the
   estimated 15.3 fF, and the NOR2x2 behind it took 17.8 ps more. The
   estimate also put both clock edges of that path 16 and 20 ps late. The per-layer
   fit of ``flow/rc_fit.tcl`` dated from run f3, whose design had a
   different tree and other repairs, and its M2 capacitance lay 21% below
   the one that r12t's extraction gave.

3. The fit was made again from r12t's global and detailed route and
   committed as ``flow/rc_fit.tcl`` (commit 38279bb), a stage input taken
   from a trial and not from the release run. The correlation check with
   it, on r12t's own databases, passed::

       mean slack difference, estimate - extracted         3.7 ps
       largest slack difference                           28.6 ps  u_sequencer.write_room[9]$_SDFF_PP0_/D
       endpoints beyond 30.0 ps                              0 of 500
       capacitance difference                              8.3 %

The new fit is given in the following table beside the fit of run f3.

=====  ===========  ===========  =========  =========
Layer  R r12t       R f3         C r12t     C f3
=====  ===========  ===========  =========  =========
M2     3.603e-02    2.971e-02    0.1113     0.0878
M3     3.593e-02    3.798e-02    0.1480     0.1569
M4     1.970e-02    2.047e-02    0.1542     0.1592
M5     1.940e-02    1.879e-02    0.1194     0.1139
M6     1.175e-02    1.209e-02    0.1477     0.1459
=====  ===========  ===========  =========  =========

Resistance is in kohm/um and capacitance in fF/um.

4. Run r12R (commit c463609, eight threads, empty build folder) repaired
   on the new estimates. Sign-off failed only on the record of release
   1.1, whose area and power it had to miss, and every own check passed
   but the correlation::

       mean slack difference, estimate - extracted        -1.7 ps
       largest slack difference                           37.7 ps  entry_bits[56]$_DFF_P_/D
       endpoints beyond 30.0 ps                              3 of 500
       capacitance difference                              8.3 %

   The fit had moved the mean, and the spread remained. Along the worst
   path the estimate and the extraction agreed within 2 ps up to the last
   two cells, an INVx1 and an AND3x1 into the ``entry_bits`` register,
   which drove 13.8 and 9.9 fF at 177 and 130 ps in the estimate and 17.2
   and 12.7 fF once routed, and the AND3x1 took 33 ps more. These are the
   slow nets that the design-wide limit of release 1.1 had repaired with
   buffers.

5. Global route now upsizes the driver of every signal net over 96 ps
   (the 120 ps of release 1.1 less its 20% margin) and adds no buffer.
   The nets ahead of the macro inputs keep their 50 ps. The sizing runs
   before setup repair and again after it, since setup repair sizes some
   of these cells down. In runs r12U and r12W (first attempt), seeded with
   r12R's clock-tree database, the second sizing came after hold repair
   and was legalized only at the end of the stage, which left global
   route at +31.9 ps against its 35 ps margin and hold at SS at -5.7 ps.
   Both were stopped there. The second sizing is now legalized ahead of a
   second setup repair and of hold repair, and run r12W gave +40.3 ps and
   +6.0 ps of hold at FF at global route::

       grt.tcl: slow nets before repair, 45681 nets, 2223 drivers upsized, 302 left over 96 ps
       grt.tcl: macro inputs before repair, 2312 nets, 1206 drivers upsized, 17 left over 50 ps
       grt.tcl: slow nets after setup repair, 45696 nets, 559 drivers upsized, 337 left over 96 ps
       grt.tcl: macro inputs after setup repair, 2312 nets, 54 drivers upsized, 45 left over 50 ps

   By construction of the sizing, the nets left over 96 ps are driven by
   registers or hold buffers, which it does not resize, or by cells at
   their largest drive.

6 Release Run
=============

Run r12W is ``make signoff THREADS=8`` of commit 192bb0f in a build
folder that held run r12R's stages up to the clock tree, which that commit
does not change, so its stage digests matched and only global route and
the later stages ran. The sign-off command failed only on the record of
release 1.1, and every own check passed, the correlation included.
``signoff run --record`` on the same build then gave::

    SIGNOFF PASS canoas_tdl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv`` (commit 4787e00). The figures of relC and
r12W are compared in the following table.

==================================  ==================  ==================
Figure                              relC (release 1.1)  r12W (release 1.2)
==================================  ==================  ==================
Placed cells                        50,110              45,366
Cell area                           7,247.1 um2         6,604.3 um2
Clock-tree buffers                  711, 306.1 um2      590, 144.8 um2
Hold buffers                        2,830, 288.7 um2    203, 20.7 um2
Repair buffers                      4,005, 470.8 um2    2,009, 239.7 um2
Power at TT, workload               67.66 mW            64.94 mW
Clock-tree buffers and gates        5.78 mW             3.22 mW
Registers                           5.96 mW             6.03 mW
Logic, repair and hold buffers      3.92 mW             3.70 mW
Setup at SS                         +26.5 ps            +32.6 ps
Hold at FF / SS                     +6.2 / +23.2 ps     +4.3 / +22.1 ps
Stage margins (75/50/35/15 ps)      +75.2/+55.5/+40.0   +75.1/+55.2/+40.3
                                    /+26.5 ps           /+32.5 ps
RC correlation, largest             -27.7 ps            -25.7 ps
RC correlation, capacitance         2.8%                8.2%
Static IR drop, VDD / VSS           2.37% / 1.82%       2.18% / 1.87%
Clock-path slew, worst at SS        52.5 ps             55.0 ps
Port-register skew                  32.7 ps             24.9 ps
Worst data slew at SS               151.8 ps            278.9 ps
SLVT share                          1.93%               1.27%
==================================  ==================  ==================

The power of the macros (52.0 mW) is the same estimate in both. The
capacitance difference of the correlation rose with the new fit, whose M2
capacitance is higher, and stays under its 10% bound.
