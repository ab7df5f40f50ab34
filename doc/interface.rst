.. ============================================================================
.. interface.rst    Canoas-TDL ports, ring fields and ordering rules
.. ============================================================================

==========================================
Canoas-TDL Interface Specification
==========================================

1 Ports
=======

The ports are listed in the following table by interface. Every data input
is registered at the pins, and every output comes from a register, except
that ``pixel_ready`` and ``entry_valid`` are also gated by the core's reset
synchronizer. The budgets are the external delays of the statement of work.

===================  ===  =====  ==========  =====  ======  =========================================
Port                 Dir  Width  Clock       Edge   Budget  Function
===================  ===  =====  ==========  =====  ======  =========================================
``clk``              in   1                  south          core clock, 833 ps
``rst_n``            in   1      async       south          core reset, active low
``pixel_valid``      in   1      ``clk``     west   425 ps  a beat is offered
``pixel_ready``      out  1      ``clk``     west   425 ps  the assembler takes a beat
``pixel_data``       in   64     ``clk``     west   425 ps  16 pixels of 4 bits
``pixel_last``       in   1      ``clk``     west   425 ps  marks beat 7 of a row
``stage_valid``      in   1      ``clk``     south  515 ps  a stage sample is offered
``stage_position``   in   32     ``clk``     south  515 ps  rows, 12 fraction bits
``entry_valid``      out  1      ``clk``     east   375 ps  an entry row is on the port
``entry_segment``    out  4      ``clk``     east   375 ps  segment of the entry row
``entry_row``        out  128    ``clk``     east   375 ps  on/off bit of column c in bit c
``ring_clk``         in   1                  north          ring clock, 10 ns
``ring_rst_n``       in   1      async       north          ring reset, active low
``ring_shift``       in   1      ring_clk    north  5 ns    shift the ring one bit
``ring_capture``     in   1      ring_clk    north  5 ns    load flags and pending
``ring_update``      in   1      ring_clk    north  5 ns    send the ring to the core
``ring_in``          in   1      ring_clk    north  5 ns    serial data in
``ring_out``         out  1      ring_clk    north  5 ns    ring register bit 0
``scan_en``          in   1      both        north          scan shift enable
``scan_in``          in   16     both        north          chain inputs
``scan_out``         out  16     both        north          chain outputs
===================  ===  =====  ==========  =====  ======  =========================================

A beat is taken at a rising edge of ``clk`` at which ``pixel_valid`` and
``pixel_ready`` are both high. A stage sample is taken at every edge at
which ``stage_valid`` is high, and there is no ready. ``entry_row`` has no
backpressure: the serializer takes every row while ``entry_valid`` is high.
While ``entry_valid`` is low, ``entry_row`` and ``entry_segment`` are 0,
except in the cycle in which ``rst_n`` is asserted.

2 Transfers
===========

2.1 Pixel stream
----------------

Beat j of an image row carries columns 16j to 16j + 15, with the pixel of
column 16j + i in ``pixel_data`` bits 4i + 3 to 4i. ``pixel_last`` is 1 on
beat 7 only. Image rows arrive in order from image row 0 after ``enable``
rises. ``pixel_ready`` is high exactly while ``rst_n`` is high,
``enable`` is 1, fewer than ``image_rows`` rows have been taken and a row
buffer has room. The decompressor may drop ``pixel_valid`` in any cycle.

2.2 Stage samples
-----------------

``stage_position`` bits 31 to 12 are the stage row and bits 11 to 8 the
phase. Samples may arrive in any cycle, also in every cycle. Each sample
replaces the one before it, and a shift takes the latest sample registered
by the edge before it starts.

2.3 Entry rows
--------------

Segment s of a shift that starts at edge X is on the port in cycle X + 6 +
s at 128 lanes. Bit c of ``entry_row`` is the on/off bit of column c, and
``entry_segment`` is s. The bit is

    (16 a + (b - a) phi + dither[c]) > threshold[s],

with the blanking rules of the block specification, Section 4.

3 Ring Fields
=============

The ring is 705 bits long and is shifted in least significant bit first.
Its fields are given in the following table. After ``ring_capture`` bits 4
to 0 read the flags and the pending state. In an update, a 1 in bits 4 to
1 clears that flag and bit 0 is ignored.

============  ===========  ======  ======================================================
Bits          Field        Reset   Meaning
============  ===========  ======  ======================================================
0             pending      0       read only, an update or a reload is pending
1             underflow    0       a read of an image row that is not present
2             overrun      0       a shift started with d of 2 or more
3             framing      0       ``pixel_last`` out of place
4             refused      0       ``ring_update`` while pending is 1
5             enable       0       expose; a rise starts an exposure
25:6          start_row    none    stage row of image row 0, taken when enable rises
45:26         image_rows   none    rows in the image, taken when enable rises
64:46         slope        none    signed rows a group, 12 fraction bits
192:65        threshold    none    segment s in bits 65 + 8s + 7 to 65 + 8s
704:193       dither       none    column c in bits 193 + 4c + 3 to 193 + 4c
============  ===========  ======  ======================================================

The reset column gives the state of the core copy and of the flags after
``rst_n``. The ring register and the holding register are not reset, so
``ring_out`` is unknown after power-up until a capture or 705 shifts.

4 Ordering Rules
================

The outcome where two requests meet on one address or resource is given in
the following table.

========================================  ====================================================
Case                                      Outcome
========================================  ====================================================
Row write and a read in the same cycle    Cannot happen. Reads take the macros in the 16
                                          read cycles of a shift, and writes use only the
                                          other cycles.
Read of a row that is being overwritten   Cannot happen for rows K - 207 to K + 193, which
                                          the stall rule protects. Any other row of the image
                                          that is not present reads as underflow.
Read of a row written in the cycle        The row is present for a read whose address is
before                                    registered at least one edge after the write.
Even and odd row complete together        Both are written in the same write slot.
Update during a shift                     The shift in flight keeps its configuration.
                                          Slope and control apply to shifts that start
                                          after the control copy, thresholds and dither
                                          from the first compare of the first such shift.
Update that clears ``enable``             The control copy stops new shifts, the dose copy
                                          follows the last compare of the shift in flight,
                                          and the acknowledge follows. No shift is needed.
Update while the stage is parked          As above: it completes without any shift.
Flag set in the cycle of its clear        The flag stays set.
``ring_update`` while pending             Refused. The refused flag sets and the holding
                                          register is unchanged.
``ring_update`` with ``ring_shift``       The holding register takes R before the shift.
``ring_capture`` with ``ring_shift``      The capture loads bits 4 to 0 and R does not
                                          shift.
``ring_update`` with ``ring_capture``     The holding register takes R before the capture,
                                          and the capture shows the flags and pending as
                                          they stood before the update.
Core reset during an update               The core takes the pending request again after
                                          release, so the update completes.
Core reset with no update pending         The core asks for a reload, and the ring sends
                                          its holding register again as a normal request,
                                          refusing updates until it completes.
``ring_update`` in the cycle the reload   Refused with the refused flag when the reload
request arrives                           request is taken first, otherwise taken as a
                                          normal update that the core then copies. The
                                          holding register never changes while the core
                                          copies it.
Ring reset during an update               The request falls. The core finishes a copy it has
                                          begun, drops the acknowledge, and keeps running.
Sample while a shift is due               The latest sample replaces the earlier one.
                                          Due shifts keep their rows L + 1, L + 2 and so on.
Sample with d of 2^19 or more             Starts nothing and sets no flag.
Stage moving back then forward            Shifts resume when the stage passes L + 1.
``stage_valid`` or a beat in reset        Ignored, also at the first two edges after the
                                          reset rises.
========================================  ====================================================

5 Status and Figures
====================

The figures that the testbench measures are given in the following table.

=============================  ==========  =================================================
Figure                         Limit       Measured as
=============================  ==========  =================================================
``shift_cycles``               20          cycles between shift starts at sustained rate
``sample_latency_cycles``      9           cycles from ``stage_valid`` to segment 0 of the
                                           shift that uses that sample, sequencer free
=============================  ==========  =================================================
