.. ============================================================================
.. flow.rst    Canoas-TDL flow, set-up and stage margins
.. ============================================================================

==========================================
Canoas-TDL Flow
==========================================

1 Design
========

The block is built by Yosys and OpenROAD Tcl, one script a stage, with a
checkpoint after each, driven by ``make``. The stages are technology
set-up, synthesis, floorplan, power grid, placement with scan stitching,
clock tree, global route, detailed route, ECO, finish and views. Every
stage reads the checkpoint before it, so a changed script reruns its own
stage and those after it. A stage is redone when the content of one of its
inputs changes, not its date, because each stage keeps a digest of its
inputs, settings, thread count and tool version under ``stamps/``. The
path of the checkout is not part of the digest, so a build folder serves
any checkout of the same content.

The stages repeat exactly at a fixed thread count. Two builds of one
commit into empty folders on eight threads gave equal databases and
reports at every stage (``runs/signoff.rst``). Every object that the
scripts walk is ordered by name or by database order, never by object
handle, because handles change from run to run.

2 What a Block Sets
===================

A new block sets the items of the following table. The settings are
grouped by stage in ``flow/config.mk``.

======================  ==============================  ======================================
Item                    Where                           Canoas-TDL value
======================  ==============================  ======================================
RTL and top             ``design.json``                 ``canoas_tdl`` and its file list
Vt flavours             ``TECH_VT_*``                   LVT, repair SLVT, hold RVT
Corners                 ``TECH_CORNERS``, ``FLOW_*``    SS and FF timed, TT for power
Macros                  ``TECH_MACROS``                 ``fakeram_256x128``
Layers                  ``TECH_*_LAYERS``               signals M2 to M7, power M8 and M9
Synthesis               ``SYNTH_*``                     LANES=128, area script, Sklansky
                                                        carry chains in four modules
Placement               ``PLACE_MAX_WIRE``,             wires cut at 70 um, and at 50 um on
                        ``PLACE_BROADCAST_*``           the nets of 8 loads or more, which are
                                                        buffered first
Useful skew             ``FLOW_STAGE_SAMPLE_LAG``,      stage sample registers planned 15 ps
                        ``CTS_SAMPLE_*``                after the free registers as ideal
                                                        latency before the tree, and built at
                                                        the tree stage for the best slack into
                                                        and out of them, at most 32 ps after
Area recovery           ``GRT_RECOVERY_SLACK``          cells with 70 ps of setup sized down
                                                        at global route
Long nets               ``GRT_LONG_NET_*``              drivers of nets with 4 fF of wire on
                                                        the kit's values and under 130 ps of
                                                        slack sized in SLVT for 75 ps at
                                                        global route
Outline                 ``FLOORPLAN_*``                 52% at 1.5:1, keep-out 0.2 H
Scan                    ``FLOORPLAN_SCAN_CHAINS``       16 chains
Stage margins           ``*_SETUP_MARGIN``              75, 50, 35 and 15 ps
Hold margins            ``*_HOLD_MARGIN``               0 ps at the tree, 6 ps at global route
Clock tree              ``CTS_*``                       BUFx8 leaves of 30 registers within
                                                        50 um, BUFx16f trunk, ring body 25 ps
                                                        behind the holding register
Constraints             ``constraints/``                clocks and port budgets
Macro and pin places    ``macros.tcl``, ``pins.tcl``    four macro pairs, pins by edge
Power grid              ``pdn.tcl``                     M1 to M9 mesh of Section 7 of the
                                                        floorplan notes
Sign-off                ``signoff/``                    limits, bumps, modes and ports
======================  ==============================  ======================================

The floorplan, macro and pin scripts find every object by query, so they
follow the synthesized netlist. A block with other macros or edges
rewrites ``macros.tcl`` and ``pins.tcl`` and keeps the rest.

3 What a Block Inherits
=======================

**Technology set-up.** ``flow/scripts/tech.py`` writes the run-time set-up
into ``build/flow/tech`` from the installed ASAP7 kit. It copies the
technology LEF unchanged, joins the cell LEFs of each flavour, unpacks the
Liberty of each corner and flavour, and writes the routing layers, the
tracks, the layer and via resistance and capacitance of the kit, and the
resistance of M8 and M9, which the kit leaves at zero. Nothing of the kit
is copied into the repository.

**Cell lists.** ``flow/scripts/cell_lists.py`` reads the Liberty and
writes the don't-use list, the clock buffers, clock inverters, hold
buffers, tie cells, fill and decap cells, and the scan twin of each flop.
The smallest drives (``xp`` and ``x1p``) are barred, as are flops with no
scan twin. The hold flavour is barred until hold repair. Synthesis maps to
the primary flavour and leaves scan flops and clock gates to the later
stages.

**RC fit.** Pre-route estimates use the per-layer resistance and
capacitance of ``flow/rc_fit.tcl``, which ``scripts/correlate.tcl`` fits
to the extraction of a routed database (``runs/correlation.rst``). A new
block uses the committed fit for its first build, then runs
``CORRELATE_ACTION=fit`` on that build's ``6_grt.odb`` and ``7_route.odb``,
commits the new file and checks the correlation with
``CORRELATE_ACTION=check`` on a later build. The check fails when one of
the 500 worst endpoints differs by more than 30 ps between the global-route
estimate and extraction, or the total wire capacitance by more than 10%.
Release 1.1 also held every signal net to 120 ps at global route. Release
1.2 confines that to the drivers of the three stages ahead of every macro
input, which global route upsizes until their pins are under 50 ps, and
uses a fit made again from a trial of its own flow (run r12t, commit
38279bb). Both are recorded in ``runs/recovery.rst``, Section 5. Release
1.3 uses a fit made from trial b3 of its own flow (``runs/speed.rst``). A new
block repeats the fit once its tree and repairs are settled, because a fit
of another design state left 6 of 500 endpoints beyond the bound. The fit
is a mean over all nets, and it gives M2 58% of the kit's capacitance,
since the global route counts every net's pin access as M2 wire. A long
net that the global route runs along M2 is therefore estimated low, and a
weak driver turns the difference into delay: such nets set both
correlation misses of release 1.5. Global route sizes the driver of every
net with ``GRT_LONG_NET_CAP`` fF of wire on the kit's values and under
``GRT_LONG_NET_SLACK`` ps of slack, in the repair flavour, for a slew at
its pin of ``GRT_LONG_NET_SLEW`` ps or less, scaled to the kit's load
(``grt.tcl``). The driver of a net over the limit is sized once, for the
ratio of its slew to the limit, since the estimate cannot be made again
between sizes: a resized cell drops the estimate of its nets until the
next incremental route, and a second round of incremental route and
estimate before a repair stops that repair (EST-0104).

The fit cannot mend a second error. A routed net reads 12 to 21% more
wire delay than its global-route estimate, at about the same capacitance
and with about twice the vias of its global route, on nets of one load
and of many alike (``make correlation-nets``, ``runs/release17.rst``,
Section 2). Scaling the fitted resistance moves every endpoint together
and does not narrow their spread. A broadcast puts several long nets in
series on one path, so placement buffers the nets of
``PLACE_BROADCAST_LOADS`` loads or more first, with wires cut at
``PLACE_BROADCAST_WIRE`` um, which took the correlation of this block
from 4 of 500 endpoints beyond the bound to none (runs r16b and r17b).
A block whose check fails on paths through long nets in series reads
``reports/correlation_nets.rpt`` and shortens those nets.

**Own checks.** ``make signoff`` runs the sign-off command and then the
floorplan check, the scan shift simulation, the reset X-check, the Vt
mix, the bump sources, the clock-path slew, the RC correlation, the
read-back of the views and the hold buffer count of the final database
(at most 500), and writes a report of the clock insertion delay. Each
check has a case under ``tests/cases`` on which it is seen to fail. The
cases of the floorplan, scan, X-check, Vt, bump and hold buffer checks run
in the landing checks, and those of
the clock-path slew, the correlation and the views need a routed build
and are run by hand.

4 Stage Margins
===============

Each stage repairs setup to its own margin, so that the loss in the
stages after it leaves sign-off with positive slack. A margin is the loss
seen from that stage to sign-off with a few picoseconds to spare, and none
may exceed 83.3 ps, 10% of the 833 ps period (94 ps at the 941 ps of
releases 1.0 to 1.2). The margins are derived in the
following table from the losses of runs f3 and rel of ``runs/index.rst``.

==============  ======  ==========================================  ====================
Stage           Margin  Loss that the margin covers                 Largest loss seen
==============  ======  ==========================================  ====================
Placement       75 ps   clock insertion, skew and the hold buffers  +75.0 to +46.4 ps
                        of the clock-tree stage                     (rel-e4ab4e8)
Clock tree      50 ps   global-route detours and the first look     +55.7 to +39.4 ps
                        at real wire lengths                        (f3-grt-final)
Global route    35 ps   detailed route and extraction, within the   +39.4 to +24.1 ps
                        30 ps of the correlation bound              (f3-route)
Detailed route  15 ps   the ECO stage, fill and sign-off's own      +2.0 ps kept to
                        extraction                                  sign-off (rel-9f3846c)
==============  ======  ==========================================  ====================

The release run of commit 192bb0f (run r12W, ``runs/recovery.rst``) met
every margin, as given in the following table, with figures from the
stage reports of ``func`` at SS.

==============  ======  ==========  ============  ============
Stage           Margin  Setup       Hold at FF    State
==============  ======  ==========  ============  ============
Placement       75 ps   +75.1 ps    -14.9 ps      met
Clock tree      50 ps   +55.2 ps    +0.6 ps       met
Global route    35 ps   +40.3 ps    +6.0 ps       met
Detailed route  15 ps   +32.5 ps    +2.9 ps       met
ECO and finish          +32.6 ps    +4.3 ps
==============  ======  ==========  ============  ============

The release run of release 1.7 (run r17b, ``runs/release17.rst``) at
833 ps met every margin, as given in the following table. Release 1.3
missed the placement margin by 0.1 ps, release 1.4 that of the tree
stage, and release 1.5 those of the tree stage and global route on the
stage inputs and that of detailed route on a weak driver of a long net,
which the sample leaf built for slack and the long-net pass of global
route now mend. Release 1.6 met every margin and missed the RC
correlation, which the broadcast cut of placement mends.

==============  ======  ==========  ============  ============
Stage           Margin  Setup       Hold at FF    State
==============  ======  ==========  ============  ============
Placement       75 ps   +80.0 ps    -14.9 ps      met
Clock tree      50 ps   +55.0 ps    +0.0 ps       met
Global route    35 ps   +40.1 ps    +5.5 ps       met
Detailed route  15 ps   +32.1 ps    +2.6 ps       met
ECO and finish          +32.1 ps    +4.6 ps
==============  ======  ==========  ============  ============

Hold at FF is repaired from the clock tree on, so the placement figure is
not judged. A margin that is missed is closed in the stage before it, never by
lowering the margin. The clock-tree stage repairs setup a second time
after its hold buffers are legalized, because their displacement took
setup from +55.2 to +37.7 ps in run dev-cts. The stage reports
(``reports/STAGE_timing.rpt``) give the slack of each mode in a session of
its own, with the constraints read after the parasitics, as sign-off
reads them.
