.. ============================================================================
.. views.rst    Record of the hand-off views and their read-back
.. ============================================================================

==========================================
Hand-off Views
==========================================

1 Run
=====

Run views-e89a547 built the hand-off views of the final database of run
rel-9f3846c and read them back. The database was copied into an empty
build folder, and the technology set-up was made there by ``make tech``.
Its files equal those of the release build apart from their paths. The
views script of commit 0f924d6 and the read-back of commit e89a547 were
then run directly with the Makefile's environment on four threads::

    openroad -exit -no_init -threads 4 flow/scripts/views.tcl
    openroad -exit -no_init -threads 4 scripts/check_views.tcl
    sh tests/cases/views_bad.sh

The views took 3 minutes and the read-back 2 minutes 14 seconds. Note that
this database is older than the power grid of commit c3795c3 (2.0 um
straps on a 10.8 um pitch), so its abstract shows 1.6 um M9 straps on a
21.6 um pitch.

2 Cause and Fix
===============

The views of the release build had four faults. The netlist without
physical cells still held 5,182 fill and decap cells, because the cell
lists name only the LVT flavour and the finish stage fills in LVT, SLVT and
RVT. The physical cells are now found by their LEF class (``CORE_SPACER``
and ``CORE_WELLTAP``). There was no netlist with the physical cells, and
one is now written with its supply connections. The abstract obstructed
M1 to M4 over the keep-out, which left the chip no room for the monitor.
Those layers and the implant layers are now cut back to an L around the
keep-out, whose box is taken from the floorplan's obstructions. Only the
``func`` SDC was written, and its port budgets named a reference pin
chosen before the parasitics were read. Each mode is now written in a
session that reads the SPEF first, as the stage reports and sign-off do.

One change was tried and dropped. Reading the constraints again after the
SPEF in the timing-model session put 14 ps on every clock-to-output arc,
for instance ``entry_row[0]`` at 421.6 ps where the timer gives 407.7 ps
without derates at the same load and the old order gives 407.4 ps. The
model session therefore keeps the old order, and its SS and FF models are
identical to the release build's.

The views are compared before and after the fix in the following table.

========================  ==================================  ==================================
View                      Release build                       Run views-e89a547
========================  ==================================  ==================================
Netlist without fill      52,309 instances                    47,127 instances
Netlist with fill         none                                135,722 instances, with supplies
Abstract, M1 to M4        obstructed over the whole block     open over the keep-out
                                                              (192.51 to 223.56 um,
                                                              118.53 to 149.04 um)
SDC                       ``func``                            ``func`` and ``shift``
Timing models             SS, FF, TT                          SS, FF, TT (same files)
========================  ==================================  ==================================

3 Read-back
===========

The read-back reads the abstract with the kit's technology LEF and the
three models in OpenROAD. It compares the outline, the name, direction,
use and box of every pin, and the obstructions by layer with the database.
It also checks that every port with a timed setup or hold path has the
matching arc in each model, and that the clocks are clock pins. The
physical netlist is linked in OpenROAD against the kit's LEFs, and its
instances are counted by master against the database. The netlist, the
SPEF of SS and FF and the SDC of each mode are timed in ``sta``, and the
worst slacks are compared with those of the database. The database is
extracted afresh for that and read with the project's own constraints.

The tolerance is 1 ps. Both sides read the same cells, wires and
constraints, so only the rounding of written values can part them, and
1 ps is still below the 2 ps of setup slack that the block has. The
figures are given in the following table (ps).

======  ======  =====  ========  ========  ==========
Mode    Corner  Check  Database  Views     Difference
======  ======  =====  ========  ========  ==========
func    SS      setup  1.986     1.986     0.000
func    SS      hold   24.204    24.204    0.000
func    FF      setup  223.166   223.166   0.000
func    FF      hold   2.978     2.978     0.000
shift   SS      setup  4367.814  4367.814  0.000
shift   SS      hold   26.233    26.233    0.000
shift   FF      setup  4650.042  4650.042  0.000
shift   FF      hold   4.223     4.223     0.000
======  ======  =====  ========  ========  ==========

The database figures equal those of the finish report of run rel-9f3846c
(setup +2.0 ps, hold +24.2 ps at SS and +3.0 ps at FF). Every one of the
29 checks passed. Some lines of the report::

    PASS abstract pins                  277 pins for 277 ports
    PASS abstract obstruction M4        32372.0 of 32372.0 um2 expected, keep-out open
    PASS model SS pins and arcs         277 pins, arcs tree 4 output 151 hold 119 setup 121
    PASS physical netlist cells         135722 instances, every master as in the database
    PASS netlist func parasitics        0 unannotated drivers, database 0

4 Damaged Views
===============

The case ``views_bad.sh`` links the views into a second folder, cuts the
SS SPEF off halfway and removes the pin ``ring_out`` from the abstract.
The read-back failed on both, as it must::

    check_views: FAIL netlist func read   session stopped: Error: 1670 .../views_bad/canoas_tdl_SS.spef line 1129431, syntax error
    check_views: FAIL netlist shift read  session stopped: Error: 1670 .../views_bad/canoas_tdl_SS.spef line 1129431, syntax error
    check_views: FAIL abstract pins       276 pins for 277 ports, missing 1: ring_out

5 Open Items
============

The following items were not checked or remain open.

- ``make views`` and ``make check-views`` were not run as targets, because
  this build folder holds no earlier stages and make would rebuild them.
  The scripts were run directly in the environment that the Makefile
  exports.
- The views come from a database that is older than the power grid of
  commit c3795c3. A build of that commit must make them again.
- The GDS is not read back. The physical netlist is linked and counted,
  but its supply connections are not traced, and no LVS was run on it.
- The models are checked for pins and arcs. Their values were compared
  with the timer for ``entry_row[0]`` alone. They carry no derates, list
  ``VDD`` and ``VSS`` as inputs, and give the cell area (17,852.9 um2) in
  place of the outline (33,319 um2).
- The abstract has no antenna data.
- In ``shift`` mode the registers behind clock gates are not timed, since
  OpenSTA passes no clock through a clock gate whose test enable is 1.
- The TT SPEF and model are written but not timed against the database.
- The clock period is written as 940.9999 ps in the ``func`` SDC, which
  moves no slack by more than 0.001 ps.

6 Release Build of Commit 5f58532
=================================

``make signoff`` on release build B (``signoff.rst``, Section 7) built the
views from its final database and ran the read-back, which passed all 29
checks. The abstract had 277 pins for 277 ports, the models 151
clock-to-output, 121 setup and 119 hold arcs, and the netlist 48,037
instances, equal to the database without its physical cells. The slack of
the netlist, SPEF and SDC agreed with the database within 0.001 ps in
both modes and both corners, as given in the following table in ps.

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      18.542      18.699
func   FF      226.033     5.703
shift  SS      4322.208    27.075
shift  FF      4625.725    6.316
=====  ======  ==========  ==========

7 Release Build of Commit d6c5f19
=================================

``make signoff`` of run relA3 (``signoff.rst``, Section 8) built the
views from its final database and ran the read-back, which passed all 29
checks. The abstract had 277 pins for 277 ports, the models the same 151
clock-to-output, 121 setup and 119 hold arcs, and the netlist 50,118
instances, equal to the database without its physical cells. The slack of
the netlist, SPEF and SDC agreed with the database within 0.001 ps, as
given in the following table in ps.

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      26.494      23.200
func   FF      225.251     6.167
shift  SS      4350.727    27.138
shift  FF      4633.481    6.348
=====  ======  ==========  ==========
