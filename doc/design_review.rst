.. ============================================================================
.. design_review.rst    Review findings on the plan and their fixes
.. ============================================================================

==========================================
Canoas-TDL Design Review
==========================================

1 Review
========

The plan of Canoas-TDL was reviewed twice before design work, each time
against the statement of work alone. A finding is a case that fails under
the plan as it then stood, worked through step by step. Every fix now
stands in the block specification, Canoas-TDL Pattern Loader Slice, and
the section numbers in the tables refer to it unless another document is
named.

A finding is serious where it gives a wrong exposure, lost or stale data,
a hang or a missed limit in normal operation, and minor otherwise.

The cover column names runs of the testbench by their ``+test`` name,
tests of the reference model in ``tests/test_model.py``, and runs of the
flow. Every testbench run named here passed on the RTL of commit dee4466
in the CI run of that commit, and the model tests pass under pytest. A
cover marked planned has not run yet.

2 Findings on the First Plan
============================

The findings on the first version of the plan are given in the following
table.

+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| No. | Failing case                           | Severity | Fix in the specification               | Covered by                     |
+=====+========================================+==========+========================================+================================+
| 1   | At full stage speed with one row       | serious  | Two row buffers, a row write in every  | pixel_gaps                     |
|     | buffer and one write a shift, a gap of |          | free macro cycle, and an even and an   |                                |
|     | 40 to 100 cycles in the pixel stream   |          | odd row written in one slot (Sections  |                                |
|     | costs two to five rows of lookahead    |          | 5.2 and 5.4).                          |                                |
|     | that are never regained, so every      |          |                                        |                                |
|     | later gap underflows.                  |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 2   | The last-shift row is a constant after | serious  | Ring fields start_row and image_rows.  | start_row,                     |
|     | reset. A stage that starts at row 1000 |          | Rows outside the image are blank       | test_lead_in                   |
|     | never starts a shift, and one that     |          | without a flag, and L is set from      |                                |
|     | starts at row 1 exposes rows below the |          | start_row when enable rises (Sections  |                                |
|     | image and sets underflow.              |          | 4.4 and 5.3).                          |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 3   | A shift starts only when the group-0   | serious  | The modular distance d = (T - L) mod   | stage_motion and reset_core    |
|     | row is exactly L + 1. After a core     |          | 2^20 decides. A shift is due for d     | ,                              |
|     | reset in mid-traffic or a skipped row  |          | from 1 to 2^19 - 1, overrun is set     | test_schedule_20_cycles,       |
|     | this never holds again, and at 19.9    |          | only by a shift that starts with d of  | test_schedule_19_9_cycles,     |
|     | cycles a row a held advance is counted |          | 2 or more, and a stage moving back     | test_stage_moving_back         |
|     | twice as overrun.                      |          | starts nothing (Section 4.2).          |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 4   | The ring register stops shifting while | serious  | ring_update copies the ring register   | ring and reset_core,           |
|     | an update is pending. Shifting during  |          | into a holding register, so shifting   | test_update_clearing_enable    |
|     | a long core reset is dropped without   |          | is never blocked. An update while one  |                                |
|     | notice, and the next update installs a |          | is pending is refused with a sticky    |                                |
|     | configuration displaced by up to 100   |          | flag, and pending is a status bit      |                                |
|     | bits.                                  |          | (Section 6.1).                         |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 5   | A flag that sets between ring_capture  | serious  | The flag bits of an update are         | errors,                        |
|     | and the next update is cleared by that |          | write-one-to-clear, and a flag that    | test_flag_set_during_clear     |
|     | update unread, so a misexposed shift   |          | sets in the cycle of its clear stays   |                                |
|     | goes unreported.                       |          | set (Section 6.5).                     |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 6   | At the full rate the last compare of   | serious  | Control fields are copied at C1 for    | config_rate,                   |
|     | one shift and the offset add of the    |          | shifts that start after it, and        | test_update_during_shift       |
|     | next fall in the same cycle, so any    |          | thresholds and dither at C2, after the |                                |
|     | single copy edge gives one shift a mix |          | last compare of the earlier shifts     |                                |
|     | of two configurations.                 |          | (Section 6.3).                         |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 7   | After an update from slope +20 to -20, | serious  | The stall rule protects rows K - 207   | config_rate,                   |
|     | group 3 reads rows that the writer has |          | to K + 193 for every slope in range,   | test_stall_window              |
|     | already replaced with rows 512 ahead,  |          | and a read of a row that is not        |                                |
|     | and blends them for about 60 shifts    |          | present blanks its group and sets      |                                |
|     | without a flag.                        |          | underflow (Sections 4.4 and 5.2).      |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 8   | A registered pixel_ready is still high | minor    | pixel_ready and entry_valid are gated  | reset_core and reset_both      |
|     | at the first edge after rst_n falls,   |          | by the output of the reset             | ,                              |
|     | so the decompressor counts a beat that |          | synchronizer and fall in the cycle in  | test_core_reset_release        |
|     | the assembler in reset drops.          |          | which rst_n is asserted (Section 3.2). |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 9   | At 64 lanes the spare pipeline stage   | minor    | The spare stage is allowed only at 128 | latency and workload           |
|     | gives a latency of 10 cycles, and a    |          | lanes. The 64-lane build is            |                                |
|     | shift of 36 cycles misses the shift    |          | synthesized for its cell count only,   |                                |
|     | goal of 20.                            |          | and the testbench and sign-off run the |                                |
|     |                                        |          | chosen LANES (Sections 4.3 and 9).     |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 10  | The group logic planned for a 12 um by | serious  | Lanes and dose slices are placed       | density, run f2-place          |
|     | 84 um channel is at 81% density at     |          | beside the read-data pins in the lower |                                |
|     | synthesis and over 100% after repair,  |          | channel and the south band, row slices |                                |
|     | while the rest of the core is near 9%. |          | in the upper channel, and every region |                                |
|     |                                        |          | is sized at a local density of at most |                                |
|     |                                        |          | 65% (Section 8).                       |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 11  | The macro band of four pairs with      | minor    | The backs of neighbouring pairs abut,  | CI floorplan check             |
|     | their channels and the two strips adds |          | and the strips are sized from their    |                                |
|     | up to 214.8 um against a core 213 um   |          | own logic (Section 8).                 |                                |
|     | wide.                                  |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 12  | Over the macro band the power density  | serious  | M7 straps between M6 and M8, wide M8   | signoff ir (planned)           |
|     | is about 2.2 W/mm2, which scales to    |          | and M9 straps at the kit's cut         |                                |
|     | about 3.7% static drop with one feed   |          | pitches, and each bump fed as points   |                                |
|     | point a bump, and M6 to M8 vias land   |          | on the straps under its pad (Section   |                                |
|     | only where straps overlap.             |          | 8, and Canoas-TDL Integration Notes,   |                                |
|     |                                        |          | Section 7).                            |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+

3 Findings on the Revised Plan
==============================

A second review of the revised plan found the cases in the following
table.

+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| No. | Failing case                           | Severity | Fix in the specification               | Covered by                     |
+=====+========================================+==========+========================================+================================+
| 1   | An update that clears enable, or one   | serious  | C2 follows the last compare of the     | ring,                          |
|     | made while the stage is parked, was    |          | shifts that started at or before C1,   | test_update_clearing_enable    |
|     | acknowledged only after a new shift.   |          | at most 20 cycles after the last of    |                                |
|     | No shift came, so the update stayed    |          | them, and the acknowledge rises after  |                                |
|     | pending and every later update was     |          | C2 whether or not any shift starts     |                                |
|     | refused.                               |          | (Section 6.3).                         |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 2   | L started at start_row - 1. With a     | serious  | L starts at start_row - 194, which     | start_row,                     |
|     | positive slope groups 1 to 3 read up   |          | gives 193 lead-in shifts. In the first | test_lead_in,                  |
|     | to 192 rows ahead of group 0, so they  |          | shift group 3 at the largest positive  | test_first_shift_row_zero      |
|     | had already passed the first image     |          | slope reads image row 0 as row r + 1   |                                |
|     | rows before the first shift and never  |          | of segment 0 (Section 5.3).            |                                |
|     | exposed them.                          |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 3   | A delayed or catch-up shift was due    | serious  | A shift that starts at edge X reads    | stage_motion,                  |
|     | for row L + 1 but read rows from R_0,  |          | the group rows B_g = L + 1 + o_g, with | test_catch_up,                 |
|     | which is already further on, and the   |          | the phase of the latest sample         | test_queued_shift_phase,       |
|     | sample that gave its phase was not     |          | registered before edge X. The stall    | test_stall_window              |
|     | defined. The stall rule also followed  |          | rule follows K, the image row of the   |                                |
|     | R_0, not the row being shifted.        |          | next shift (Sections 4.2 and 5.2).     |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 4   | After a core reset the core read the   | serious  | The core asks for a reload, and the    | reset_core and reset_both      |
|     | holding register again on its own,     |          | ring sends the holding register as a   | ,                              |
|     | while a ring_update could overwrite    |          | normal request and refuses updates     | test_reload_refuses_update     |
|     | the register in the middle of that     |          | until the core acknowledges, so the    |                                |
|     | copy.                                  |          | register never changes during a copy   |                                |
|     |                                        |          | (Section 6.4).                         |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 5   | Rows outside the image were said to    | serious  | Three ordered rules. Both rows outside | start_row,                     |
|     | read as blank, which left a segment    |          | give 0 without a flag, a missing row   | test_segment_blanking,         |
|     | with one row inside and one outside    |          | inside the image gives 0 with          | test_blanking_last_row,        |
|     | undefined, and also whether dither     |          | underflow, and a single row outside    | test_blanking_outside_dither,  |
|     | could expose a blank segment.          |          | supplies pixels of 0 to the blend      | test_blanking_missing_row      |
|     |                                        |          | (Section 4.4).                         |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+

4 Findings on the Release 1.4 ECO Plan
======================================

The plan of release 1.4, Canoas-TDL Release 1.4 Metal-Only ECO, was
reviewed before any run, against the statement of work, the sign-off
configurations of the base and the ECO, and the flow scripts. Section
numbers in this table refer to that plan. The RTL of the column group,
skew buffer, dose mapper and sequencer was read, and the logic claim of
Section 2 holds. Every group registers blank and underflow from the same
check row at the same edge, one cycle ahead of blank_product, and the
check_valid gate of underflow covers the cycles in which a segment is
checked, so the OR of the four underflow registers blanks the same segment
in all four groups. The net u_sequencer.underflow_found (OR4x1 _69363_,
one load) and the four blank nets (two pins each) exist in the release 1.3
netlist. The release 1.4 base was not built, so they were not seen there.

The release 1.3 database of run r13g was read in OpenROAD, and the new net
was tried there in a scratch session that wrote nothing. That trial used
wire estimated from placement, not extraction. At 833 ps the path from an
underflow register to the sequencer reads +570.1 ps of setup at SS and
+42.8 ps of hold at FF on the routed parasitics. With the 12 cells a
cluster of the flow settings and the 34 bins of release 1.3 that hold 60
cells or more, the spares come to about 40 clusters, 480 cells (about 1%
of the placed cells) and 42 um2. How the frozen check counts moved wires,
and that equivalence needs no entry for spare cells, tie cells and spare
flops, was read from the help of the sign-off command and not run. Clock
skew and power with the spare flops on the tree were not estimated. The
review was made before any run, and the fixes and covers that followed are
given after the table.

The findings on the plan of release 1.4 are given in the following table.

+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| No. | Failing case                           | Severity | Fix in the plan                        | Covered by                     |
+=====+========================================+==========+========================================+================================+
| 1   | The OR4 (OR4x1) that drives            | serious  | The BUFx4f of the north-band cluster   | signoff timing and electrical  |
|     | u_sequencer.underflow_found must also  |          | nearest the OR4 drives the four group  | checks of canoas_tdl_eco, run  |
|     | reach the four group NOR2 cells, about |          | branches, and the AND2 of the          | r14a                           |
|     | 200 um of wire. With the NOR2 cells    |          | sequencer stays on the OR4. The cell   |                                |
|     | set at the blank_product registers of  |          | count and the net table of Section 2   |                                |
|     | release 1.3 and wire estimated from    |          | gain the buffer and its output net.    |                                |
|     | placement, the net carries 29 fF, and  |          | Section 5 gives the slew and the slack |                                |
|     | its five loads see 372 to 395 ps of    |          | of the new path at SS and FF.          |                                |
|     | slew at SS against the Liberty limit   |          |                                        |                                |
|     | of 320 ps. A metal-only change cannot  |          |                                        |                                |
|     | size the OR4 up. The path to the       |          |                                        |                                |
|     | sequencer keeps about 430 ps of setup  |          |                                        |                                |
|     | in that trial, and hold at FF only     |          |                                        |                                |
|     | gains delay.                           |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 2   | The spare cells and their tie nets are | serious  | The ECO clears dont_touch on the cells | ECO stage of trial t1          |
|     | dont_touch. In a scratch session on    |          | that it takes and on their tie nets,   |                                |
|     | the release 1.3 database,              |          | makes the connections, and sets it     |                                |
|     | disconnecting a pin of a dont_touch    |          | again on those cells and on every tie  |                                |
|     | cell stopped with ODB-0370, and        |          | net that still holds spare inputs.     |                                |
|     | connecting a pin to a dont_touch net   |          |                                        |                                |
|     | stopped with ODB-0373. The edit of     |          |                                        |                                |
|     | Section 4 therefore stops before any   |          |                                        |                                |
|     | wire is removed.                       |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 3   | Detailed route on a routed database    | serious  | The changed nets are routed in a       | signoff frozen check of        |
|     | also moves neighbouring nets and clock |          | scratch session read from the base     | canoas_tdl_eco, run r14a       |
|     | trunks, whatever their wire type or    |          | DEF, in which every other net is made  |                                |
|     | dont_touch. The clock nets of this     |          | special with its own wiring, and their |                                |
|     | flow use M4 to M7, so one moved trunk  |          | wiring is spliced into the database.   |                                |
|     | changes wires on M6 or cuts on V5 and  |          | The ECO report lists every net whose   |                                |
|     | fails the held layers of the [frozen]  |          | wires differ from the base.            |                                |
|     | table, and every moved net counts      |          |                                        |                                |
|     | against nets_rerouted. Lowering the    |          |                                        |                                |
|     | top routing layer to M5 instead stops  |          |                                        |                                |
|     | at the old guides (DRT-0155).          |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 4   | The goal of 17 rerouted nets equals    | serious  | The count of Section 2 and the goal    | signoff frozen check of        |
|     | the largest count of Section 2 and     |          | are stated again with the buffer (at   | canoas_tdl_eco, run r14a       |
|     | leaves nothing for the DRT-1231 retry  |          | most 19 nets). A retry runs only in    |                                |
|     | of Section 4, which removes the wires  |          | the scratch session of finding 3,      |                                |
|     | of nets that the change did not touch. |          | where only the changed nets are        |                                |
|     | Any retry therefore fails the goal.    |          | routed.                                |                                |
|     | The buffer of finding 1 adds one net,  |          |                                        |                                |
|     | and a fifth tie net where its cluster  |          |                                        |                                |
|     | serves no group, which makes 19.       |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 5   | The spare flops are DFFHQNx1 outside   | serious  | The spare flops are SDFHx1 on clk,     | CI floorplan check and scan    |
|     | the chains. The CI floorplan check     |          | placed before the chains are stitched  | shift simulation, run r14a     |
|     | fails on every DFFHQN cell left in the |          | and stitched into the 16 chains by     |                                |
|     | placed design and on any scan flop     |          | location with the other flops. Their D |                                |
|     | outside the 16 chains. The reason of   |          | pin stays on the tie net until an ECO  |                                |
|     | Section 3 does not hold, because an    |          | takes them.                            |                                |
|     | ECO that uses a chained scan flop      |          |                                        |                                |
|     | changes only its D pin. A DFFHQNx1     |          |                                        |                                |
|     | that an ECO uses becomes a register    |          |                                        |                                |
|     | outside full scan.                     |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 6   | Clusters stand at the centroid of each | minor    | Each site moves to the nearest free    | CI floorplan check and make    |
|     | 30 um bin of placed cells. On the      |          | rows outside the macros and the        | signoff floorplan check, run   |
|     | release 1.3 placement the bin at x 0   |          | keep-out that hold the whole cluster.  | r14a                           |
|     | to 30 um and y 90 to 120 um holds 780  |          | The floorplan check measures the 30 um |                                |
|     | cells whose centroid (21.2, 105.1 um)  |          | reach from every placed standard cell, |                                |
|     | lies over the even macro of group 0,   |          | and the macro and keep-out rules, on   |                                |
|     | and legalization then scatters that    |          | the final database.                    |                                |
|     | cluster. Reach is also measured after  |          |                                        |                                |
|     | global placement, ahead of the 5,000   |          |                                        |                                |
|     | or so cells that repair, the clock     |          |                                        |                                |
|     | tree and hold repair add.              |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 7   | The mix serves this change, but likely | minor    | Each cluster adds an AOI22xp5 and an   | signoff cell_area_um2 goal of  |
|     | next ones find no cell. Every logic    |          | HB1xp67, and the clusters of the ring  | canoas_tdl, run r14a           |
|     | spare but the buffer is an xp33 or xp5 |          | add a flop on ring_clk. With about 40  |                                |
|     | size with a 23 fF limit. A 2:1 select  |          | clusters of 1.05 um2 today, the        |                                |
|     | takes three NAND2 and an inverter, and |          | additions take under 7 um2 and stay    |                                |
|     | a cluster holds two NAND2. A hold miss |          | inside the 80 um2 of spares.           |                                |
|     | finds no delay cell, and a fix in the  |          |                                        |                                |
|     | ring or its holding register finds no  |          |                                        |                                |
|     | flop on ring_clk, where a clk spare    |          |                                        |                                |
|     | adds a crossing.                       |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+
| 8   | Section 4 routes the changed nets on   | minor    | The ECO routes on M2 to M5, and the    | ECO stage of trial t1, run     |
|     | M1 to M5, as does the reason of the    |          | plan and the reason say so.            |                                |
|     | [frozen] table. The flow routes        |          |                                        |                                |
|     | signals on M2 to M7, and global route  |          |                                        |                                |
|     | gives M1 no resource.                  |          |                                        |                                |
+-----+----------------------------------------+----------+----------------------------------------+--------------------------------+

The fixes were made as follows, and the covers ran in trials t1 to t5 and
in run r14a of the release 1.4 record. Finding 3 was met in part. Detailed
route of the changed nets with every other net made special was not
written. The guides of the changed nets above M5 are moved down instead,
and the router then took one via from M5 to M6 on the branch of
``eco_row_underflow``, so the ``[frozen]`` table holds M7 to M9 and V6 to
V8, and M6 and V5 are masks of the change. Of finding 7 the AOI22xp5, the
HB1xp67 and a third NAND2 were added. Spare flops on ``ring_clk`` were
tried in trial t1 and dropped, because they joined the free ring
registers that the tree stage gathers on its delay chain and took the
ring body's clock lag with them, which cost 317 hold buffers on the ring.
A fix in the ring that needs a register must take a spare flop on ``clk``
and add a crossing.
