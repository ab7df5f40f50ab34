.. ============================================================================
.. floorplan.rst    Canoas-TDL floorplan, power grid and placement
.. ============================================================================

==========================================
Canoas-TDL Floorplan and Power Grid
==========================================

1 Design
========

The block is one flat level on ASAP7. Its eight ``fakeram_256x128`` macros
stand in four pairs across the middle of the core, one pair for each column
group, with group 0 in the west. Each pair faces its pins into its own
channel, so that the 256 read bits of a group stay beside its lanes. The
logic of a group fills its channel and the south band under its pair, the
configuration ring fills the north band, and the keep-out for the process
and thermal monitor takes the north-east corner. The figure shows the trial
placement of Section 9, with the cells of groups 0 to 3 in green, orange,
blue and purple, the ring in violet, the row buffers in red and the
entry-row port registers in black.

.. figure:: images/placement.png

   Trial placement (run f2-place), macros in grey-blue, keep-out hatched.

The floorplan is built by ``flow/scripts/floorplan.tcl`` with
``macros.tcl`` and ``pins.tcl``. Every object is found by query. Macros are
found by master name and take their group and parity from the instance path
(``gen_group[G]`` and ``even`` or ``odd``), and pins are found by port name.
Sizes follow from the synthesized netlist, so they move with it. Figures in
this document come from run f2-place, the ``make place`` of the floorplan
scripts of commit d06e267 on the netlist synthesized with them.

2 Outline
=========

The outline is derived in the following table. Utilization counts the
standard cells of the synthesized netlist and the macros over the core.

==============================  ==============  ==========================================
Quantity                        Run f2-place    Rule
==============================  ==============  ==========================================
Standard-cell area              5,617.2 um2     synthesized netlist, before scan
Macro area                      11,235.8 um2    8 x 16.72 um x 84 um
Target core area                32,409.7 um2    sum over 0.52
Core height H                   146.88 um       from 1.5:1, rounded to 0.54 um (two rows)
Core width                      220.32 um       1.5 H, on the 0.054 um site grid
Core area                       32,360.6 um2
Starting utilization            52.08%          target 52%
Margin, x and y                 1.62, 1.08 um   same 1.5:1 ratio
Die                             223.56 x        core and margins, 1.5:1
                                149.04 um
==============================  ==============  ==========================================

The margin keeps the outer power rails and their vias inside the die. With
die and core equal, the vias of the lowest rail fall half outside the die
and are dropped (PDN-0195), which leaves the first row without ground.

3 Keep-out
==========

The keep-out is a square of side H / 5 at the north-east corner of the
core, rounded up to whole rows (29.43 um), and carried out over the margin
to the die corner. It therefore also holds the square of one fifth of the
die height at the die corner. It contains a hard placement blockage and
routing obstructions on M1 to M4. Rows stop 2 um short of it, so that no
row and no M1 or M2 rail lies inside it. ``cut_rows`` cuts rows only at
macros, so the floorplan script shortens the rows beside the keep-out
itself. M5 to M9 power straps cross the keep-out.

4 Macros
========

4.1 Position
------------

All eight macros share one bottom edge. It is the highest multiple of
2.16 um that leaves the macro tops at least 2 um below the keep-out. 2.16 um
is the common grid of the rows (0.27 um) and of the M4 tracks (0.048 um), so
every macro pin lies on an M4 track. In run f2-place the bottom edge is at
32.40 um and the tops clear the keep-out by 2.13 um. The south band under
the macros is then 31.3 um tall and the north band 31.6 um.

Pairs are laid from the east edge of the core westwards. In each pair the
even macro is mirrored (MY, pins east) and the odd macro is unrotated (R0,
pins west), so both face the channel between them. The odd macro of one
group and the even macro of the next turn their backs to each other and
abut. Because 16.72 um is not a whole number of sites, each x position is
rounded to the site grid, which leaves 0.02 um between the backs, less than
one site, so no row is left there.

The macro positions of run f2-place are given in the following table.

=====  ======  ===========  ==========  ==========
Group  Macro   Orientation  x (um)      y (um)
=====  ======  ===========  ==========  ==========
0      even    MY           5.292       32.400
0      odd     R0           42.714      32.400
1      even    MY           59.454      32.400
1      odd     R0           96.876      32.400
2      even    MY           113.616     32.400
2      odd     R0           151.038     32.400
3      even    MY           167.778     32.400
3      odd     R0           205.200     32.400
=====  ======  ===========  ==========  ==========

4.2 Channel and west strip
--------------------------

Each region is sized from the synthesized area of its own logic, with flip
flops counted as their scan twins and a quarter added for repair, clock tree
and hold buffers, at 65% local density. Most gates of the flat netlist
carry no module name, so the logic of a region is found as the named
registers and macros of its unit with their input cones up to the next
register. The rows of a group are its channel between the 2 um macro halos
and the south band under its pair, so the channel width c must satisfy

   need <= (c - 4) x 84 + (33.44 + c) x (south band height - 2)

The west strip holds the pixel input register, skid buffer and beat counter
(``u_assembler``) and is sized from them alone. The channels share the rest
of the core width. The widths of run f2-place are given in the following
table.

==============  ===============  ==========  ==========
Region          Need at 65%      Needed      Given
==============  ===============  ==========  ==========
Group, largest  2,030 um2        12.23 um    20.70 um
West strip      121 um2          3.67 um     3.67 um
==============  ===============  ==========  ==========

Every row, however short, ends in a tap cell, so the 1.67 um rows of the
west strip are within the 30 um tap distance. The tap rule of sign-off was
run on the placed database (``signoff run --early``) and passed.

5 Regions
=========

The regions are rectangles that the floorplan script derives from the macro
positions and stores in the database (``floorplan_regions_um``) for the
floorplan check. They are given in the following table.

=================  =================================  ==========================================
Region             Place                              Contents
=================  =================================  ==========================================
west strip         west of group 0, macro height      pixel input register, skid buffer, beat
                                                      counter
upper channel G    channel above the read-data pins   row-buffer slices and read addresses of
                                                      group G
lower channel G    channel beside the read-data pins  read-data registers and first lanes of
                   (lowest 36.72 um)                  group G
south band G       under pair G, to the core edges    lanes and dose slice of group G, and
                   for groups 0 and 3                 between groups 1 and 2 the stage input,
                                                      phase tracker and sequencer
north band         above the macros, west of the      configuration ring, holding register and
                   keep-out                           configuration copy
=================  =================================  ==========================================

No region is a placement fence. The pins and macro pins pull each unit into
its region, as Section 9 shows. From release 1.3 one group of registers is
placed by script: the 33 registers of the stage sample are held in rows at
the south edge of the north band, over the abutted pairs of groups 1 and
2, while the global placer runs, and are then free for repair and
legalization. Left to the placer they sat at the stage pins, 110 um from
the group rows and the sequencer that their adders feed, and at 833 ps
those adder paths set the worst slack of the block (``runs/speed.rst``,
Section 2.3). Held in the north band, their input paths carry the
distance instead, and the tree clocks them behind the other registers to
give those paths the time (``runs/speed.rst``, Section 6). A fence for the stage input, phase tracker
and sequencer between groups 1 and 2 was tried on an earlier netlist and
gave 76.2 ps of setup slack at SS, against 76.0 ps without it, so it was
left out. It also needed the keep-out blockage lifted during global
placement, because the global placer counts every placement blockage as
fixed area inside each fence (GPL-0307).

6 Pins
======

Pins are placed by script on the edges that their interfaces face, spread
evenly over a span and snapped to free tracks, on M4 on the west and east
edges and on M5 on the north and south edges. They are given in the
following table with the spans of run f2-place.

====================================  ======  ==========================  ===================================
Ports                                 Edge    Span                        Reason
====================================  ======  ==========================  ===================================
``pixel_*`` (67)                      west    y 71.60 to 108.20 um        height of the macro write-data pins
``stage_*``, ``clk``, ``rst_n`` (35)  south   x 103.10 to 124.10 um       boundary of groups 1 and 2, with
                                                                          ``clk`` in the middle
``entry_*`` (133)                     east    y 0.50 to 31.90 um          beside the port registers, in
                                                                          group order from the south
``ring_*`` (7), ``scan_*`` (33)       north   x 2.00 to 190.51 um         west of the keep-out, ring pins in
                                                                          the middle
====================================  ======  ==========================  ===================================

7 Power Grid
============

The grid runs from rails on M1 and M2 to a mesh of wide straps on M8 and
M9, on which the supply pins ``VDD`` and ``VSS`` lie. Its layers are given
in the following table, in um.

=====  ==========  ======  =======  ======  ======  ====================================
Layer  Direction   Width   Spacing  Pitch   Offset  Extent
=====  ==========  ======  =======  ======  ======  ====================================
M1     horizontal  0.018            rows            rails on the rows only
M2     horizontal  0.018            rows            rails on the rows only
M5     vertical    0.120   0.072    5.40    0.300   core, and over each macro at offset
                                                    1.000 from its edge
M6     horizontal  0.288   0.096    5.40    0.513   core
M7     vertical    0.544   0.192    10.80   1.000   core
M8     horizontal  2.000   3.400    10.80   2.000   core
M9     vertical    2.000   3.400    10.80   2.000   core, block pins
=====  ==========  ======  =======  ======  ======  ====================================

The rails follow the rows, so they stop at the macro halos and at the
keep-out. The M5 straps of the macro grid land on the horizontal M4 supply
pins of each macro, with vias wherever they cross, and connect to the M6
straps above. M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias a
cut pitch of 0.114 um. The default arrays place V6 cuts 34 nm apart
against the deck's 45 nm, and their V8 arrays fail the wire check of
sign-off. M8 and M9 are power layers only, so no signal track is made on
them.

M8 and M9 have 0.40 ohm a square in the sign-off resistances, no less
than M5 to M7, so the top mesh is made as wide as the deck allows. Their
straps are 2.0 um wide, the largest width of rules M8.W.5 and M9.W.5, and
a pair of ``VDD`` and ``VSS`` straps repeats every 10.8 um, with 3.4 um
between them against the 1.0 um that wide metal needs. Each rail then
covers 18.5% of both layers. The first grid had 1.6 um straps at 21.6 um
(7.4% a rail), and the ``make signoff`` build of commit 34845ad dropped
4.28% on ``VDD`` and 7.27% on ``VSS``. The drop was read from the sign-off IR
report on that routed database. With feed points on every strap at 10 um
spacing, so that M9 carried no lateral current, the worst drop below M9
was 1.22% and 1.38%, which left most of the drop on the M9 and M8 straps
between the sparse bumps.

The bump sites are derived in the integration notes, Section 7. Each rail
has bumps on a 50 um grid, the other rail's grid is offset by half a pitch
in both directions, and the array is centred with the same 4 x 2 sites
for each rail. Along x, the pads of both rails span 50 (n - 1) + 25 + 25
um for n columns a rail, which allows n = 4 on the 223.56 um die. Along y
the same sum allows two rows a rail on 149.04 um, since three would need
150 um. The first rule put the ``VDD`` grid at 25 um from the lower-left
corner and gave 12 ``VDD`` sites against 8 ``VSS`` sites, none of them
west of x = 46.8 um, beside the west macros. The M9 pitch of 10.8 um is
under half the pad width, so every pad covers two or three straps of its
own rail.

The effect of the grid and of the sites was measured on the routed
database of that build, with its grid rebuilt by
``pdngen`` and the sign-off IR script run with the changed sources, as
given in the following table.

==============================  ================  =========  =========
Grid                            Sites             VDD drop   VSS drop
==============================  ================  =========  =========
1.6 um at 21.6 um               12 and 8, corner  4.28%      7.27%
2.0 um at 10.8 um               4 x 2, centred    2.31%      1.76%
==============================  ================  =========  =========

``check_power_grid`` finds every shape of both nets connected. The drop
of the final database is judged by sign-off (``runs/signoff.rst``).

8 Scan Flip-Flops
=================

After the pins are placed, every ``DFFHQN`` flip-flop is replaced by the
``SDFH`` flip-flop of the same drive and Vt. ``SDFH`` has two more pins, so
each flop is rebuilt under its own name with its D, CLK and QN nets. SE is
connected to the net of ``scan_en``. SI is tied low until the chains are
stitched after global placement, through one tie cell for at most 16 flops of one module, so that
the tie net needs no buffering. The four ``DFFASRHQN`` flops of the reset
synchronizers keep their asynchronous reset and are not swapped. Run
f2-place swapped 7,561 flops with 548 tie cells.

9 Placement
===========

Placement reads the SDC of the flow, in which ``scan_en`` is free, so
functional and shift paths are repaired together. It buffers the ports, runs
timing-driven global placement at a target density of 0.55 with one site of
padding on each side of a cell, repairs slew, capacitance and fanout,
legalizes, repairs setup with the placement margin of 75 ps, legalizes,
and repairs and legalizes once more, because the first legalization can
take back about 12 ps from the worst path. The standard cells fill about a third of the free rows, because the
macros take most of the 52%.

The results of run f2-place, from the stage timing report at SS in
``func`` mode with placement parasitics, are given in the following table.

==================================  ==============
Figure                              Run f2-place
==================================  ==============
Instances of the netlist            42,594
Setup WNS at SS                     +75.5 ps
Setup TNS at SS                     0.0 ps
Placement setup margin              75 ps, met
Hold WNS at SS                      +11.3 ps
Hold WNS at FF                      -18.2 ps
Utilization after placement         54.81%
==================================  ==============

Hold is repaired after the clock tree and is not judged here. The worst
setup paths end at the lane product registers, the underflow flags of the
skew buffer and the sequencer's write-room counter. The first trial
placement, on an earlier netlist, reached +59.6 ps. Its worst paths were
the slope adders from ``slope`` to the group rows, with the group-row
registers drawn to the north-west beside the sequencer, and the
lane-select fanout of one ``swap`` register that synthesis had shared by
all 32 lanes of a group. The netlist that followed met the margin with the
same scripts, both with and without the fence of Section 5.

The local density of each region after placement is given in the
following table. The limit is 65%.

=================  ============  ============  =========
Region             Cells (um2)   Rows (um2)    Density
=================  ============  ============  =========
west strip         51.9          136.1         38.1%
upper channel 0    357.0         786.4         45.4%
lower channel 0    275.4         610.7         45.1%
south band 0       498.9         1,725.3       28.9%
upper channel 1    357.9         786.4         45.5%
lower channel 1    272.5         610.7         44.6%
south band 1       630.0         1,614.7       39.0%
upper channel 2    365.1         786.4         46.4%
lower channel 2    269.3         610.7         44.1%
south band 2       655.9         1,614.7       40.6%
upper channel 3    346.6         786.0         44.1%
lower channel 3    273.2         610.7         44.7%
south band 3       618.6         1,615.3       38.3%
north band         1,526.3       5,675.6       26.9%
=================  ============  ============  =========

10 Spare Cells
==============

From release 1.4 the base holds spare cells, so that a logic fix after
tape-out can be made on the metal layers alone. ``flow/scripts/spares.tcl``
places them after global placement. Every placed standard cell is binned
into squares of 30 um, and each bin with 60 cells or more takes a cluster
at the centroid of its cells. Clusters are then added at the centroid of
any cells still farther than 25 um from one, which leaves 5 um of the
30 um spread for legalization and for the cells that repair, the clock
tree and hold repair add later. A site over a macro, its 2 um halo or the
keep-out moves to the nearest edge. The clusters therefore follow the
logic: the channels and south band of every group, the row assembler, the
phase tracker and sequencer, the ring and the port interfaces.

Each cluster holds the cells of the following table. Their inputs are on a
tie-low cell of the cluster and their outputs are open. The logic cells,
the tie and its net are dont_touch, so that no repair sizes, buffers or
removes them.

==========================  =====  ==========================================
Cell                        Count  Use
==========================  =====  ==========================================
INVx1                       2      inversion, OR and AND from NOR and NAND
NAND2xp5                    3      a 2:1 select with an inverter
NOR2xp33                    2      OR terms
AOI21xp5, OAI21xp5          1, 1   AND-OR and OR-AND terms
AOI22xp5                    1      a select or a two-term sum of products
XNOR2xp5                    1      a parity or counter bit
BUFx4f                      1      a long new net
HB1xp67                     1      a hold fix
SDFHx1 on ``clk``           1      a register
TIELOx1                     1      the inputs' tie
==========================  =====  ==========================================

The spare flop is a scan flop with D tied low. It is placed before the
scan chains are stitched, so it sits in one of the 16 chains, and a spare
flop that an ECO takes changes only its D pin and stays in full scan. It
is a sink of the clock tree, so that a register added on metal alone
finds a balanced clock. A dont_touch flop stops the tree builder, so the
flops are left free. Spare flops on ``ring_clk`` were tried and dropped:
they joined the free ring registers that the tree stage gathers on its
delay chain, and the ring body then lost its clock lag behind the holding
register (trial t1 of the release 1.4 record).

The spares of release 1.4 (run r14a) and release 1.7 (run r17b) are given
in the following table.

==================================  ====================  ====================
Figure                              Run r14a              Run r17b
==================================  ====================  ====================
Clusters                            39                    38
Spare cells                         585, 1.23% of cells   570, 1.17% of cells
Spare area                          51.74 um2             50.42 um2
Farthest placed cell                25.4 um               25.1 um
==================================  ====================  ====================

The farthest placed cell is measured from the nearest cluster, against a
limit of 30 um.

.. figure:: images/spares.png

   Final database of run r14a, clusters as red squares.

11 Floorplan Check
==================

``scripts/check_floorplan.py`` holds a placed or final database and the
flow settings to the targets of the specification. CI runs it on the
placed database and ``make signoff`` on the final one, where row fill and
decap cells are left out of the utilization and the densities, and the
routed wires count in the keep-out. It runs in
``openroad -python`` and exits with 1 on any miss. Its rules are given in
the following table.

============  ===============================================================================
Rule          Holds
============  ===============================================================================
settings      utilization 0.52, aspect 1.5, keep-out 0.2, 16 chains and signal layers M2 to
              M7 in ``flow/config.mk``
aspect        die and core at 1.5:1 within 0.1%
utilization   synthesized cell and macro area over the core at 52% within 0.5 points
placed        every instance placed
keep-out      hard placement blockage and M1 to M4 obstructions over the square, and no row,
              instance, supply shape, signal wire or pin on M1 to M4 inside it
pins          every port on the edge of its interface, on M2 to M7, entry pins south and ring
              and scan pins west of the keep-out, ``clk`` within 10% of the south centre,
              ``entry_row`` in bit order
macros        group and parity by name, even MY and odd R0, on the site, row and M4 track
              grids, one bottom edge, 2 um below the keep-out, groups 0 to 3 from west to
              east, backs less than one site apart
scan          no DFFHQN left, every SE on ``scan_en``, and once stitched 16 chains from
              ``scan_in`` to ``scan_out``, each on one clock, lengths within 5%
density       each region of Section 5 at 65% or less
spares        every cluster of Section 10 complete, logic inputs tied, outputs open, logic
              cells dont_touch, the flop on ``clk``, none over a macro or in the keep-out,
              at most 80 um2 in all, and no placed cell farther than 30 um from a cluster
============  ===============================================================================

Before the chains are stitched every SI pin is tied low, and the check
reports the chain rules as skipped. A chain that is partly stitched fails.
The chains are stitched in placement, so the check of a placed database
judges them (run f4-place: 16 chains, lengths within 0.4%).
The check was seen to fail on ``tests/cases/floorplan_bad.tcl``, which turns
the odd macro of group 1 to MY, moves ``pixel_valid`` to the east edge,
places a buffer in the keep-out and removes the spare clusters of the west
quarter, together with the settings of
``tests/cases/floorplan_bad.mk``. ``tests/cases/floorplan_bad.sh`` runs it
and requires each fault to be named.

12 Open Items
=============

The items that this stage leaves open are listed below.

1. Static IR drop has not been analysed (Section 7).
