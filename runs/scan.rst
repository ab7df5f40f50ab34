.. ============================================================================
.. scan.rst    Record of the scan stitching runs
.. ============================================================================

==========================================
Scan Chains at Placement
==========================================

1 Runs
======

Two placements were made in build folder ``f4`` on the same RTL and
floorplan, with four threads. Run f4-unstitched used the placement script
of commit 1d44c75, in which every SI pin is tied low. Run f4-place used
commit 2cfc973, which stitches the chains between global placement and
repair.

The first stitched run stopped in ``repair_design``, right after the
stitch::

    scan_stitch: 16 chains of 472 to 474 flops (0.4%), 549 tie cells removed, 21487 um of chain wire
    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    Error: place.tcl, 35 ORD-2018

The same stitch on the reloaded database of f4-unstitched repaired without
error, so the fault lay in the state that timing-driven global placement
leaves in the resizer. Trials from the power-grid checkpoint showed that
destroying the unused tie nets was harmless and destroying the tie
instances through odb was not. ``delete_instance`` of OpenSTA failed in the
same way, and ``eliminate_dead_logic`` removed none of the ties. The script
now disconnects the ties and lets ``repair_tie_fanout`` remove every TIELO
cell that drives nothing. Run f4-place then completed.

2 Chains
========

Each chain lies in one clock domain, found by tracing the clock pin of
every SDFH flop back through the ICG cells to ``clk`` or ``ring_clk``. The
1,422 ``ring_clk`` flops fill chains 13 to 15 and the 6,139 ``clk`` flops
chains 0 to 12, as the port constraints time them. A domain's flops are cut
into stripes of equal count from west to east, and each chain runs down the
west half of its stripe and up the east half in bands of six flops, so
that both ends lie at the north edge. The chains of run f4-place are given
in the following table. Wire is the Manhattan distance from ``scan_in``
through the flop centres after global placement.

=====  ============  ======  =========  ==========================================
Chain  Clock         Flops   Wire (um)  Last flop
=====  ============  ======  =========  ==========================================
0      ``clk``       473     1,089      ``gen_group[0]...u_lane.level[2]``
1      ``clk``       473     956        ``dither[109]``
2      ``clk``       473     1,464      ``gen_group[0]...u_lane.product[6]``
3      ``clk``       472     1,147      ``gen_group[0].u_group.u_buffer.check_row[15]``
4      ``clk``       472     1,020      ``gen_group[0].u_group.u_buffer.check_row[11]``
5      ``clk``       472     1,384      ``gen_group[0].u_group.rows_written[19]``
6      ``clk``       472     1,770      ``gen_group[2].u_group.u_buffer.segment_row[17]``
7      ``clk``       472     1,100      ``u_config.thresholds[80]``
8      ``clk``       472     1,041      ``u_config.thresholds[74]``
9      ``clk``       472     1,318      ``u_config.thresholds[60]``
10     ``clk``       472     1,332      ``gen_group[3]...u_lane.product[5]``
11     ``clk``       472     1,099      ``dither[483]``
12     ``clk``       472     1,122      ``entry_bits[118]``
13     ``ring_clk``  474     1,721      ``u_ring.ring_body[438]``
14     ``ring_clk``  474     1,848      ``u_ring.ring_body[136]``
15     ``ring_clk``  474     2,078      ``u_ring.ring_body[689]``
=====  ============  ======  =========  ==========================================

From release 1.2 on, these chains are the stitch of placement only. The
clock-tree stage restitches every chain by clock leaf before hold repair
(``flow/scripts/scan_reorder.tcl``, ``recovery.rst``, Section 3), and
``reports/scan_chains.txt`` then lists the new order, which the scan shift
simulation of the final netlist reads.

The lengths differ by 0.4%, against the limit of 5%. No chain ends on a
synchronizer first stage, so the script's swap for that case did not act in
this run. It was exercised once on a trial copy that treated the ring
register as first stages, where chain 13 then ended on
``hold_fields[436]``. The bands of six flops gave the shortest chain wire
of the sizes tried (3 to 24 flops) on the placement of f4-unstitched. The
full lists are in ``reports/scan_chains.txt`` of the build folder.

3 Placement Before and After
============================

The figures of both runs, from the stage timing report at SS and FF with
placement parasitics and from the placement log, are given in the
following table.

================================  ==============  ==============
Figure                            f4-unstitched   f4-place
================================  ==============  ==============
Setup WNS, ``func``, SS           +75.5 ps        +75.1 ps
Setup TNS, ``func``, SS           0.0 ps          0.0 ps
Hold WNS, ``func``, SS / FF       +11.3 / -18.2   +0.9 / -14.4
Hold WNS, ``shift``, SS / FF      +11.3 / +0.1    +1.4 / -4.3
Standard cells without taps       45,038          44,492
Design area                       17,735 um2      17,712 um2
================================  ==============  ==============

The placement margin of 75 ps is met. The shift paths from QN to the next
SI are short, so hold in ``shift`` mode is now judged at FF and misses by
4.3 ps. Hold is repaired after the clock tree and is not judged at
placement.

4 Checks on Run f4-place
========================

The project's own checks were run on the placed database. Their results
are given in the following table.

=============================  ==========================================================
Check                          Result
=============================  ==========================================================
``check_floorplan.py``         PASS, 16 chains from ``scan_in`` to ``scan_out``, one clock
                               each, 7,561 of 7,561 flops, no SI tied low
``scan_shift_sim.py``          PASS, every chain, 538 shift cycles, 65 to 67 bits checked
                               at each ``scan_out``, 65 s in Icarus
``check_vt_mix.py``            PASS, SLVT 391 of 44,492 cells (0.88%), LVT 99.12%, no RVT
``xcheck_reset.sh``            PASS, control outputs known in 392 core samples after both
                               resets and in 5 ``ring_out`` bits after a capture
=============================  ==========================================================

Each check was seen to fail once on a bad input, as given in the following
table.

=================================  ==============================================  =========================================
Case                               Bad input                                       Failure
=================================  ==============================================  =========================================
``tests/cases/scan_chain_bad.sh``  SI of ``slope[0]``, the 200th flop of chain 6,  chain 6 FAIL, 33 of 67 bits wrong, the
                                   tied low in a copy of the placed netlist        other 15 chains pass
``tests/cases/vt_mix_bad.sh``      ``tests/cases/vt_mix_bad.v``, 3 of 5 cells      FAIL, SLVT 60.00% of 5 cells
                                   SLVT
``tests/cases/xcheck_bad.sh``      ``tdl_config_ring`` without the reset of        ``ring_out`` unknown at status bit 4
                                   ``refused``
=================================  ==============================================  =========================================

5 Open and Unchecked
====================

The scan shift simulation uses the kit's RVT models at zero delay under
the LVT and SLVT names, with 50 ps on each flip-flop output and the SRAM
held still. It has been run on the placed netlist only. The X-check
simulates the design as elaborated by ``read_slang`` and written as flat
Verilog, because Icarus cannot index the packed group arrays of the phase
tracker. Its multiplexers pass an unknown select on as X, so it is at least
as strict as the RTL. The sign-off crossings check, which fails a chain
that ends on a synchronizer first stage, was not run, because it needs the
routed layout.
