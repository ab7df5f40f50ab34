.. ============================================================================
.. integration.rst    Canoas-TDL notes for chip integration
.. ============================================================================

==========================================
Canoas-TDL Integration Notes
==========================================

1 Design
========

Canoas-TDL is one of the 32 pattern loader slices of the pattern-data ASIC.
A slice takes image rows of 4-bit gray pixels from the decompressor on its
west edge and stage-position samples from the stage synchronizer on its
south edge. It drives 128 columns of the pattern generator through the
serializer on its east edge. A configuration ring on the north edge holds
its thresholds, dither, skew slope and image window. The ports, ring fields
and ordering rules are defined in the Canoas-TDL Interface Specification,
and the behaviour in the block specification, Canoas-TDL Pattern Loader
Slice. These notes give what the chip must provide around the block.

2 Clocks and Modes
==================

The clocks and their sources are given in the following table.

============  ============  ===============  ==========  ==================================
Clock         Pin edge      ``func``         ``shift``   Source
============  ============  ===============  ==========  ==================================
``clk``       south centre  833 ps           10 ns       chip core clock, common with the
                            (1.2 GHz)                    decompressor, the stage
                                                         synchronizer and the serializer
``ring_clk``  north         10 ns (100 MHz)  10 ns       clock of the configuration ring
                                                         master
============  ============  ===============  ==========  ==================================

The two clocks are asynchronous, and no phase relation between them is
needed. The pixel, stage and entry-row ports are timed as synchronous
transfers on ``clk``, so the decompressor, the stage synchronizer and the
serializer must run on the same clock. The port budgets of Section 6 are
external delays relative to ``clk`` at the block pin. The chip clock tree
must therefore balance that pin with the registers of the neighbouring
blocks, or the difference must come out of the budgets.

The chip balances its 32 slices against the block's clock insertion
delay, the arrival at the register and macro clock pins measured from the
block's clock pins. The figures of the final layout of release 1.7 (run
r17b, ``make clock-insertion``) are given in the following table, as the
mean of the early and late arrival with the 5% derates of sign-off, in
``func`` mode with one corner loaded in each session.

==============  =========  ======  ======  ======  ======
Clock           Sinks      Corner  Min ps  Mean    Max ps
==============  =========  ======  ======  ======  ======
``clk``         registers  SS      247.4   289.0   319.7
``clk``         registers  FF      153.9   179.6   198.8
``clk``         macros     SS      164.3   190.7   221.7
``clk``         macros     FF      105.4   119.9   138.5
``ring_clk``    registers  SS      237.1   275.3   301.3
``ring_clk``    registers  FF      147.5   170.7   188.8
==============  =========  ======  ======  ======  ======

The eight macros are clocked on purpose ahead of the registers, by 40 to
67 ps at FF in run r17b. Their typical view asks 50 ps of hold on every
input, and the lead also gives the read paths out of the macros that time.
It is taken from the paths into the macro inputs, of which the address
path from the sequencer was the worst of release 1.1
(``runs/recovery.rst``, Section 2). The ring body is clocked about 25 ps
at SS behind the other ``ring_clk`` registers, so that the holding
register can copy it without hold buffers. The 33 stage sample registers
are clocked behind the other ``clk`` registers, 30.9 ps at SS and 14.9 ps
at FF in run r17b (``cts.rpt``). Placement plans 15 ps as ideal latency,
and the tree stage builds the lag for the best setup slack of the paths
into and out of the registers (``runs/release16.rst``, Section 2.1),
which gives the stage inputs from the south pins the time of their
120 um (``runs/speed.rst``, Section 6). They are port registers, so the
stage port budgets of Section 6 count from the mean arrival of the port
registers: sign-off's port-register skew of ``clk`` is 28.8 ps at SS, set
by ``sample_row[0]``, against its bound of 41.65 ps, 5% of the period.

In ``shift`` mode (``scan_en`` = 1) both clocks come from the tester at
100 MHz. Scan is full, in 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]`` on the north edge. Each chain lies in one clock domain,
so both clocks must run during shift. The chain lengths and order are
fixed in layout, where the chains are restitched by clock leaf after the
clock tree.

3 Resets
========

The resets are given in the following table. Both are active low and
may be asserted asynchronously. Each goes through a two-stage synchronizer
in its own domain, whose reset reaches the block's registers and clock-gate
enables at clock edges only, asserted at the first edge after the pin falls
and released at the second after it rises.

================  ============  ====================================
Reset             Domain        Minimum length
================  ============  ====================================
``rst_n``         ``clk``       4 ``clk`` cycles
``ring_rst_n``    ``ring_clk``  4 ``ring_clk`` cycles (40 ns)
================  ============  ====================================

Each reset may be asserted alone, at any time. No port accepts a transfer
while its logic is in reset or at the first two ``clk`` edges after
``rst_n`` rises, and inputs are taken again from the third edge.
``pixel_ready`` and ``entry_valid`` fall in the cycle in which ``rst_n`` is
asserted. This is a path from the ``rst_n`` pin through the reset
synchronizer to two outputs, and chip timing must treat it as asynchronous.

At power-up both resets must be asserted together, and ``rst_n`` must
stay low until ``ring_clk`` has risen twice with ``ring_rst_n`` low,
because the ring's request register is unknown until its reset has acted
(block specification, Section 3.2). Holding both pins for the ring's
minimum of 4 ``ring_clk`` cycles meets this.

After ``rst_n`` alone the slice asks the ring for its held configuration
again and needs no ring update. The pending bit reads 1 while the reload
is under way (block specification, Section 6.4). When that configuration
has ``enable`` set, the reload starts a new exposure (block specification,
Section 5.3). The decompressor must then send the image again from image
row 0, and the stage must be run up again as in Section 5. After
``ring_rst_n`` the holding register is marked empty. The core keeps
running with the configuration it holds, but a later ``rst_n``, or both
resets together, leave the slice waiting for the next ring update.

The ring register and the holding register are not reset, so ``ring_out``
is unknown after power-up until a capture or 705 shifts.

4 Configuration Ring
====================

The ring is 705 bits long. A configuration is loaded and checked in the
following steps, all on ``ring_clk``.

1. Shift the 705 bits in on ``ring_in`` with ``ring_shift`` high, bit 0
   first. Bits 4 to 1 carry the flag clears, and bit 0 is ignored.
2. Pulse ``ring_update`` for one cycle. The holding register takes the ring
   as it was before that edge, and the update is pending.
3. Pulse ``ring_capture``. This loads bits 4 to 0 with the flags and the
   pending state, so ``ring_out`` shows pending at once and the underflow,
   overrun, framing and refused flags after one to four further shifts.
4. Repeat step 3 until pending reads 0. While the core is out of reset,
   pending clears within 12 ``ring_clk`` cycles of the update.

An update made while one is pending is refused. It sets the refused flag
and leaves the holding register as it was, so the host must repeat the
update once pending is clear. A capture overwrites bits 4 to 0, and reading
the status shifts the ring, so the whole configuration must be shifted in
again before the next update. A flag is cleared by a 1 in its bit of an
accepted update and stays set if it sets again in the same cycle.

The slices can be chained, with ``ring_out`` of one slice driving
``ring_in`` of the next and the three controls shared. The configuration of
the slice at the far end of the chain is then shifted in first. A status
poll of the whole chain needs a capture and a shift through every slice,
because each slice shows its status in its own bits 4 to 0. A chain of all
32 slices is 22,560 bits long and takes 225.6 us to load at 100 MHz. The
in and out budgets of 5 ns add up to the full ring period, so the chain
must be timed flat at chip level with the real wire between slices.

5 Exposure Start and Stage Run-up
=================================

An exposure starts when an update raises ``enable``. The slice then takes
``start_row`` and ``image_rows`` from that update and expects image rows
from image row 0. An update that leaves ``enable`` at 1 does not change the
image window, so a new exposure needs an update that clears ``enable``
first.

The first shift is for stage row ``start_row`` - 193, which gives 193
lead-in shifts before group 0 reaches the image. At the full rate of one
row each 20 cycles the lead-in takes 3,860 cycles (3.63 us). The following
steps start an exposure.

1. Bring the stage to stage row ``start_row`` - 195 or earlier.
2. Raise ``enable`` with an update that carries ``start_row`` and
   ``image_rows``, and have the decompressor offer image row 0 at once.
3. Move the stage forward at no more than one row each 20 ``clk`` cycles.
   Stage samples may arrive in every cycle.
4. Once the stage has passed stage row ``start_row`` + ``image_rows`` +
   206, every image row has been read by every segment of every group.
   Clear ``enable`` with an update.

The block specification, Section 5.3, requires the stage to be behind
stage row ``start_row`` - 193 when ``enable`` rises, and the first image
rows to be written before it gets there, because at the largest slopes,
where group 3 lies 192 rows ahead, the first shift already reads image
row 0. A stage in stage row ``start_row`` - 194 does not meet this: from
``start_row`` - 194 + 4095/4096 it passes ``start_row`` - 193 within a
cycle of the control copy, before the eight beats of image row 0 can be
written, so that segment gives 0 in all 128 columns and the underflow flag
sets. From ``start_row`` - 195 or earlier, as in step 1, and at the speed
of step 3, the first shift comes at least 20 cycles after the update,
which leaves time for image row 0 to be written.

A stage that is further on when ``enable`` rises starts catch-up shifts,
one each 20 cycles, with the overrun flag. A stage moving back starts
nothing until it passes the last shifted row again. The decompressor must
stay ahead of the rows that the group furthest forward reads, which at a
slope of s rows a group is about 3s + 1 rows beyond the row being shifted.
The skew buffer holds 111 rows beyond the largest read window, and at the
full rate the pixel port carries 2 rows a shift against the one row used,
so lookahead lost to a gap in the pixel stream is regained.

6 Port Budgets and Edges
========================

The ports, their edges and their budgets are given in the following table.
The budget is the external delay outside the block, and the part inside is
what is left of the period after the budget and the 28 ps setup
uncertainty.

=============  ==========================================  ===============  ============  =========  =======
Interface      Ports                                       Edge             Clock         Budget     Inside
=============  ==========================================  ===============  ============  =========  =======
Pixel          ``pixel_valid``, ``pixel_ready``,           west             ``clk``       425 ps     488 ps
               ``pixel_data[63:0]``, ``pixel_last``
Stage          ``stage_valid``, ``stage_position[31:0]``   south            ``clk``       515 ps     398 ps
Entry row      ``entry_valid``, ``entry_segment[3:0]``,    east, south of   ``clk``       375 ps     538 ps
               ``entry_row[127:0]``                        the keep-out
Ring           ``ring_shift``, ``ring_capture``,           north, west of   ``ring_clk``  5 ns       4.97 ns
               ``ring_update``, ``ring_in``, ``ring_out``  the keep-out
Core clock     ``clk``, ``rst_n``                          south centre
Ring clock     ``ring_clk``, ``ring_rst_n``                north
Scan           ``scan_en``, ``scan_in[15:0]``,             north            both, in
               ``scan_out[15:0]``                                           ``shift``
=============  ==========================================  ===============  ============  =========  =======

Every data input is registered at the pins, and every output comes from a
register apart from the reset gating of Section 3. The entry-row port has
no backpressure, and at the full rate ``entry_valid`` is high for 16 cycles
in 20. The exact pin positions are in the LEF view of the block.

The keep-out is a square at the north-east corner, one fifth of the block
height on a side. It holds no cells and no M1 to M4 of the block and is
left for the process and thermal monitor of the chip.

7 Power and Bump Sites
======================

The block has two rails, ``VDD`` and ``VSS``, with its supply pins on
vertical M9 straps. Static IR drop is limited to 3% on each rail, with
3.5 mW for each of the eight macros. The limit covers the drop from the
bump sites to the cells. Drop in the package and in the bumps themselves is
outside it and must be budgeted at chip level.

The block is analysed with assumed flip-chip bump sites. Each rail has
its bumps on a square 50 um grid, and the ``VSS`` grid is offset from the
``VDD`` grid by half a pitch in both directions, so that the two rails
form one checkerboard with 35.4 um between neighbouring bumps. Each pad is
taken as a 25 um square on its centre. The array has the same number of
columns and rows for both rails, as many as keep every pad wholly inside
the die, and it is centred on the die. Every M9 strap of the bump's rail
that passes under its pad gets one feed point, on the strap centre line at
the height of the pad centre. A bump whose pad covers no strap of its
rail stops the analysis.

The sites on the 223.56 x 149.04 um die are given in the following table.

========  ==================================  ===================  =========  ===========
Rail      Bump centres x (um)                 Bump centres y (um)  Sites      Feed points
========  ==================================  ===================  =========  ===========
``VDD``   24.28, 74.28, 124.28, 174.28        37.02, 87.02         8          18
``VSS``   49.28, 99.28, 149.28, 199.28        62.02, 112.02        8          20
========  ==================================  ===================  =========  ===========

``scripts/bump_sources.py`` writes the feed points into the sign-off
configuration from the power grid of the flow, and the landing checks
compare them with the committed ones. The static drop is judged at the
power of the sign-off workload at TT, with 3.5 mW added for each macro.

These sites stand in for the bump map of the chip, which will differ. The
static drop must be checked again with the real sites when the chip bump
map is known.

8 Hand-off Views
================

``make views`` writes the views of the block from its final database into
``views/`` of the build folder, and ``make check-views`` reads each of them
back. The views and the tools that read them are given in the following
table.

==============================  ======================================  ==================
File                            Contents                                Read back by
==============================  ======================================  ==================
``final.gds``                   layout, beside the final database       not read back
``canoas_tdl.lef``              abstract: pins, obstructions by layer   OpenROAD
``canoas_tdl_SS.lib``,          timing model of one corner in           OpenROAD
``canoas_tdl_FF.lib``,          ``func`` mode
``canoas_tdl_TT.lib``
``canoas_tdl.v``                netlist without fill, decap and taps    sta
``canoas_tdl_physical.v``       netlist of every cell, with supplies    OpenROAD
``canoas_tdl_SS.spef``,         parasitics of one corner                sta
``canoas_tdl_FF.spef``,
``canoas_tdl_TT.spef``
``canoas_tdl_func.sdc``,        constraints of one mode as the timer    sta
``canoas_tdl_shift.sdc``        holds them after the parasitics
==============================  ======================================  ==================

The finish stage writes the GDS, and the views stage leaves it as it is.
The abstract obstructs M5 to M9 over the whole block. On M1 to M4 and on the
implant layers it obstructs everything but the keep-out, so that the
monitor can be placed there. The supply pins are the M9 straps, and the
signal pins lie on M4 (east and west) and M5 (north and south) at the
block edge. The abstract carries no antenna data.

Each timing model is written in a session that loads its corner alone,
from the constraints without ``set_driving_cell``, because the driving
cell would count into every arc. The models hold no on-chip variation
and no clock uncertainty, so the chip must apply its own derates to them.
``VDD`` and ``VSS`` stand in the models as inputs without arcs, and the
area of the model is the cell area, not the outline.

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics under the name of each corner. The SDC files keep the
block's own driving cell (``BUFx4_ASAP7_75t_L``) and load (5 fF). Their
port budgets count from the clock pin of the register nearest the mean
clock arrival (``-reference_pin``), which exists only in the block's
netlist, so they serve timing of the block from its netlist and SPEF and
not timing of the model. Note that OpenSTA passes no clock through a clock
gate whose test enable is held at 1, so in ``shift`` mode the registers
behind clock gates are not timed from these files.

9 Estimates
===========

The ``fakeram_256x128`` macros have a typical Liberty view only, with no
power beyond what that view states. Sign-off times the paths that touch
them from that view at every corner, with a 10% derate against the 5% of
the other cells (block specification, Section 3.1), and adds 3.5 mW to
each macro for power and static IR drop. The following figures of the
block therefore rest on that view and are estimates until the memory is
characterized at SS and FF.

=====================================  ================================================
Figure                                 Part that rests on the typical macro view
=====================================  ================================================
Setup and hold at SS and FF            every path into and out of a macro, and the
                                       macro clock pins' 50 ps lead at FF
Power                                  55.0 mW of the 69.48 mW of run r13g at 833 ps
                                       (``runs/speed.rst``) are the macros
Static IR drop                         the macro currents, 28 mW of them as 3.5 mW
                                       a macro
Timing models of the block             arcs through the macro read and write paths
=====================================  ================================================

The bump sites of Section 7 stand in for the bump map of the chip, so the
static drop is also an estimate until the drop is analysed with the chip's
own bumps and package.
