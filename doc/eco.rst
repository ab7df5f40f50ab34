.. ============================================================================
.. eco.rst    Release 1.4 spare cells and row-blanking ECO
.. ============================================================================

==========================================
Canoas-TDL Release 1.4 Metal-Only ECO
==========================================

1 Change
========

In release 1.3 a segment with a row inside the image that is missing from
the skew buffer gives 0 in the 32 columns of its own group and sets the
underflow flag, while the other three groups still expose their columns.
In release 1.4 such a segment gives 0 in all 128 columns of its entry row
and sets the underflow flag as before. Rule 1 (both rows outside the image
blank that group only, with no flag) and rule 3 do not change, nor do the
ports, the ring fields, the throughput of 20 cycles a shift or the latency
of 8 cycles.

The change is made on the routed base of release 1.4 as a metal-only ECO.
The base RTL, testbench and flow scripts stay as they are, so that ``make``
rebuilds the base database. The patches in ``eco/`` change a copy of the
RTL, model, testbench, specification and interface notes.

From release 1.5 the change is part of the RTL, testbench, model and
specification, and the block is laid out from them in a full run. The
patches, ``eco/apply.sh``, ``eco/blank_row.tcl``, the ECO stage scripts
(``eco_spare.tcl``, ``eco_diff.tcl``), the ECO's tests and its sign-off
configuration ``canoas_tdl_eco.toml`` stay in the tree as the record of
release 1.4. They are outside the build and CI of release 1.5, and they
run at commit 2be8a0e, whose ``make signoff`` builds the base and the ECO
as this document describes.

2 Logic
=======

Each group registers ``blank`` and its ``underflow`` flag at the same
pipeline stage, one cycle ahead of ``blank_product``. The OR of the four
underflow registers already exists in the base netlist as the net
``u_sequencer.underflow_found`` (one OR4 cell beside the underflow
registers in the north band), which feeds the sticky flag of the
sequencer. The patched RTL registers

    blank_product <= blank | row_underflow

in each group, with ``row_underflow`` the OR of the four underflow
registers. At gate level the D pin of each group's ``blank_product``
register moves from the net ``blank`` to the output of a spare OR2 made of
a NOR2 and an inverter beside the register, whose inputs are ``blank`` and
``underflow_found``. The OR4 is an OR4x1, whose slew over the 200 um to the
four groups would pass the Liberty limit of 320 ps at SS, so a spare
BUFx4f beside it drives the branch. The change takes 9 spare cells and 9
new nets, and at most 19 nets are rerouted.

The following table gives the nets whose pins change.

=============================================  ======  =====================================
Net                                            Count   Change
=============================================  ======  =====================================
``gen_group[g].u_group.blank``                 4       D pin of blank_product out, NOR2 in
``u_sequencer.underflow_found``                1       BUFx4f input added
``eco_row_underflow``                          1       new, BUFx4f to the four NOR2
``eco_blank_row_g_n``                          4       new, NOR2 to inverter
``eco_blank_row_g``                            4       new, inverter to ``blank_product`` D
Tie net of each cluster used                   1 to 5  inputs of the used cells released
=============================================  ======  =====================================

The stage finds the changed logic itself. ``flow/scripts/eco_diff.tcl``
reads the base and the patched RTL, flattens both and proves every named
signal of one equal to that of the other. The signals left unproved must
be exactly those that the change script names (``blank_product`` of each
group and its alias ``u_dose.blank``), or the stage stops.

3 Spare cells
=============

Spare clusters are placed after global placement by a flow script of their
own. Each cluster holds two inverters, three NAND2, two NOR2, an AOI21, an
OAI21, an AOI22, an XNOR2, a BUFx4f, an HB1 delay cell and a scan flop on
``clk``, with the inputs of the logic cells on a tie-low cell of the
cluster and their outputs open. A cluster among 60 or more ``ring_clk``
flops holds a second scan flop, on ``ring_clk``. Cluster sites are found
from the placed logic, so that no placed standard cell lies farther than
30 um from a cluster, and a site over a macro or the keep-out moves to its
nearest edge. The logic cells and the tie nets are dont_touch.

The spare flops are SDFHx1 with D tied low. They are sinks of the clock
tree, so that an ECO that uses one finds a balanced clock on a metal-only
change. A dont_touch flop stops the tree builder, so they are left free.
They are placed ahead of the scan stitch and sit in the 16 chains, so that
a spare flop that an ECO takes changes only its D pin and stays in full
scan.

4 Flow
======

The ECO stage (``flow/scripts/eco_spare.tcl`` with the change script
``eco/blank_row.tcl``) reads the final database of the base and, for each
group, takes the NOR2 and inverter of the cluster nearest the group's
``blank_product`` register, and the BUFx4f nearest the OR4. It lifts their
dont_touch for the edit, connects them, releases their inputs from the tie
net and sets the mark again. It then removes the wires of every net whose
pins changed and routes those nets by incremental global route and
detailed route. No cell is added, moved, resized or removed, and the row
fill stays as it is.

Incremental global route keeps the layer range of the base and gave the
branch of ``eco_row_underflow`` guides on M6 and M7, so every guide of a
changed net above M5 moves two layers down, to the layer of the same
direction. Detailed route runs with the layer range of the whole block,
because a range of M2 to M5 stops it on the M6 guides of unchanged nets
(DRT-0155). It then took one via from M5 to M6 on the branch (trial t1),
so the change needs M2 to M6 and V1 to V5. Guides held to M2 to M4 gave
two such vias, one of them on an unchanged net. A pin that loses its
access (DRT-1231) has the wires of its instance's nets removed too, and
the router runs again, three times at most.

The ECO has its own sign-off configuration, ``signoff/canoas_tdl_eco.toml``,
with the locked limits of the base. Its synthesized netlist is the patched
RTL synthesized by the flow's script, so that equivalence proves the
change, and its bench and design are those of the patched copy. Its
``[frozen]`` table starts from the base database and keeps the base
layers, the pins and the outline, with M7 to M9 and the vias V6 to V8
unchanged.

5 Timing
========

The new path runs from each underflow register through the OR4, the
BUFx4f and the spare NOR2 and inverter to ``blank_product`` in every
group, and has a whole core cycle of 833 ps. The timing of the ECO's
final database of trial t5 on sign-off's parasitics is given in the
following table, for the worst group.

==================================  ==============
Figure                              Trial t5
==================================  ==============
Setup at SS                         +428.9 ps
Hold at FF                          +38.9 ps
Branch capacitance                  29.2 fF
Slew at the far NOR2 at SS          101.9 ps
==================================  ==============

The setup of the block stays at +30.4 ps and its hold at FF at +4.4 ps,
as in the base, since the worst paths lie elsewhere.

6 Tests
=======

The patched bench ends its ``errors`` run with a one-group underflow case,
which can also run alone as ``+test=one_group_underflow``. The last of
150 image rows is held back, and the stage moves at +32 and then -32 rows
a shift, so that groups 3, 2, 0 and 1 each miss the row alone in 32
segments. The bench checks all 128 columns of each such entry row and
reads the underflow flag through the ring. Groups 0 and 3 miss the row
while the other three groups read present rows. Groups 1 and 2 lie between
their neighbours, so they miss it alone only while a neighbour reads wholly
outside the image. The base bench's underflow expectations change in the
patch and nowhere else, and the bench keeps its twelve runs.

The following checks cover the change.

=================================  ===============================================  ==================
Check                              What it shows                                    Where it runs
=================================  ===============================================  ==================
``tests/cases/eco_bench_base.sh``  the case fails on the base RTL and, given a      CI, make signoff
                                   netlist, on the base's final netlist, and
                                   passes on the patched RTL
``tests/cases/eco_mutants.sh``     21 mutants of the changed logic are caught by    make signoff
                                   the patched bench
``tests/cases/eco_diff_bad.sh``    the ECO stage stops on a change script that      make signoff
                                   misses group 3
ECO sign-off, bench                every run of the patched bench passes on the     CI, make signoff
                                   patched RTL
ECO sign-off, equivalence          the ECO's final netlist equals the patched RTL   make signoff
=================================  ===============================================  ==================

Each own check was seen to fail once: ``eco_bench_base.sh`` when given the
patched RTL as the netlist, ``eco_mutants.sh`` on the workload run alone
(14 of 21 survived), and the ECO stage's check of the changed signals on
the change script of ``eco_diff_bad.sh`` (on the base of trial t1).
