.. ============================================================================
.. index.rst    Canoas-TDL table of runs
.. ============================================================================

==========================================
Canoas-TDL Runs
==========================================

1 Table of Runs
===============

Each run is named by its build folder and the commit of its scripts and
RTL. Slack is worst setup slack in ``func`` at SS with 5% on-chip variation
and the 28 ps uncertainty, from placement estimates unless the stage says
otherwise. Hold is worst hold slack at SS and FF. Cells count the standard
cells of the database without taps and fill. The runs are listed in the
following table in the order in which they were made.

==============  ========  =========  ========  ========  ==============  ========  =====  ========
Run             Commit    Stage      WNS (ps)  TNS (ps)  Hold SS/FF      Overflow  DRC    Cells
==============  ========  =========  ========  ========  ==============  ========  =====  ========
f1-synth        3526910   synthesis                                                       67,956
f1-lanes64      344d748   synthesis                                                       39,465
f2-place        d06e267   placement  +75.5     0         +11.3 / -18.2                    42,594
lead-area       bae07bf   placement  +75.1     0         +11.3 / -18.1                    44,853
flow-place      19af1c9   placement  +75.5     0         +11.3 / -18.2                    45,038
f4-place        2cfc973   placement  +75.1     0         +0.9 / -14.4                     44,492
==============  ========  =========  ========  ========  ==============  ========  =====  ========

Hold at FF is repaired after the clock tree, so the placement figures are
not judged. The records below describe the runs that decided something.

- ``synthesis.rst``: the ABC script and the choice of LANES.
- ``scan.rst``: stitching of the 16 chains and the scan shift simulation.
