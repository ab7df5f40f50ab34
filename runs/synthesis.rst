.. ============================================================================
.. synthesis.rst    Record of the synthesis runs and the LANES choice
.. ============================================================================

==========================================
Synthesis Script and LANES
==========================================

1 Runs
======

The first synthesis of the full RTL (run f1-synth) mapped each module with
an ABC script for delay (``map -B 0.9`` with buffering and sizing). It gave
67,956 cells at LANES = 128, 40,038 of them in the blend lanes. The same
script on a 64-lane build (run f1-lanes64) gave 39,465 cells. The 64-lane
build had half the lanes and none of the two-cycle control, so its count is
an estimate.

The synthesis report of f1-synth showed that most of the lane cells were
buffers and upsized gates on nets that the placer would size again with
real wires. Run lead-area mapped the same RTL with an area script
(``map -a``) and took it through placement.

The figures are compared in the following table.

===========  ==========  =========  ===================  ==================
Run          ABC script  Cells      Std-cell area (um2)  Placed WNS at SS
===========  ==========  =========  ===================  ==================
f1-synth     delay       67,956     8,050                +76.0 ps
lead-area    area        42,613     5,619                +75.1 ps
===========  ==========  =========  ===================  ==================

Both placements end on the same paths (the blanking and row registers of
the sequencer), so the delay script bought no slack. The report lines of
lead-area::

    worst setup slack at SS            75.1 ps
    total negative setup slack          0.0 ps
    stage setup margin                   75 ps, met

2 Decision
==========

The flow maps for area (``SYNTH_ABC_SCRIPT = area`` in ``flow/config.mk``).
With that script the 128-lane count, 42,613, lies below 50,000, and any
64-lane build has fewer cells, so 128 lanes lie nearest to the planned size.
LANES stays 128, which also keeps the shift at 20 cycles. The placed
netlist of run flow-place holds 45,038 standard cells and 4,533 taps.

Not checked: a 64-lane build with its two-cycle control was never written
or synthesized.
