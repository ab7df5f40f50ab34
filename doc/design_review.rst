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
