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
flow-cts        698cbe6   cts        +40.9     0         -13.4 / -40.5
f3-cts          722dfeb   cts        +55.4     0         +1.6 / -26.3
f3-grt          722dfeb   grt        +34.3     0         +27.1 / +10.1
f3-cts-final    c0d971c   cts        +55.7     0         +16.3 / +9.8
f3-grt-final    c0d971c   grt        +39.4     0         +19.5 / +6.3    0
f3-route        c0d971c   route      +24.1     0         +13.2 / +0.2    0         0
f5-place        193a727   placement  +62.9     0         -1.5 / -15.0                     43,923
f5-place-b      7cfc841   placement  +75.0     0         -1.5 / -15.0                     43,923
c1-cts-a        trial     cts        +55.0     0         +19.1 / +9.4
c1-cts-b        trial     cts        +47.1     0         +10.0 / +9.9
c1-cts-c        trial     cts        +58.0     0         +21.3 / +9.5
c1-cts-d        trial     cts        +56.2     0         +15.3 / +9.9
f5-cts          trial     cts        +55.6     0         +21.9 / +10.0
c1-cts-e        trial     cts        +50.7     0         +22.0 / +9.9
c2-cts-a        trial     cts        +55.3     0         +11.0 / -0.3
c2-cts-b        b685af8   cts        +47.5     0         +15.7 / +10.0
rel-b685af8     b685af8   grt        +24.8     0         +10.2 / +7.3    0
rel-b425d5e     b425d5e   cts        +50.8     0         +11.1 / -24.3
rel-e4ab4e8     e4ab4e8   cts        +46.4     0         +24.4 / +10.0
rel-e4ab4e8     e4ab4e8   grt        +38.4     0         +17.8 / +5.9    0
rel-e4ab4e8     e4ab4e8   route      +2.0      0         +24.2 / +3.0    0         0
rel-9f3846c     9f3846c   finish     +2.0      0         +24.2 / +3.0    0         0      47,119
dev-place       c3795c3   placement  +75.0     0         -1.5 / -15.0                     43,923
dev-cts         trial     cts        +37.7     0         +22.3 / +10.0
dev2-cts        trial     cts        +37.7     0         +22.3 / +10.0
dev2-grt        8182aff   grt        +40.2     0         +26.0 / +10.0   0
dev2-route      8182aff   route      +21.0     0         +20.4 / +5.9    0         0
dev-cts-b       9dcb9ee   cts        +55.6     0         +22.3 / +10.0
dev-grt         9dcb9ee   grt        +40.2     0         +26.0 / +10.0   0
dev-route       9dcb9ee   route      +17.0     0         +20.7 / +5.7    0         0
rel-A, rel-B    5f58532   placement  +75.2     0         -1.5 / -15.0                     44,479
rel-A, rel-B    5f58532   cts        +55.5     0         +18.3 / +10.0
rel-A, rel-B    5f58532   grt        +40.1     0         +18.9 / +8.0    0
rel-A, rel-B    5f58532   route      +18.5     0         +18.7 / +3.8    0         0
rel-A, rel-B    5f58532   eco        +18.5     0         +18.7 / +5.7    0         0
rel-A, rel-B    5f58532   finish     +18.5     0         +18.7 / +5.7    0         0      48,029
trial3          trial     grt        +40.1     0         +18.9 / +8.0    0
trial3          trial     route      +26.5     0         +23.2 / +6.2    0         0
views-e89a547   e89a547   views      +2.0      0         +24.2 / +3.0                     47,119
relA3           d6c5f19   placement  +75.2     0         -1.5 / -15.0                     44,479
relA3           d6c5f19   cts        +55.5     0         +18.3 / +10.0
relA3           d6c5f19   grt        +40.0     0         +22.3 / +9.8    0
relA3           d6c5f19   route      +26.5     0         +23.2 / +6.2    0         0
relA3           d6c5f19   eco        +26.5     0         +23.2 / +6.2    0         0
relA3           d6c5f19   finish     +26.5     0         +23.2 / +6.2    0         0      50,110
relC            bee7a80   finish     +26.5     0         +23.2 / +6.2    0         0      50,110
g1              trial     grt        +40.1     0         +13.1 / +6.0    0
c12a            trial     cts        +55.8     0         +18.7 / +6.0
c12b            trial     cts        +55.5     0         +15.7 / +3.0
c12c            trial     cts        +55.8     0         +18.7 / +6.1
r12t            6e98354   cts        +56.1     0         +15.7 / +0.1
r12t            6e98354   grt        +40.1     0         +19.6 / +6.1    0
r12t            6e98354   route      +17.0     0         +12.1 / -0.2    0         0
r12t            6e98354   eco        +17.0     0         +15.8 / +5.4    0         0
r12t            6e98354   finish     +17.0     0         +15.8 / +5.4    0         0      45,482
r12R            c463609   placement  +75.1     0         -1.2 / -14.9                     44,516
r12R            c463609   cts        +55.2     0         +14.7 / +0.6
r12R            c463609   grt        +39.8     0         +16.2 / +6.0    0
r12R            c463609   route      +29.3     0         +15.3 / +3.4    0         0
r12R            c463609   eco        +29.3     0         +15.0 / +4.2    0         0
r12R            c463609   finish     +29.3     0         +15.0 / +4.2    0         0      45,364
r12U            trial     grt        +31.9     0         -5.7 / +5.1     0
r12W            192bb0f   grt        +40.3     0         +14.6 / +6.0    0
r12W            192bb0f   route      +32.5     0         +17.1 / +2.9    0         0
r12W            192bb0f   eco        +32.6     0         +22.1 / +4.3    0         0
r12W            192bb0f   finish     +32.6     0         +22.1 / +4.3    0         0      45,366
b0              trial     grt        +13.6     0         +6.0 / -9.7     0
b1              trial     grt        +16.3     0         +10.5 / -7.5    0
b2              trial     grt        +39.9     0         -23.8 / -27.0   0
b3              trial     cts        +49.6     0
b3              trial     grt        +40.1     0         +13.4 / -3.7    0
b3              trial     finish     +10.0     0         +16.2 / -0.1    0         0
p2              trial     placement  +73.3     0
r13a            188c390   placement  +50.0     0         -0.6 / -14.8
r13a            188c390   cts        +34.3     0         +4.2 / -6.3
r13a            188c390   grt        +16.7     0         -3.1 / -9.4     0
r13a            188c390   route      -4.0      0         +5.3 / -4.2     0         0
p3              trial     placement  +59.3     0
p4              trial     placement  +36.9     0
g3              trial     grt        +16.7     0         +6.0 / -1.1     0
p5              trial     placement  +72.6     0
p5              trial     cts        +42.8     0
p5              trial     grt        +40.1     0         +20.9 / +6.0    0
p5              trial     route      +18.6     0         +16.8 / +2.5    0         0
p6              trial     placement  +52.4     0
r13c            0d3aa7f   placement  +72.6     0         -0.0 / -14.8
r13c            0d3aa7f   cts        +42.7     0         +1.1 / +0.7
r13c            0d3aa7f   grt        +40.1     0         +20.9 / +6.0    0
r13c            0d3aa7f   route      +13.2     0         +15.9 / +1.6    0         0
r13c            0d3aa7f   eco        +25.9     0         +22.1 / +4.5    0         0
r13c            0d3aa7f   finish     +25.9     0         +22.1 / +4.5    0         0      47,854
s6a             trial     cts        +49.2     0         +6.7 / +0.0
s6a             trial     grt        +36.1     0         +21.3 / +6.0    0
r13e            593ab5e   placement  +74.9     0         -0.1 / -14.7
r13e            593ab5e   cts        +54.8     0         +6.0 / +0.1
r13e            593ab5e   grt        +40.1     0         +15.5 / +5.8    0
r13e            593ab5e   route      +27.7     0         +16.2 / +1.6    0         0
r13e            593ab5e   eco        +27.7     0         +16.2 / +4.2    0         0
r13e            593ab5e   finish     +27.7     0         +16.2 / +4.2    0         0      47,841
t1              trial     placement  +80.1     0         -0.1 / -14.7
t1              trial     cts        +48.2     0         +14.1 / +0.0
t1              trial     grt        +40.1     0         +21.9 / +6.0    0
t1              trial     route      +25.8     0         +20.1 / +2.0    0         0
t1              trial     eco        +25.8     0         +21.7 / +4.1    0         0
t1              trial     finish     +25.8     0         +21.7 / +4.1    0         0      48,787
t2              trial     cts        +37.5     0         +12.2 / +0.1
t3              trial     cts        +17.8     0         +1.2 / +0.0
t4              trial     cts        +17.9     0         +1.2 / +0.0
t5              trial     placement  +78.7     0         -0.1 / -14.7
t5              trial     cts        +39.7     0         +4.7 / +0.1
t5              trial     grt        +35.9     0         +22.9 / +6.0    0
t5              trial     route      +30.4     0         +20.7 / +4.4    0         0
t5              trial     eco        +30.4     0         +20.7 / +4.4    0         0
t5              trial     finish     +30.4     0         +20.7 / +4.4    0         0      48,318
t6              trial     cts        +48.8     0         +6.1 / +0.4
r14a            88b2e80   placement  +78.7     0         -0.1 / -14.7
r14a            88b2e80   cts        +39.7     0         +4.7 / +0.1
r14a            88b2e80   grt        +35.9     0         +22.9 / +6.0    0
r14a            88b2e80   route      +30.4     0         +20.7 / +4.4    0         0
r14a            88b2e80   eco        +30.4     0         +20.7 / +4.4    0         0
r14a            88b2e80   finish     +30.4     0         +20.7 / +4.4    0         0      48,318
r15a            be74bf7   placement  +80.1     0         -8.7 / -14.9
r15a            be74bf7   cts        +50.2     0         +13.8 / +0.1
r15a            be74bf7   grt        +39.7     0         +19.9 / +6.0    0
r15a            be74bf7   route      +28.0     0         +14.0 / +1.4    0         0
r15a            be74bf7   finish     +27.9     0         +18.1 / +4.7    0         0      48,635
r15b            b906b53   placement  +80.2     0         -0.5 / -14.9
r15b            b906b53   cts        +37.5     0         +1.2 / +0.3
r15b            b906b53   grt        +34.5     0         +6.0 / +5.8     0
r15b            b906b53   route      +10.5     0         +11.7 / +1.3    0         0
r15b            b906b53   finish     +18.9     0         +11.7 / +4.0    0         0      49,109
r15c            d91adb6   grt        +34.5     0         +6.0 / +5.8     0
r15c            d91adb6   route      +9.3      0         +12.3 / +1.1    0         0
r15c            d91adb6   finish     +18.7     0         +12.3 / +4.1    0         0      49,117
r16a            trial     cts        +54.3     0         +2.9 / +0.0
r16a            trial     grt        +40.1     0         +6.0 / +5.9     0
r16a            trial     route      +11.5     0         +14.8 / +1.2    0         0
r16a3           trial     grt        +39.9     0         +6.0 / +5.9     0
r16a3           trial     route      +25.6     0         +14.2 / +1.9    0         0
r16a7           trial     grt        +40.4     0         +6.0 / +5.9     0
r16a7           trial     route      +19.7     0         +4.1 / -0.8     0         0
r16b            7f77bed   placement  +80.2     0         -0.5 / -14.9
r16b            7f77bed   cts        +54.3     0         +2.9 / +0.0
r16b            7f77bed   grt        +40.4     0         +6.0 / +5.9     0
r16b            7f77bed   route      +19.7     0         +4.1 / -0.8     0         0
r16b            7f77bed   finish     +19.7     0         +4.1 / +4.2     0         0      49,109
t17a            trial     placement  +80.0     0         -0.5 / -14.9
t17a            trial     cts        +51.2     0         +6.6 / +0.0
t17a            trial     grt        +37.5     0         +7.7 / +6.1     0
t17a            trial     route      +31.3     0         +2.6 / +1.0     0         0
t17b            trial     placement  +80.0     0         -0.5 / -14.9
t17b            trial     cts        +55.0     0         +2.9 / +0.0
t17b            trial     grt        +40.1     0         +6.0 / +5.5     0
t17b            trial     route      +33.5     0         +4.7 / +2.4     0         0
t17b            trial     finish     +33.5     0         +4.7 / +4.5     0         0      49,294
t17c            trial     grt        +40.1     0         +6.0 / +5.5     0
t17c            trial     route      +32.1     0         +4.0 / +2.6     0         0
r17b            23c155a   placement  +80.0     0         -0.5 / -14.9
r17b            23c155a   cts        +55.0     0         +2.9 / +0.0
r17b            23c155a   grt        +40.1     0         +6.0 / +5.5     0
r17b            23c155a   route      +32.1     0         +4.0 / +2.6     0         0
r17b            23c155a   finish     +32.1     0         +4.0 / +4.6     0         0      49,291
==============  ========  =========  ========  ========  ==============  ========  =====  ========

Runs dev and dev2 were made in two build folders at once on eight threads
from one placed database of commit c3795c3. Runs dev-cts and dev2-cts used
one working copy of the clock-tree script with names in place of handles
and driver copies, and gave equal databases. Run dev2 then went on to the
ECO stage with the scripts of commit 8182aff, and run dev-cts-b added the
second setup repair. The ECO stage of run dev stopped with DRT-1231 after a
setup repair at +17.0 ps (``route.rst``), and its scripts were changed
before the release builds.

Runs rel-A and rel-B are the two release builds of ``signoff.rst``,
Section 7, made at once into empty build folders on eight threads. They
gave equal databases and reports at every stage, so each row holds both.
Their figures come from the stage reports, in which the constraints are
read after the parasitics.

Run trial3 reran global and detailed route on a copy of the build folder
of rel-B with a 120 ps slew limit at global route (``correlation.rst``,
Section 7).

Run relA3 is the release build of commit d6c5f19, which adds that limit to
the flow, made by ``make signoff`` in a clean checkout with an empty build
folder on eight threads (``signoff.rst``, Section 8). Its clock-tree
database equals rel-B's, and its routed database equals trial3's.
Run relC is ``make signoff`` of commit bee7a80, which holds relA3's
record, in a clean checkout with an empty build folder on eight threads
(``signoff.rst``, Section 9). Its stage reports equal relA3's at every
stage, so its row gives only the final figures.

Runs g1, c12a to c12c and r12t prepared release 1.2
(``recovery.rst``). Run g1 reran global and detailed route on relC's
clock-tree database with the transition limit confined to the stages ahead
of the macro inputs. Runs c12a to c12c ran the clock-tree stage alone on
relC's placement on four threads with the new tree, the scan reorder and
the hold margins of their row. Run r12t is ``make signoff`` of commit
6e98354 on eight threads in a build folder that held relC's stages up to
placement, whose inputs that commit did not change. Run r12R is
``make signoff`` of commit c463609 in a clean checkout with an empty build
folder on eight threads, after the RC fit of r12t and the scan fixes.
Run r12U reran global route on r12R's clock-tree database with the sizing
of slow nets after hold repair, and was stopped there, as was the first
attempt of r12W, which gave the same figures. Run r12W is ``make signoff``
of commit 192bb0f in a build folder that held r12R's stages up to the
clock tree, which that commit does not change, and it is the release run
of release 1.2 (``recovery.rst``, Section 6).

Runs f5 were made in the main checkout's build folder, and runs c1 and c2
ran the clock-tree script alone on the placements of f3-route and
f5-place-b. Runs marked trial used working copies of the clock-tree script
between commits; their variants are described in ``cts.rst``, Section 5,
and their figures come from the stage's own report. Runs rel were release
builds in a clean checkout with an empty build folder on eight threads.
Run rel-9f3846c continued rel-e4ab4e8 in the same folder after the ECO
script changed, and its database was judged by sign-off
(``signoff.rst``): setup +1.99 ps and hold +2.98 ps in sign-off, 0 DRC
violations, SIGNOFF FAIL on IR drop and four data-pin slews. Run
views-e89a547 made the hand-off views of that database in a build folder
of its own on four threads and read them back (``views.rst``).

Hold at FF is repaired after the clock tree, so the placement figures are
not judged. Run flow-cts used the clock-tree script of commit b70f022 and
missed its 50 ps stage margin by 9.1 ps, with hold not yet repaired at FF.
Runs f3-cts and f3-grt used the scripts of commit 722dfeb on an earlier
placed database and are trials. The final runs f3-cts-final, f3-grt-final
and f3-route used the scripts of commit c0d971c on the stitched placement
of f4-place and met every stage margin (50, 35 and 15 ps), with slack read
after the parasitics as sign-off reads it. Run f3-route took the design to
GDS and views. Sign-off judged it only in part (``route.rst``); DRC, LVS
and the complete run have not been made. Runs b0 to b3, p1 to p6, g3 and r13a prepared release 1.3
(``speed.rst``), all at 833 ps on eight threads, and r13c is its release
run, made from p5's placement (``speed.rst``, Section 4). Runs b0 and b1 ran the
flow of commit 2288f27 with and without the wire limit, on the netlist of
release 1.2. Run b2 added the Sklansky carry chains, and b3 the free root
net, on b2's placement. Runs p1 to p6 are placement trials, and g3 a
global-route trial on r13a's tree. Run r13a is ``make signoff`` of
commit 188c390 in a clean checkout with an empty build folder, stopped
by its ECO stage (RSZ-0074). The func figures of these rows come from the
stage reports where the stage report was made (r13a, b3 after the ECO)
or from a timing session of the database in ``func`` (b3 at the tree, p2,
and p5 at placement and at the tree). The other rows give the flow's own report at the end
of the stage, which leaves the scan enable free and times it, so they can
read lower than ``func``. Trial s6a ran the tree script of commit
593ab5e, without its last balance of the sample leaf, and the global-route
script before area recovery, on r13c's placement. Run r13e is
``make signoff`` of commit 593ab5e, r13f of commit 3f27b42 and r13g of
commit c0cf06c, each in a clean checkout with an empty build folder on
eight threads (``speed.rst``, Section 6). The flow inputs of the three
commits are the same, and r13f and r13g repeat the stage reports of r13e,
so only r13e has rows. Run r13g is the release build of release 1.3; on
its build, run r13h is ``signoff run --record``, r13i the sign-off at
941 ps with ``--record -D grade=-941``, and r13j ``signoff run
--release``. The records below describe the runs that decided something.

- ``synthesis.rst``: the ABC script and the choice of LANES.
- ``scan.rst``: stitching of the 16 chains and the scan shift simulation.
- ``cts.rst``, ``route.rst``, ``correlation.rst``: the clock trees, routing and finish, and the RC fit.
- ``signoff.rst``: the complete sign-off runs, the release trials and the release build.
- ``views.rst``: the hand-off views of the release database and their read-back.
- ``recovery.rst``: release 1.2, the area, power and hold buffers taken back from closure, with its trials and release run.
- ``speed.rst``: release 1.3 at 833 ps, the path classes of release 1.2 at that period, the fixes, trials and release run.
- ``verification.rst``: the reset runs, the mutant proofs and the netlist X-check.
- ``release14.rst``: release 1.4, the spare cells, the base trials and the row-blanking ECO.
- ``release15.rst``: release 1.5, the pixel-ready and reset repairs, their tests and the new layout.
- ``release16.rst``: release 1.6, the new layout of release 1.5 for the stage margins and the RC correlation, with its trials and release run.
- ``release17.rst``: release 1.7, the new layout of release 1.6 for the RC correlation, its cause, trials and release run.

Trials t1 to t6 are the base of release 1.4 in work trees of changed
scripts, seeded with the synthesis, floorplan and grid of run r13g
(``release14.rst``, Section 1). Trial t2 and trials t3 and t4 stopped after
the tree stage, and trial t6 stopped in global route with EST-0104. Run
r14a is the release build of release 1.4 from an empty build folder, with
the stage reports of trial t5 (``release14.rst``, Section 3).

Run r15a is the first layout of release 1.5, ``make finish`` of commit
be74bf7 from an empty build folder. Its crossing check failed on a merged
synchronizer stage. Run r15b is ``make finish`` of commit b906b53 from an
empty build folder, which missed the cell area goal by 10 um2. Run r15c
took the placement and tree of r15b and ran global route onwards with the
area recovery of commit d91adb6 (``release15.rst``, Section 2).

Trials r16a to r16a7 are release 1.6 in work trees of changed scripts,
seeded with the build folder of run r15d: r16a from the tree stage on,
the others from global route on, on the tree of r16a. Trials r16a4 and
r16a5 stopped in global route with EST-0104, and r16c, r16c2, r16c3 and
r16c6 were global-route runs for the cell area alone
(``release16.rst``, Section 2). Run r16b is the release build: synthesis
to the tree stage from an empty build folder at commit 05372c6, whose
tree script and settings are those of commit 7f77bed, and global route
onwards at 7f77bed. Its final netlist, DEF, SPEF and GDS equal those of
trial r16a7.

Trials t17a to t17c are release 1.7 in work trees of changed scripts,
seeded with the synthesis, floorplan and grid of run r16b: t17a and t17b
from placement on, with the broadcast nets cut at 40 and 50 um, and t17c
from global route on, on the placement and tree of t17b, with area
recovery from 70 ps (``release17.rst``, Section 3). Run r17b is the
release build: ``make signoff THREADS=8`` of commit 23c155a in a clean
work tree, seeded with the synthesis, floorplan and grid of run r16b,
whose scripts and settings for those stages are those of 23c155a. Its
routed DEF and SPEF equal those of trial t17c. Run r17c is ``make finish
views THREADS=8`` of commit a2876bb, which changes a comment of
``place.tcl``, seeded in the same way: its netlist, DEF, SPEF, GDS and
stage reports equal those of r17b (``scripts/compare_builds.sh``), so it
has no rows of its own.
