.. ============================================================================
.. spec.rst    Canoas-TDL block specification
.. ============================================================================

==========================================
Canoas-TDL Pattern Loader Slice
==========================================

1 Design
========

Canoas-TDL is one slice of the pattern-data ASIC of a reflective
electron-beam direct-write tool. The pattern generator shifts its rows in
step with the stage, so that each pixel builds up its dose over 16 row
segments. In each shift the slice takes one 512-bit image row of 4-bit gray
pixels and emits 16 entry rows of 128 on/off bits, one for each segment.
The chip carries 32 slices, and each slice feeds 128 columns.

The block is one flat level, ``canoas_tdl``, on ASAP7 with eight
``fakeram_256x128`` macros. Its core clock ``clk`` runs at 1.2 GHz
(833 ps) from release 1.3, and ran at 1.0625 GHz (941 ps) in releases
1.0 to 1.2. A configuration ring on its own 100 MHz clock ``ring_clk`` holds
thresholds, dither, skew slope and the image window.

The units are given in the following table in data-flow order.

============================  ======================  ==========================================
Unit                          Module                  Contents
============================  ======================  ==========================================
Row assembler                 ``tdl_row_assembler``   pixel input register and skid buffer, beat
                                                      counter, framing check, two row buffers
Skew buffer                   ``tdl_skew_buffer``     two ``tdl_sram_256x128`` of one column
                                                      group, read and write port control
Phase tracker                 ``tdl_phase_tracker``   stage sample register, group offsets and
                                                      phases
Blend lanes                   ``tdl_blend_lane``      even and odd select, interpolation
Dose mapper                   ``tdl_dose_mapper``     dither add, threshold compare, blanking
Column group                  ``tdl_column_group``    skew buffer, read registers, lanes and dose
                                                      slice of 32 columns
Sequencer                     ``tdl_sequencer``       shift start, segment counter, write slots,
                                                      buffer occupancy, core error flags
Configuration ring            ``tdl_config_ring``     ring register, holding register, update
                                                      handshake, refused-update flag
Configuration copy            ``tdl_config_core``     core copy of the fields in two steps
Wrappers                      ``tdl_sram_256x128``,   macro, ICG cell, two-stage synchronizer,
                              ``tdl_clock_gate``,     reset synchronizer
                              ``tdl_sync``,
                              ``tdl_reset_sync``
============================  ======================  ==========================================

Each column group is one instance of ``tdl_column_group`` in the generate
block ``gen_group[G]``, so that the floorplan and scan scripts find a
group's cells and macros by name. The macros of group G are the instances
whose paths contain ``gen_group[G]`` and ``even`` or ``odd``.

2 Numbers and Sizes
===================

The main sizes are derived in the following table.

==============================  ==========  ==============================================
Quantity                        Value       Derivation
==============================  ==========  ==============================================
Columns                         128         4 groups of 32
Pixel                           4 bits      gray level 0 to 15
Image row                       512 bits    128 columns x 4 bits, 8 beats of 64 bits
Segments                        16          entry rows per shift
Stage row number                20 bits     integer part of ``stage_position``
Phase                           4 bits      ``stage_position`` bits 11 to 8
Slope                           19 bits     signed, 12 fraction bits, -64 to +63.9998
Largest group offset            192 rows    below 3 x 64 plus one fraction carry
Buffered rows                   512         256 words x even and odd macro
Rows a shift may read           401         offsets -207 to +193 from the shift row
Protected window                207 below   segment 15 of group 3 at slope -64
Lookahead beyond the window     111 rows    512 - 401
Lead-in shifts                  193         start of an exposure, Section 5.3
Shift length, 128 lanes         20 cycles   16 read cycles + 4 write slots
Shift length, 64 lanes          36 cycles   32 read cycles + 4 write slots
Sample-to-entry-row latency     8 cycles    pipeline of Section 4.2, limit 9
Ring length                     705 bits    Section 6.2
==============================  ==========  ==============================================

LANES is a parameter of ``canoas_tdl`` with the values 128 and 64. It was
set after the first synthesis to the value whose cell count lies nearest to
50,000. The counts are recorded in Section 9.

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other in both modes.

============  ==============  =============  ==================================
Clock         ``func``        ``shift``      Registers
============  ==============  =============  ==================================
``clk``       833 ps          10 ns          every unit but the ring side
``ring_clk``  10 ns           10 ns          ring register, holding register,
                                             ring side of the handshake
============  ==============  =============  ==================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps for both clocks. Setup
is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation. The macros have only a typical timing view and are derated by
10%.

The two modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` =
1). Scan is full, in 16 chains, and every ICG cell has its test enable on
``scan_en``.

3.2 Resets
----------

Each domain has one active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. The pin may be asserted at any time and
goes through a two-stage ``tdl_reset_sync`` in its own domain. The
synchronized reset is asserted at the first rising edge after the pin falls
and released at the second rising edge after the pin rises. Every other
register uses it synchronously or has no reset, and every clock-gate enable
that depends on a reset takes it. Only control state is reset. Datapath
registers, the ring register, the holding register and the core copy of
the fields are not reset and are qualified by valid bits or by the
handshake.

The pin reaches no register or clock-gate enable before a clock edge,
because its assertion would otherwise be sampled at one edge by some of
them and not by others. At the first edge after the pin falls the domain
still acts as out of reset: the ring takes an update, a capture or a
shift, and the core may take a stage sample, start a shift or copy the
configuration. The synchronous resets act from the second edge. An update of the ring taken at the edge at which
``ring_rst_n`` is asserted is therefore taken whole (holding register
loaded and request raised) or not at all. In the core domain a second last
stage of the synchronizer keeps its asynchronous clear. It falls at once
with ``rst_n``, gates ``pixel_ready`` and ``entry_valid`` and clears the
data of ``entry_row`` and ``entry_segment``, which are ignored while
``entry_valid`` is low. The RTL gives each last stage a first stage of its
own. The first stage of the synchronous chain is set by the pin and holds
the inverted level, so that synthesis cannot merge it with the cleared
first stage of the second chain.

A port accepts no transfer while the logic behind it is in reset. The
synchronized reset is released at the second rising edge after the port
reset rises, so the inputs sampled at the first two edges after release are
ignored and those at the third are taken. The synchronizers of a domain are
held in reset with it. A request of the ring that is up while ``rst_n`` is
low is therefore seen by the core at the fourth edge after ``rst_n`` rises
and copied (C1, Section 6.3) at the fifth, never earlier. ``pixel_ready`` and
``entry_valid`` are gated by the second chain, so they fall in the cycle in
which ``rst_n`` is asserted.

The effect of each reset alone is given in the following table.

==================  =========================================================
Reset               Effect
==================  =========================================================
``rst_n`` alone     The core stops at once. Shifts in flight are dropped,
                    the row buffers and skew buffer are emptied, the core
                    flags clear, ``enable`` in the core clears and the
                    acknowledge falls. After release the core asks the ring
                    to send its holding register again (Section 6.4). The
                    ring keeps shifting and taking updates.
``ring_rst_n``      The request, the refused-update flag and the ring's
alone               synchronizers clear. The ring register and the holding
                    register keep their contents but the holding register
                    is marked empty until the next update. The core keeps
                    running with the configuration it holds.
both                Both of the above. The core waits for a ring update.
==================  =========================================================

The minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk``
cycles for ``ring_rst_n``. The synchronous control state of the core needs
two edges with the synchronized reset low. The ring reset must outlast the
longest core copy (Section 6.3, at most 22 ``clk`` cycles after the core
sees the request, about 21 ns), because the core may still be reading the
holding register while the ring comes out of reset. Four ring cycles are
40 ns.

At power-up every register starts in any state, and the ring's request is
known only from the second ``ring_clk`` edge with ``ring_rst_n`` low, at
which its synchronized reset acts. Until then the core could take a
request that no update made. When both resets are asserted together, as
at power-up, ``rst_n`` must therefore stay low until ``ring_clk`` has
risen twice with ``ring_rst_n`` low. A power-up reset that holds both pins
for the 4 ``ring_clk`` cycles of the ring meets this.

4 Shift Schedule and Pipeline
=============================

4.1 Group rows and phases
-------------------------

A stage sample is a 32-bit unsigned count of row pitches with 12 fraction
bits. Its bits 31 to 12 are the stage row and bits 11 to 8 the sub-row
phase. The group position is

    p_g = (position + g x slope) mod 2^32,  g = 0 to 3,

with the signed slope sign-extended. The group phase is bits 11 to 8 of
p_g. The group offset is the row difference to group 0,

    o_g = ((p_g >> 12) - (position >> 12)) mod 2^20,

which lies between -192 and +192 as a signed number. The image starts at
stage row ``start_row`` and has ``image_rows`` rows, so image row k is stage
row ``start_row`` + k.

4.2 Shift start
---------------

The sequencer keeps L, the stage row of the last shift. For the latest
sample T (its stage row, group 0) it forms d = (T - L) mod 2^20.

1. A shift for row L + 1 is due while d lies between 1 and 2^19 - 1.
2. A due shift starts at once if the last shift started at least 20 cycles
   earlier, and otherwise 20 cycles after it. A shift that starts is
   counted by L = L + 1.
3. A shift that starts while d is 2 or more sets the overrun flag. It still
   runs, one row at a time, until d is 0.
4. A sample with d of 2^19 or more (the stage moving back) starts nothing.
5. No shift starts while ``enable`` is 0. A shift in flight always
   finishes.

Cycle 0 is the cycle in which ``stage_valid`` is high at the pins. The
sample is registered at edge 1, and a shift can start at edge 2. A shift
that starts at edge X takes for all its 16 segments:

- the group row B_g = L + 1 + o_g, where L + 1 is its own row, and
- the group phase of the latest sample registered by edge X - 1,

with o_g and the phase formed from that sample and the slope in force at
edge X. Row and phase do not change during the shift. A later sample only
affects later shifts. A sample taken before ``enable`` rises counts as the latest
sample. A core reset clears it, so no shift is due until a new sample
arrives.

The pipeline is given in the following table for a sample in cycle 0 and a
shift that starts at edge 2.

======  ===========================  =========================================
Edge    Register                     Work in the cycle before
======  ===========================  =========================================
1       stage sample                 none
2       shift start, group rows      offset add, row-advance compare
        and phases
3       SRAM input latch             even and odd address of segment 0
4       read data, beside macros     SRAM access
5       blend product                even and odd select, (b - a) x phase
6       blended level                add 16 x a
7       entry bit                    dither add, threshold compare, blanking
8       entry-row port register      transport to the east edge
======  ===========================  =========================================

Segment s of a shift that starts at edge X is on ``entry_row`` in cycle
X + 6 + s with ``entry_segment`` = s and ``entry_valid`` high. Segment 0 of
a sample that arrives while the sequencer is free is therefore on the port
in cycle 8, one cycle inside the limit of 9. At the full rate
``entry_valid`` is high for 16 cycles and low for 4. While ``entry_valid``
is low, ``entry_row`` and ``entry_segment`` are 0, except in the cycle in
which ``rst_n`` is asserted, where they clear at the next edge.

4.3 Sixty-four lanes
--------------------

At LANES = 64 each lane serves two adjacent columns of its group over two
cycles. A segment then takes two cycles: its macros read in the first,
segment s is on ``entry_row`` in cycle X + 7 + 2s, and ``entry_valid`` is
high in every other cycle. A shift takes 36 cycles, and the cycles between
reads are write slots. Only the 128-lane build of Section 9 is written in
full, tested and signed off.

4.4 Segment rows and the blend
------------------------------

Segment s of group g blends stage rows r = B_g - s and r + 1 with the group
phase phi. With a the pixel of row r and b the pixel of row r + 1 in the
same column, the blended level is

    level = 16 x a + (b - a) x phi,

which lies between 0 and 240. The entry bit of column c is

    bit = (level + dither[c]) > threshold[s].

A stage row r is inside the image when (r - ``start_row``) mod 2^20 is
below ``image_rows``. The following rules apply in this order.

1. A segment whose rows r and r + 1 both lie outside the image gives 0 in
   every column of its group. No flag is set.
2. A segment in which any group has a row inside the image that is not
   present in the skew buffer (Section 5.2) gives 0 in all 128 columns of
   its entry row and sets the underflow flag. Releases 1.0 to 1.3 gave 0
   only in the columns of the group that missed the row.
3. A single row outside the image supplies pixels of 0 to the blend.

The first and last image rows are therefore blended against zero, while
stage rows wholly outside the image never expose, whatever the dither.

5 Skew Buffer and Row Assembler
===============================

5.1 Storage
-----------

Image row k is stored in the even macro of every group if k is even and in
the odd macro if k is odd, at address (k >> 1) mod 256. Bits 4i + 3 to 4i of
the word of group g hold column 32g + i. All four groups write the same row
in one cycle, into the four macros of its parity.

For rows r and r + 1 of a segment with image row k = r - ``start_row``,
both macros read address k >> 1 when k is even. When k is odd, the odd
macro reads k >> 1 and the even macro (k >> 1) + 1, and the lanes swap the
two outputs. Each group has its own pair of read addresses, which differ by
at most one.

5.2 Presence and the stall rule
-------------------------------

W counts the rows written to the macros since ``enable`` rose. Rows are
written in order, so the macros hold image rows W - 512 to W - 1. An image
row k is present for a read whose address is registered at edge Y when W
at edge Y - 1 is above k and W - k is at most 512.

The macros read in the 16 cycles X to X + 15 of a shift that starts at
edge X. Every other cycle is a write slot. A row whose eighth beat is
accepted at edge E can be written in the macros at edge E + 2 or later.
It is written in the first write slot in which the stall rule allows it.
An even and an odd row use different macros and are written in the same
slot when both are complete.

The stall rule protects every row that a shift can still read. With
K = L + 1 - ``start_row``, the image row of the next shift, row W may be
written only while W < K + 305, compared as signed 21-bit numbers.
``image_rows`` is at most 2^19, so the compare never wraps. The rows K - 207 to
K + 193 are then never overwritten, and up to 111 rows of further
lookahead are held. A row that is held back by the rule stays in its row
buffer, and ``pixel_ready`` falls once both row buffers are full.

5.3 Start and stop of an exposure
---------------------------------

An exposure starts when an update raises ``enable`` (Section 6). The core
then takes ``start_row`` and ``image_rows``, sets L to
``start_row`` - 194, clears W and the beat counter and empties both row
buffers. ``start_row`` and ``image_rows`` of an update that leaves
``enable`` at 1 are ignored.

The first shift is for stage row ``start_row`` - 193. Group 3 at the
largest positive slope then reads image row 0, as row r + 1 of segment 0,
so every group reads every image row in all 16 segments. The stage must therefore be behind stage row
``start_row`` - 193 when ``enable`` rises, and the first image rows must
be written before it gets there, because at the largest slope that shift
already reads image row 0. A
stage that is already further on starts catch-up shifts, one every 20
cycles, with the overrun flag. Every image row is read by all 16 segments
of every group once the stage has passed stage row
``start_row`` + ``image_rows`` + 206.

``pixel_ready`` is high exactly while ``rst_n`` is high, ``enable`` is 1,
fewer than ``image_rows`` rows have been taken, and a row buffer has room.
It is high in every cycle in which a beat can be stored, whether or not a
beat was offered in the cycle before. It falls only at the edge at which
the eighth beat of a row is accepted and that row fills the last free
buffer or ends the image. After a write frees a buffer it rises within 4
edges. An update that clears ``enable`` stops new shifts. The shift in
flight finishes, and rows in the row buffers are dropped. A beat taken at
the control copy C1 (Section 6.3) of that update is dropped with them and
sets no flag, and ``pixel_ready`` is low from C1 on.

5.4 Row assembler
-----------------

A pixel beat carries 16 pixels. Beat j of a row holds columns 16j to
16j + 15, with pixel i in bits 4i + 3 to 4i, and ``pixel_last`` marks beat
7. The beat counter counts the accepted beats of a row.

1. A beat with ``pixel_last`` = 1 at count 7 completes the row.
2. A beat with ``pixel_last`` = 0 at count 7 completes the row and sets
   the framing flag.
3. A beat with ``pixel_last`` = 1 at a count below 7 sets the framing
   flag, drops the partial row and returns the count to 0.

Rows enter the macros only in the four write cycles of a shift, from the
two row buffers, so at the full rate the pixel port delivers 2 rows a
shift. Against the one row used, this regains the lookahead that a gap in
the pixel stream costs.

6 Configuration Ring
====================

6.1 Operation
-----------------------

The ring register is a 705-bit shift register on ``ring_clk``. A host
shifts a configuration in on ``ring_in`` with ``ring_shift`` high, least
significant bit first, and pulses ``ring_update``. ``ring_out`` is bit 0 of
the ring register.

The controls act at a rising edge of ``ring_clk`` as given in the following
table.

==================  ==========================================================
Control             Action
==================  ==========================================================
``ring_shift``      R = {``ring_in``, R[704:1]}
``ring_capture``    R[4:0] = {flags, pending}; the rest of R holds. Capture
                    wins over a shift in the same cycle. The capture loads
                    the flags and pending as they stand before this edge,
                    so an update or a refused update in the same edge shows
                    at the next capture.
``ring_update``     When no request is pending, the holding register takes R
                    as it was before this edge, and the request rises.
                    Otherwise the update is refused and sets the refused
                    flag, and the holding register is unchanged.
==================  ==========================================================

6.2 Fields
----------

The ring holds the flags and pending state (bits 4 to 0), ``enable``,
``start_row``, ``image_rows``, ``slope``, 16 thresholds of 8 bits and 128
dither values of 4 bits. The bit positions are given in the interface
specification, Section 3. The flag bits are write-one-to-clear in an update
and show the flags after a capture.

6.3 Crossing to the core
------------------------

Configuration crosses to the core by a four-phase request and acknowledge
through ``tdl_sync``. The core copies the holding register in two steps,
so that every shift sees exactly one configuration.

1. Control copy, at the edge C1 after the core sees the request: enable,
   slope, the flag clears, and on a rising ``enable`` also ``start_row``
   and ``image_rows``. Shifts that start after C1 use the new slope and
   control fields. The flag clears act at C1, and a flag that sets at C1
   stays set.
2. Dose copy, at the edge C2: thresholds and dither. C2 is the first edge
   after C1 at which no shift that started at or before C1 has a dose
   compare left, which is at most 20 cycles after the last such shift
   started, and never later than the first compare of a shift that started
   after C1.
3. The acknowledge rises after C2, whether or not any new shift starts.

The ring drops the request when it sees the acknowledge, and the core
drops the acknowledge when it sees the request fall. An update is pending
from ``ring_update`` until the ring sees the acknowledge fall, within 12
``ring_clk`` cycles while the core is out of reset. The holding register
is written only while no update is pending, so the core copy is a
qualified crossing.

6.4 Reload after a core reset
-----------------------------

After a core reset alone the core raises a reload request, through
``tdl_sync``. When the holding register holds a configuration and no update
is pending, the ring raises its normal request with the holding register
unchanged and refuses updates until the core acknowledges. The core then
copies the register as in Section 6.3 and drops the reload request. After a
ring reset the holding register is empty and the reload request waits for
the next update.

The core raises its reload request at the third ``clk`` edge after
``rst_n`` rises. In ``func`` mode the ring raises the request by the
fourth ``ring_clk`` edge after ``rst_n`` rises, when the holding register
holds a configuration and no update is pending. Pending then reads 1, and
the reload completes as an update does: pending clears within 12
``ring_clk`` cycles of the request.

6.5 Error flags
---------------

The underflow, overrun and framing flags are kept in the core. Each
crosses to the ring through its own ``tdl_sync`` and is loaded by
``ring_capture``. The refused flag is kept in the ring. A flag is cleared
by a 1 in its bit of an accepted update. A flag that sets in the cycle of
its clear stays set.

7 Ports
=======

The ports are described in the interface specification, Section 1. Every
data port is registered at the pins. The scan ports are in the RTL, with
``scan_out`` tied low until the chains are stitched in layout.

8 Floorplan
===========

The floorplan and power grid are derived in the floorplan document. In
brief, the macros stand in four pairs across the middle of the block, with
each pair facing its pins into its own channel, the logic of each group
below and above its pair, the ring in the north band and the entry-row
port registers at the east end of the south band, below the keep-out.

9 Cell Count and LANES
======================

LANES is chosen from the cell count of the first synthesis, as the value
whose count lies nearest to 50,000. The counts are given in the following
table. Each excludes the macros and counts every standard cell of the
synthesized netlist.

=======  ============  ==========  ===========  ==================================
LANES    ABC script    Cells       Area (um2)   Run
=======  ============  ==========  ===========  ==================================
128      area          42,613      5,619        flow synthesis, the production
                                                setting
128      delay         67,956      8,050        first trial of the synthesis
                                                script
64       delay         39,465      4,757        first trial, lanes of 64 only,
                                                an estimate
=======  ============  ==========  ===========  ==================================

The 64-lane count was taken with half the lanes and without the two-cycle
control of Section 4.3, which was not written, so it is an estimate. The
delay script sizes and buffers every gate at synthesis, which the
placer repeats with real wires. Both scripts gave the same placed slack at
SS (+75 ps), so the flow maps for area. With that script the 128-lane
count lies below 50,000, and a 64-lane build, which has fewer cells, lies
further from it. LANES is therefore 128, and the placed netlist holds
44,853 standard cells and 4,533 tap cells before the clock tree.

10 Test Plan
============

10.1 Testbench
--------------

The self-checking testbench ``canoas_tdl_tb`` drives every port of the
block and compares every output port in every cycle with a reference model
written from this specification. Where the specification leaves an edge
open, as at the clock crossings, the model keeps one state for each edge
that it allows and drops every state that a port value contradicts. A run
fails when no state is left. The runs are selected by ``+test`` and are
given in the following table.

================  ============================================================
Run               Content
================  ============================================================
workload          sustained exposure at 20 cycles a row, shift interval
latency           sample-to-entry-row latency, stage parked and moving back,
                  an empty image and a six-row image
pixel_gaps        gaps of 40 to 100 cycles in the pixel stream, lookahead,
                  then one-cycle offers every 2 and 4 cycles in both phases
                  through the last image row and into the last free buffer
start_row         first shift row, every image row read by every segment
stage_motion      19.9 cycles a row, skipped rows, backward motion, sparse
                  samples
ring              capture, refused update, updates with shift and capture,
                  an update that clears ``enable``
config_rate       six updates during an exposure, slopes of +64 and -64,
                  reads 512 rows behind W
errors            underflow, overrun, framing and blanking, flag clears,
                  underflow in one group while the others read their rows
reset_core        ``rst_n`` alone, Section 10.2
reset_ring        ``ring_rst_n`` alone, Section 10.2
reset_both        both resets, Section 10.2, with seed 3
random            random updates, stage motion and pixel stream, seed 7
================  ============================================================

The one-group underflow case at the end of errors can also be run alone
with ``+test=one_group_underflow``, and the one-cycle offers at the end of
pixel_gaps with ``+test=pixel_offers``. Group 3 at a slope of +32 rows and
group 0 at -32 miss the held-back last image row while the other three
groups read present rows. Groups 1 and 2 lie between their neighbours, so
they can miss a row alone only while a neighbour reads wholly outside the
image.

10.2 Resets
-----------

After power-up, every core reset of the reset runs lasts 4 ``clk`` cycles
and every ring reset 4 ``ring_clk`` cycles, the minimum lengths of Section
3.2. The exceptions are one core reset of 2 us in reset_core and the
random lengths of 4 to 30 and 4 to 5 cycles in the first part of
reset_both. The power-up of every run but reset_both holds ``rst_n`` for 8
cycles and ``ring_rst_n`` for 5 ring cycles, and every power-up holds
``rst_n`` until the second ring edge as well (Section 3.2). Traffic runs through every reset, and the
reference model checks the ports before, during and after it. The reset
requirements are mapped to the runs in the following table.

==============================  ============  ================================================
Requirement                     Run           Case
==============================  ============  ================================================
``rst_n`` alone in              reset_core    eight resets, one inside each pixel beat 0 to
mid-traffic                                   7, and one of 2 us while the ring takes an
                                              update
``ring_rst_n`` alone in         reset_ring    three resets 1 to 8 ring cycles into an update,
mid-traffic                                   every ring control held high, shifts running
Access at the first edge        reset_core    one stage sample at the second edge after
after ``rst_n``                               release, which starts no shift, and one at the
                                              third, which starts exactly one
Access at the first edge        reset_ring    ``ring_update`` and ``ring_shift`` at the first
after ``ring_rst_n``                          two ring edges after release, which are ignored,
                                              and ``ring_update`` at the third, which is taken
                                              and leaves pending and refused at 0
``rst_n`` at minimum length,    reset_core    every core reset but the one of 2 us
alone
``ring_rst_n`` at minimum       reset_ring    every ring reset, four of them asserted at
length, alone                                 once after an update with a shift while the
                                              dose copy waits for a shift, with
                                              ``ring_update`` held high, so that the holding
                                              register must keep the update
Both at minimum length,         reset_both    power-up, and 13 resets of both in ring cycles
together                                      0 to 12 of an update
From a random start state       reset_both    power-up from the random register values of
                                              the simulator (Verilator ``--x-initial
                                              unique``), repeated by the gate-level runs of
                                              sign-off from three random states and all ones
``rst_n`` in each cycle of an   reset_core    resets 0 to 50 ``clk`` cycles after the ring
update                                        edge that takes the update, one a cycle
``rst_n`` in each cycle of a    reset_core    a second reset 0 to 100 ``clk`` cycles after
reload                                        the first ends, one a cycle
``ring_rst_n`` in each cycle    reset_ring    resets 0 to 13 ring cycles after the ring edge
of an update                                  that takes the update
``ring_rst_n`` in each cycle    reset_ring    resets 0 to 13 ring cycles after a core reset,
of a reload                                   followed by the update that the reload waits for
Both in each cycle of an        reset_both    as for minimum length together
update
``ring_rst_n`` at update edge   reset_ring    ``ring_update`` and ``ring_shift`` high at a
                                              ring edge with no update pending, the pin
                                              falling 0.3 ns before and 0.3 ns after that
                                              edge; the core must copy that configuration
                                              whole and apply its framing clear once, or
                                              keep its own
==============================  ============  ================================================

10.3 Mutants
------------

The mutants check of sign-off runs every bench run against each drawn
mutant. A mutant that no run catches is answered by a stronger run or, if
it cannot change any output that the rest of the core reads, by a proof of
that with SymbiYosys (k-induction, on Yices unless the table gives z3).
Each proof compares the RTL unit with a copy that holds the mutant, both
started from one state, with every other input of the unit free and
``scan_en`` held at 0 as in sign-off. That state is taken at a reset
unless the table says otherwise. The survivors of the current draw are
given in the following table.

================================  ==========================================  ===============================
Mutant                            Reason                                      Check
================================  ==========================================  ===============================
``shift_timer`` reset to 2        The reset value is 2 instead of 0. The      ``tests/formal/shift_timer.sh``
                                  timer runs down to 0 at the second edge     over the sequencer and the
                                  after the synchronized reset rises. Until   configuration copy, which fails
                                  then ``enable`` is 0, the copy is idle and  with a reset value of 4
                                  the request synchronizer holds 0, so no
                                  shift, read or dose copy can use it.
``next_room`` stuck at 0          No pair write in one slot. Both row         ``tests/formal/pair_write.sh``
                                  buffers are full in a write slot with room  over the configuration copy,
                                  for two rows only in the first slot after   sequencer and row assembler,
                                  a read window. The second row is then       with one tracked macro word; it
                                  written one cycle later, in the second of   fails with ``next_room`` stuck
                                  the four slots, before the next read. W     at 1
                                  and the macro words of present rows agree
                                  in every read and check cycle, and
                                  ``pixel_ready`` in every cycle.
Request synchronizer not reset    A request that is up through a core reset   reset_core and reset_both fail
                                  is copied at the fourth edge after          on it
                                  ``rst_n`` rises instead of the fifth
                                  (Section 3.2).
``ready_register`` not reset      The register loads ``ready_next`` at the    ``tests/formal/ready_reset.sh``
                                  first edge of a core reset, where it can    on z3 over the configuration
                                  be 1. That edge clears ``enable``,          copy, sequencer and row
                                  ``control_copy`` and the request            assembler, from any one state
                                  synchronizer, so ``ready_next`` is 0 at     and with every reset held for 4
                                  the second edge. ``pixel_ready`` is gated   edges or more; it fails with
                                  by the port gate of the reset until then,   resets of one edge
                                  and a core reset of the minimum length
                                  holds the synchronized reset for more than
                                  four edges (Section 3.2).
``underflow_product`` not reset   The register takes ``underflow_found`` in   ``tests/formal/underflow.sh``
                                  reset as well, which can be 1 at the first  over the sequencer and the
                                  edge. That input is the OR of the groups'   configuration copy, from any
                                  ``underflow`` registers, which the same     one state, with
                                  edge clears, and ``underflow_level`` is     ``underflow_found`` at 0 after
                                  cleared until release, so the register      every edge in reset and every
                                  holds 0 from the second edge in reset on.   reset held for 4 edges or more.
                                                                              It fails with resets of one
                                                                              edge.
``gate_stage`` not reset          ``port_gate_n`` of the core rises at the    ``tests/formal/port_gate.sh``
                                  first edge after ``rst_n`` rises, one edge  over the core synchronizer, row
                                  early. The synchronized reset is still      assembler and entry-port
                                  low, and ``ready_register`` and             registers, fed by the sequencer
                                  ``entry_valid_register`` hold 0. A reset    and dose mappers, from any one
                                  that keeps ``rst_n`` low over two edges or  state and with ``rst_n`` held
                                  more has cleared ``level_valid`` and        for 4 cycles or more. It fails
                                  ``entry_load`` by then, and ``entry_row``   with resets of 0 and 1 cycles.
                                  and ``entry_segment`` load 0 at the next
                                  edge as in the RTL.
================================  ==========================================  ===============================

A presence compare that admits fewer than 512 rows is caught by
config_rate, which must read a row exactly 512 rows behind W. One that
admits more is not caught. The stall rule keeps every read of an image
row within 512 rows of W until the shift row has advanced 2^20 rows in one
exposure and the image rows wrap (Section 4.4), which takes over 2^20
shifts, about 21 million cycles, and is not run. A pixel beat that is not
stored changes its image row, and every run fails on it.

10.4 Reset X-check
------------------

``scripts/xcheck_reset.sh`` simulates the synthesized netlist
(``1_synth.v``) in Icarus with the kit's Verilog cell models, in which
every flip-flop and latch starts unknown. The models are written for the
RVT cells, so they are renamed to the LVT cells of the netlist, and their
timing checks are removed. Both resets are asserted together, ``ring_rst_n``
for 4 ``ring_clk`` cycles and ``rst_n`` for 4 ``clk`` cycles and until the
second ring edge, followed by 300 idle cycles. ``pixel_ready``,
``entry_valid``, ``entry_segment`` and ``scan_out`` must be known in every
core cycle from the second edge in reset on, and ``ring_out`` in the five
status bits after a capture. A ring whose reset does not clear the refused
flag makes it fail at status bit 4.

10.5 Reset Assertion
--------------------

``scripts/check_reset_assertion.py`` reads the synthesized netlist with the
pin functions of the kit's Liberty files. From ``rst_n`` and ``ring_rst_n``
it follows the assertion through combinational cells and through the
asynchronous clear of a flip-flop to its output, and lists every register
data pin, clock-gate enable, latch, macro input and output port that it
reaches before a clock edge. Only the synchronizers' own stages, the
outputs ``pixel_ready`` and ``entry_valid`` and the data pins of
``entry_row`` and ``entry_segment`` may be reached. The check is structural
and does not time the race at an edge. Its failing case connects the ring
to a reset that falls at once, as the ring of release 1.4 did, and the
check must then name the enable of the holding register's clock gate.
