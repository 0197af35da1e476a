===========
Release 1.2
===========

Release 1.2 lays out release 1.1's function again at both levels, with spare
cells, the top's reset and intake placed by region, the core reset as a
planned tree and one set of timing views, inside release 1.1's outlines and
pins (Hyrax-CHEST specification, sections Spare cells, Top placement and
Corridor layers). The builds ran on a machine of 15 cores and 48 GB, the flow
on 8 threads.

Top placement and corridor tries
================================

The partition took its spares at the first try. Every try at the top below
used that partition, and each was judged at global route by ``make
usage-chest`` (the largest use of any layer west of the partitions at a
boundary) and the global router's overflow, and the kept ones in full.

===== ======================================== =========== ========= ===================
try   change                                   worst use   overflow  result
===== ======================================== =========== ========= ===================
1     no regions, release 1.1's settings        76%         20        reference
2     regions for resets, intake, replay and    111% (M4)   27,511    setup +0.38 ns,
      crossbar outputs, all kept through        strip                 855 crossings of
      repair; M2, M4, TM1 cut to 80%                                  the middle boundary
3     the same regions released after global    88% (M4)    168       not routed
      placement, intake and resets only
4     as 3, Metal4 cut to 0.9 x 0.78            79%         4,404     not routed
5     as 3, intake region at 50% density,       80%         3,210     routed clean,
      Metal4 cut to 0.9 x 0.85                                        hold +0.01 ns slow
6     as 5, reset tree held, hold margin        81% (M4)    3,830     kept, routed clean
      0.15 ns at the top
7     as 6, Metal2 0.94 and Metal4 0.82         84% (M4)    6,816     not routed
8     as 6, the 80 longest runs west of the     83% (M4)    4,113     not routed
      partitions on Metal5 and TopMetal1                    
9     as 6, the 160 longest runs there          79%         3,921     12,199 router
                                                                      violations
10    as 9, TopMetal1 straps taken out of the   79%         n/a       8,643 router
      corridor                                                        violations
===== ======================================== =========== ========= ===================

In try 2 laypnr's placer kept all other cells out of the regions, and its
repair put each new buffer into its driver's region, so detailed placement
failed twice before the regions were sized at 50% and then failed again at
global route (1,634 sites short). The regions are therefore released after
global placement. With the replay control across the middle channel and each
area's crossbar outputs beside its partition's pins, the bank data and the
replay select met at the middle boundary, so only the reset and intake
regions are kept. The router fills Metal4 first and leaves TopMetal1 below
40% west of the partitions; cutting Metal4's capacity moves runs to Metal2,
but a deeper cut overflows Metal4 rather than move more. Runs given Metal5
and TopMetal1 by name (tries 8 to 10) crowded TopMetal1 in the corridor
beyond its tracks in detailed routing, also with the corridor's straps
removed, so none is kept. The corridor's Metal4 at 81% of its tracks at the
boundary between rows 2 and 3 stays open (``signoff/pending``).

The core reset tree was first built without holds. Repair then moved loads
between its branches and strung fanout buffers along them, up to 20 cells
deep; with its buffers and nets held until the route it is 15 at most. That
layout missed hold by 0.03 ns at the slow corner, from ``u_intake.bus_data``
into bank 1's ``A_DIN``, since the intake now lies beside the bank and the
banks' early branches are tuned again after routing, so the top's hold
margin went from 0.1 to 0.15 ns (try 6). The flow's figures of tries 2 to 5
are its own reports; try 6 is the layout of the release.

Spare cells
===========

``make spares`` on the final DEFs (both levels' groups of 17 cells, 16.80 by
15.12 um, four tie-low cells each with at most 8 loads):

========== ============ ==================================== ===============
level      group        box (um)                             beside
========== ============ ==================================== ===============
area_est   pilot        (995.52 279.72) (1012.32 294.84)     pilot unit
area_est   equalizer    (1283.52 559.44) (1300.32 574.56)    equalizer
area_est   registers    (509.76 389.34) (526.56 404.46)      area registers
chest      intake       (369.60 1228.50) (386.40 1243.62)    intake
chest      replay       (381.60 1644.30) (398.40 1659.42)    replay control
chest      crossbar     (381.60 2056.32) (398.40 2071.44)    crossbar
chest      bridge       (376.80 3141.18) (393.60 3156.30)    APB bridge
chest      grid_south   (369.60 412.02) (386.40 427.14)      strip, row 0
chest      grid_north   (369.60 2441.88) (386.40 2457.00)    strip, row 2
========== ============ ==================================== ===============

The partition holds 51 spare cells (675 um2: 3 flip-flops, 6 inverters, 6
NAND2, 6 NOR2, 3 AOI21, 3 OAI21, 3 MUX2, 3 XOR2, 3 buffers, 3 tie-high and 12
tie-low cells) and the top 102 (1,350 um2). Every spare kept its cell and
place from its creation to the final DEF, as the spare report's FIXED test
shows. The outline check counts them: 54.98% in the partition and 52.09% at
the top. The scan chains hold no spare flip-flop (``make check-scan_shift``
names 3 skipped in the partition and 6 at the top), and the chain lengths are
769 for each of the partition's four chains and 506, 503, 503 and 86 at the
top. Sign-off found nothing to object to in the spares at either level, so no
``allow`` entry or pending row was needed.

Core reset tree
===============

``make reset-chest`` on the routed top, with the flow's extraction, and the
same script on release 1.1's routed top. The depth is the count of tree cells
between the synchronizer and a load.

====================================== ===================== =====================
figure                                 release 1.1           release 1.2
====================================== ===================== =====================
synchronizer                           near the north end    beside ``rst_n``
buffers and inverters of the tree      136                   120
depth of the top's loads               1 to 30               5 to 15
depth of the partitions' ``rst_n``     27, 17, 10, 5         6, 5, 8, 11
recovery, slow corner                  +1.80 ns              +5.49 ns
recovery, fast corner                  +6.13 ns              +7.60 ns
removal, slow corner                   +0.77 ns              +1.70 ns
removal, fast corner                   +0.28 ns              +0.68 ns
====================================== ===================== =====================

The recovery and removal figures are those of the paths from the core
synchronizer. Of the 120 cells, 79 are the planned tree (root, 4 taps, mid
and leaf buffers) and the rest repeaters and antenna repairs of the route.

Corridor layers
===============

``make usage-chest`` (nets on tracks at each cut between partition rows):

=========== ========== =============== =============== ===============
region      layer      820.1 um        1,651.5 um      2,482.9 um
=========== ========== =============== =============== ===============
strip       Metal2     86 of 143, 60%  80 of 143, 56%  88 of 143, 62%
strip       Metal4     107, 75%        98, 69%         108, 76%
strip       TopMetal1  7 of 20, 35%    7, 35%          7, 35%
corridor    Metal2     168 of 231, 73% 176, 76%        180, 78%
corridor    Metal4     176, 76%        182, 79%        186, 81%
corridor    TopMetal1  10 of 33, 30%   10, 30%         10, 30%
bank column TopMetal1  10 of 108, 9%   8, 7%           13, 12%
=========== ========== =============== =============== ===============

In release 1.1 the middle boundary carried 605 nets in the strip and the
corridor, with Metal4 at 83% over the strip and 82% in the corridor. In
release 1.2 it carries 553, and the worst layer is the corridor's Metal4 at
the upper boundary, 81%.

One set of timing views
=======================

Sign-off now times each corner with the restricted cell views. On release
1.1's layouts (its release build, ``signoff run --only timing``) the change
moved the slack by:

=============== ================== ============ ============ =======
level           figure             platform     restricted   change
=============== ================== ============ ============ =======
area_est (1.1)  setup, slow, func  +1.469 ns    +1.274 ns    -0.194
area_est (1.1)  hold, fast, func   +0.116 ns    +0.088 ns    -0.028
area_est (1.1)  setup, slow, shift +2.976 ns    +2.934 ns    -0.042
chest (1.1)     setup, slow, func  +0.974 ns    +0.899 ns    -0.075
chest (1.1)     hold, fast, func   +0.045 ns    +0.021 ns    -0.024
chest (1.1)     setup, slow, shift +2.298 ns    +2.235 ns    -0.063
=============== ================== ============ ============ =======

The flow repaired against the restricted views all along, so its last slack
and sign-off's now agree more closely. The top's two hold-buffer figures do
not come from the Liberty files: the flow's netlist (1.31% in release 1.0,
3.99% in release 1.2) has no antenna diodes, and the final netlist (1.27%,
3.88%) counts its 945 diodes in the cell area.
Release 1.2 against release 1.1
===============================

Release 1.1's figures are those of its release build (``release-3``,
``release_1_1.rst``), timed with the flow platform's Liberty; the table above
gives its timing with the restricted views. Release 1.2's are those of its
release build below, hold buffers on the final netlists. Slack in ns.

================================== ======================= =======================
figure                             release 1.1             release 1.2
================================== ======================= =======================
setup, slow, func                  +1.469, +0.974          +1.499, +0.772
hold, fast, func                   +0.116, +0.045          +0.078, +0.064
hold, slow, func                   +0.368, +0.156          +0.323, +0.091
setup, slow, shift                 +2.976, +2.298          +2.288, +1.780
hold, fast, shift                  +0.116, +0.045          +0.078, +0.021
flat setup, worst path             +0.901 (replay to       +0.771 (bank 1 to its
                                   crossbar)               crossbar input)
flat hold, fast                    +0.021                  +0.064
flat, comb ports (setup)           +2.336                  +2.947
starting utilization               54.9%, 51.5%            54.98%, 52.09%
hold-buffer area                   0.19%, 1.27%            0.18%, 3.88%
clock skew                         0.145, 0.199 ns         0.068, 0.158 ns
static IR drop                     0.039%, 0.101%          0.047%, 0.108%
power (workload)                   6.23, 36.1 mW           6.42, 37.0 mW
placed cells                       24,108, 9,850           23,932, 10,612
corridor, worst layer              83% (strip Metal4)      81% (corridor Metal4)
================================== ======================= =======================

Each pair is ``area_est``, ``chest``. The partition's skew falls back to
release 1.0's, since its flops hang on a tree built for them. The top has
more hold buffers, most on the intake's short paths into bank 1 with the
larger margin, and more placed cells for them and the spares.

Release build
=============

``release-4``. On a clean checkout of commit 4bfdf11 beside the locked
limits, with an empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_FLAGS=--release`` built both levels from the RTL to GDS and ran
``signoff run`` with the release bars at both levels, so ``signoff run
--release`` ran in the same build. It took 44 minutes. The verdict lines:

.. code-block:: text

   SIGNOFF PASS area_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chest: 31 passed; not applicable: frozen, rebuilt, faults

``record`` held every main figure within 2% of ``signoff.csv``, which the
development build of the same layouts wrote (its DEFs are the same as the
release build's, byte for byte). The own checks passed: the four-state reset
simulation of the RTL and of both final netlists, hold buffers (0.18% and
3.99% on the flow's netlists), scan shift through every chain, the outline
with the spares, the spare report at both levels, flat timing at two corners,
the port clock arrivals at three, the floorplan checks and the cell-list
reports of every netlist with no off-list instance. ``make usage-chest``
failed at 81%, the open row. ``make reset-chest`` gave the figures above.

The hand-off step of that build stopped: the east pin order script read only
pins marked PLACED, and release 1.2 places its pins FIXED from release 1.1's
list. Commit c9e6b75 changes only that script. From it, on the release
build's layouts and sign-off runs, ``make handoff`` wrote the 48 views (the
spare reports among them), ``make check-handoff`` read them back (the LEF's
pins, the Liberty of each corner against full timing, all twelve constraint
files), ``check-handoff-bad`` and ``check-pins-bad`` failed as they must, and
``make compare-pins PINS_PREVIOUS`` with release 1.1's hand-off folder found
both levels' outlines and pins equal (421 and 226 pins). The east pin order
equals the committed ``doc/east_pin_order.txt`` of release 1.1. So the
release's layouts and sign-off come from one commit, but its hand-off views
from a second, and a build of both from one commit was not run.

The Liberty view of the top still differs from full timing by up to 5.5 ps
(clock to output at the slow corner), as with two Liberty revisions, so that
difference does not come from the revision; its cause is still not known.
The hand-off constraints give every port the slack of the committed
constraints within 2 fs. The output slacks of the hand-off files were not
compared with sign-off's own in this release.

``make test`` passed through ``.ci/run`` with an empty ``HOME`` on a clean
clone of commit 15b7cf3 in 1,266 s while other runs shared the machine, and
on a clean clone of commit 60e22cf on an idle machine in 1,279 s (21.3
minutes), past the 20-minute aim. The mutants of the two sign-off runs of the
RTL and bench take 372 s and 391 s of it, and the rest of ``make test``
about 8 minutes.

What was run and what was not
=============================

Every check of ``signoff run`` ran at both levels with the release bars. The
kit's extra DRC rules were not run at either level, as sign-off leaves them
out of a release of over 10,000 cells, and the stricter antenna deck was not
run on the top's GDS in this release. The Murphi models were not run, since release
1.2 changes neither the link nor the bridge. ``make prove-mutants`` and ``make
bench-disable-bad`` ran on the development tree, not in the release build.
Neither level is filled, and density was not checked.
