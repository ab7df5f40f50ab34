.. ============================================================================
.. route.rst    Record of the routing and finish runs
.. ============================================================================

==========================================
Global Route, Detailed Route and Finish
==========================================

1 Runs
======

Run f3-route-a routed the placement of f2-place with the tree of run
f3-cts-a on four threads. Run f3-route-b took the tree of run f3-cts-e to
GDS and views, and was judged by sign-off. Run f3-grt-b was a global route
of an intermediate tree. The final run f3-route took the tree of run
f3-cts through global route, detailed route, finish and the hand-off views
with the scripts of commit c0d971c on eight threads. The chain from the
clock tree to the views took 38 minutes, of which detailed route took 11.

2 Cause and Fix
===============

**Double-width clock trunk.** In run f3-route-a the trunk nets carried a
rule of double width and double spacing on M4 to M7. Every metal of the
kit has the LEF58 RECTONLY property, and the wide trunk wires broke it at
their joins. The router's report after the tenth pass::

    violation type: Rect Only
        srcs: net:clknet_5_8_0_clk_regs
        bbox = (4.3560, 111.6720) - (4.3920, 111.6960) on Layer M5

The count fell slowly (14,067 after the first pass, 487 after the tenth,
483 of them Rect Only on M4 and M5, 265 after the 22nd), and the run was
stopped. The trunk rule now keeps single width and double spacing. Runs
f3-route-b and f3-route had no violation after the fourth pass.

**Global route.** The congestion report of run f3-route, with the layer
adjustments of 0.50 on M2, 0.30 on M3 and 0.15 above, shows no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              362045        121573           33.58%             0 /  0 /  0
    M3              667795        183019           27.41%             0 /  0 /  0
    M4              623854         91746           14.71%             0 /  0 /  0
    Total          3673514        466872           12.71%             0 /  0 /  0

M5 and M6 carry about 5% and M7 none, so the adjustments were kept.

**Repair target.** The first global route of the earlier placement ended
at +34.3 ps against its 35 ps margin, because legalization and the
incremental route after repair took back 0.8 ps. Repair now aims 5 ps past
each stage margin.

**Order of constraints and parasitics.** ``report_timing.tcl`` reads the
constraints before it estimates or extracts the parasitics. The port
budgets then count from a register that was nearest the mean arrival
without parasitics, and run f3-route read +15.3 ps in ``func`` after
global route. Read again once the parasitics are in place, as sign-off
reads them, the same database gives +39.4 ps. The figures below are taken
that way, and ``route.tcl`` reads the constraints again after extraction.

**Row fill.** The first finish stopped at the filler placement::

    [ERROR DPL-0050] No fillers found for RVTN.

The RVT hold buffers need fill of their own implant. Every fill and decap
cell of the lists is now offered in L, SL and R.

3 Figures of Run f3-route
=========================

The stage figures of run f3-route are given in the following table, worst
slack with global-route parasitics and with parasitics extracted by the
kit's rules, one session a mode.

==========================  ==============  ==============  ==========
Figure                      Global route    Detailed route  Margin
==========================  ==============  ==============  ==========
Setup, ``func``, SS         +39.4 ps        +24.1 ps        35 / 15 ps
Setup, ``shift``, SS        +4,396.0 ps     +4,404.5 ps
Hold, ``func``, SS / FF     +19.5 / +6.3    +13.2 / +0.2
Hold, ``shift``, SS / FF    +28.2 / +10.0   +27.2 / +2.9
Overflow                    0
Router violations                           0
Wire length                 334,924 um      262,076 um
Vias                                        404,944
==========================  ==============  ==============  ==========

The detailed-route wire lies on M2 (67,490 um), M3 (107,311 um), M4
(51,657 um), M5 (17,487 um), M6 (18,123 um) and M7 (5 um). The margins of
the clock tree (+55.7 ps against 50), global route and detailed route are
met on this run.

4 Sign-off of Run f3-route
==========================

``signoff run --only routing,placement,slack,clocks,electrical,antenna,macros,grid``
was run on the final database with ``-D build=build/f3``. Placement, grid,
macros, electrical and routing passed, and antenna is not applicable on
the kit. Slack passed 40 of 42 items, with setup at +24.1 ps, and clocks
passed 14 of 16. The port-register skew of run f3-route-b (62 of 260 over)
now passes. The failing items::

    fail hold/func/FF: -0.00044 ns (at least 0), scan_in[7] to gen_group[3].u_group.u_buffer.segment_row[12]$_DFFE_PP_/SI; 1 of 15575 endpoints miss
    fail hold/shift/FF: -0.00044 ns (at least 0), scan_in[7] to gen_group[3].u_group.u_buffer.segment_row[12]$_DFFE_PP_/SI; 1 of 15575 endpoints miss
    fail slew/func/TT: 76.044 ps (at most 60), gen_group[2].u_group.even_word[18]$_DFF_P_/CLK; 1 of 7565 pins over
    fail slew/shift/TT: 76.044 ps (at most 60), gen_group[2].u_group.even_word[18]$_DFF_P_/CLK; 1 of 7565 pins over

DRC, LVS and the other checks were not run on this database.

5 Clock Slew
============

The SDC sets no clock-path transition limit, so
``scripts/check_clock_slew.tcl`` fails on the final layout by its own
rule. With a limit of 1,000 ps read as an extra SDC, it reads the worst
slew of the 8,853 clock pins as follows.

======  ==========  ==========  ==========
Mode    SS          TT          FF
======  ==========  ==========  ==========
func    165.2 ps    168.2 ps    177.9 ps
shift   165.2 ps    168.2 ps    177.9 ps
======  ==========  ==========  ==========

The worst pin is the input of ``clkbuf_leaf_2_u_ring.hold_clock`` at the
far end of a trunk net. Sixteen pins exceed 60 ps at TT: the register
clock pin that sign-off names, and the CLK pins of clock gates that the
clock-tree script moved onto trunk nets, the worst at 127.2 ps. With the
10 ps limit of ``tests/cases/clock_slew_tight.sdc`` the check failed in
every mode and corner on run f3-route-b, with 7,472 to 9,063 pins over.

6 ECO Stage and Finish
======================

The ECO stage reads the detailed route's SPEF, repairs slew and
capacitance where a pin breaks its limit, setup where the detailed-route
margin of 15 ps is lost, and hold in ``func`` and in the flow's own mode,
then reroutes the nets of every changed cell. Its report gives the slack
and the slew and capacitance violations before and after, and the stage
timing reports of detailed route and ECO (``route_timing.rpt`` and
``eco_timing.rpt``) give both modes in sessions of their own.

Three faults were found on runs dev and dev2 and fixed before the release
builds.

1. ``finish.tcl`` loaded ``7_route.odb`` and not ``7_eco.odb``, so no ECO
   change ever reached the final database. The release build of commit
   9f3846c was judged without its five ECO cells, and its sign-off slack
   equalled the detailed route's (+2.0 ps). Finish now reads the ECO
   database (commit 1741967).
2. ``setup.tcl`` did not count ``7_eco.odb`` as a checkpoint after the
   tree, so the stage report on it timed ideal clocks. Run dev2-eco read
   +40.7 ps of setup and -15.0 ps of hold at FF there, against +21.0 and
   +5.9 ps in the ECO session.
3. In run dev-eco a setup repair at +17.0 ps, within the margin's own
   target of 18 ps, resized one cell, and the ECO route stopped with::

       [ERROR DRT-1231] Pin gen_group\[3\].u_group.gen_lane\[11\].u_lane.product\[4\]$_DFF_P_/SE does not have access point

   The stage now changes the block only where a limit or the margin itself
   is missed, and skips the route when nothing changed. A route failure
   still stops the build.

In run dev2-eco, with 0 slew and capacitance violations after global
route's repair at 20% margin, the stage changed 4 cells, rerouted 8 nets
with no router violation and left the slack unchanged. In the release
builds of commit 5f58532 (``signoff.rst``, Section 7) it found hold at FF
at +3.8 ps, under its 4 ps target, added two cells, rerouted three nets
with no router violation and left +5.7 ps. In run relA3 of commit d6c5f19
(``signoff.rst``, Section 8), with the 120 ps transition limit at global
route, it found no miss in ``func`` (setup +26.5 ps, hold at FF +6.2 ps),
inserted one hold buffer for the flow's own mode (two cells added or
changed in its report), rerouted three nets with no router violation and
left the slack as it was.

7 Failed and Unchecked
======================

One scan input misses hold by 0.44 ps at FF, and one register clock pin
and the moved clock gates exceed 60 ps of slew. A buffer at each gate tap
and at the long leaf would cure the slew, and an ECO buffer on
``scan_in[7]`` the hold. Detailed route has no hold repair. Decap cells are
placed after routing, and the routing check of sign-off passed with them.

Hold repair after detailed route is now the ECO stage, ``eco.tcl``, which
the release build of ``signoff.rst`` ran.

The ECO route cannot be retried on a pin without access point, because the
router names the pin only in its log. A build whose ECO stage must change
the block can therefore still stop there.
