===========
Release 1.2
===========

Release 1.2 lays out release 1.1's function again at both levels, with spare
cells, the top's reset and intake placed by region, the core reset as a
planned tree, a layer plan for the corridor and one set of timing views,
inside release 1.1's outlines and pins (Hyrax-CHEST specification, sections
Spare cells, Top placement and Corridor layers). The builds ran on machines
of 15 cores and 48 GB, the flow on 8 threads.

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
6     as 5, reset tree held, hold margin        81% (M4)    3,830     routed clean, first
      0.15 ns at the top                                             release build
7     as 6, Metal2 0.94 and Metal4 0.82         84% (M4)    6,816     not routed
8     as 6, the 80 longest runs west of the     83% (M4)    4,113     not routed
      partitions on Metal5 and TopMetal1                    
9     as 6, the 160 longest runs there          79%         3,921     12,199 router
                                                                      violations
10    as 9, TopMetal1 straps taken out of the   79%         n/a       8,643 router
      corridor                                                        violations
11    as 6, area 3's crossbar outputs in a      87% (M4)    not read  not routed
      region below the upper boundary
12    as 11, the global registers in a region   85% (M4)    not read  not routed
      beside the bridge
13    as 6, Metal4 cut in the corridor only,    96% (M4)    3,628     not routed
      strip Metal2 cut 8% in place of 18%       strip
14    as 13, corridor Metal2 cut 15%            94% (M4)    7,623     not routed
                                                strip
15    as 6, strip Metal2 cut 8% in place of     78%         5,505     routed clean,
      18%                                                             hold -0.01 ns slow
16    as 6, strip Metal2 region setting 0       76%         4,614     routed clean,
                                                                      hold -0.04 ns slow
17    as 6 without the strip's Metal2 cut,      75%         3,959     kept, routed clean
      hold repaired on the extracted routes
===== ======================================== =========== ========= ===================

In try 2 the placer kept all other cells out of the regions, and its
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
removed, so none is kept.

Tries 11 to 17 started from the layout of try 6, whose corridor Metal4
carried 81% of its tracks at the upper boundary. A count of the nets that
cross each boundary west of the partitions, by the named registers that they
join, gave about 505, 520 and 510 at the three boundaries: about 260 of the
crossbar at the middle and upper ones, 150 to 190 of the register bus and
the read data, and the rest the intake's and the replay control's traffic.
In try 11 area 3's crossbar registers sat below the upper boundary as
planned, but the other areas' bit slices stayed spread and the upper
boundary's crossings rose from 507 to 530. Try 12 lowered them to 471 by
moving the global registers north, and raised the lower boundary's from 496
to 544, so the placement is kept as in try 6.

The layer counts showed the router filling Metal4 up to its capacity in
each region and leaving Metal2 room: in try 6 the strip's Metal2, cut by 18%
more than the corridor's for the cells' pins, carried 56 to 62% while the
corridor's Metal4 carried 76 to 81%. Taking the Metal4 cut off the strip
(tries 13 and 14) drew the runs onto the strip's Metal4 instead, up to 96%.
With the Metal4 cut kept on both, a smaller Metal2 cut over the strip moved
runs into the strip's Metal2 (tries 15 and 16), and none at all (try 17) left
every layer at 75% or less, with a clean detailed route. A region setting of
0 (try 16) did not give the same route as no setting (try 17).

Tries 15 and 16 missed hold at the slow corner in the router's final
timing, from ``u_intake.bus_data`` into bank 1's ``A_DIN``, the path that
set try 6's hold margin: the banks' early branches are tuned again on the
routed clock after the last hold repair. Try 17 therefore repairs hold once more on the extracted routes after
that tuning, at both corners with a margin of 0.05 ns. It found 3 endpoints
below the margin and added 38 buffers, and its slow-corner hold in the
router's timing is +0.16 ns. Its setup slack there is +0.45 ns (bank 2's read
data into the crossbar), against +0.72 ns in try 6.

The core reset tree was first built without holds. Repair then moved loads
between its branches and strung fanout buffers along them, up to 20 cells
deep; with its buffers and nets held until the route it is 15 at most. That
layout missed hold by 0.03 ns at the slow corner, from ``u_intake.bus_data``
into bank 1's ``A_DIN``, since the intake now lies beside the bank and the
banks' early branches are tuned again after routing, so the top's hold
margin went from 0.1 to 0.15 ns (try 6). The flow's figures of tries 2 to 5
and 11 to 16 are its own reports; try 6 was the layout of the first release
build (``release-4``) and try 17 is the layout of the release.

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

====================================== =============== =============== ===============
figure                                 release 1.1     try 6           release 1.2
====================================== =============== =============== ===============
synchronizer                           near the north  beside          beside
                                       end             ``rst_n``       ``rst_n``
buffers and inverters of the tree      136             120             126
depth of the top's loads               1 to 30         5 to 15         4 to 14
depth of the partitions' ``rst_n``     27, 17, 10, 5   6, 5, 8, 11     6, 5, 7, 10
recovery, slow corner                  +1.80 ns        +5.49 ns        +5.57 ns
recovery, fast corner                  +6.13 ns        +7.60 ns        +7.68 ns
removal, slow corner                   +0.77 ns        +1.70 ns        +1.50 ns
removal, fast corner                   +0.28 ns        +0.68 ns        +0.59 ns
====================================== =============== =============== ===============

The recovery and removal figures are those of the paths from the core
synchronizer. Of the 126 cells of release 1.2, 79 are the planned tree (root,
4 taps, mid and leaf buffers) as in try 6, and the rest repeaters and antenna
repairs of the route.

Corridor layers
===============

``make usage-chest`` (nets on tracks at each cut between partition rows),
on the layout of try 6 (``release-4``) and on the release's (try 17):

=========== ========== ====== =============== =============== ===============
region      layer      tracks 820.1 um        1,651.5 um      2,482.9 um
=========== ========== ====== =============== =============== ===============
strip       Metal2     143    60% to 70%      56% to 71%      62% to 70%
strip       Metal4     143    75% to 73%      69% to 70%      76% to 74%
strip       TopMetal1  20     35% to 35%      35% to 40%      35% to 35%
corridor    Metal2     231    73% to 70%      76% to 74%      78% to 71%
corridor    Metal4     231    76% to 75%      79% to 73%      81% to 72%
corridor    TopMetal1  33     30% to 30%      30% to 30%      30% to 30%
bank column TopMetal1  108    9% to 7%        7% to 6%        12% to 13%
=========== ========== ====== =============== =============== ===============

In release 1.1 the middle boundary carried 605 nets in the strip and the
corridor, with Metal4 at 83% over the strip and 82% in the corridor. In
release 1.2 it carries 553 (try 6) and 560 (try 17) by the same count,
and the largest use of any layer falls from 81% (the corridor's Metal4 at the
upper boundary) to 75% (the corridor's Metal4 at the lower boundary). The
strip's Metal2 takes the difference, and its detailed route stayed clean.
TopMetal1 carries as few runs as before.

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
3.99% in ``release-4``) has no antenna diodes, and the final netlist (1.27%,
3.88%) counts its 945 diodes in the cell area.

The partition's timing views, which the top's flow and sign-off read, are
written one corner a session (``make abstract-area_est``), since with several
corners loaded the fast view would take the slow corner's clock-to-output.
In release 1.2's release build the smallest table value of each of the 360
clock-to-output arcs lies between 1.62 and 2.89 ns in the slow view, 1.06
and 1.87 ns in the typical one and 0.74 and 1.28 ns in the fast one.

Release 1.2 against release 1.1
===============================

Release 1.1's figures are those of its release build (``release-3``,
``release_1_1.rst``), timed with the flow platform's Liberty; the table above
gives its timing with the restricted views. Release 1.2's are those of its
release build below (``release-5``), with those of the first release build
(``release-4``, the layout of try 6) beside them, hold buffers on the final
netlists. Slack in ns.

=========================== ================= ================= =================
figure                      release 1.1       release-4         release 1.2
=========================== ================= ================= =================
setup, slow, func           +1.469, +0.974    +1.499, +0.772    +1.499, +0.414
hold, fast, func            +0.116, +0.045    +0.078, +0.064    +0.078, +0.088
hold, slow, func            +0.368, +0.156    +0.323, +0.091    +0.323, +0.243
setup, slow, shift          +2.976, +2.298    +2.288, +1.780    +2.288, +1.950
hold, fast, shift           +0.116, +0.045    +0.078, +0.021    +0.078, +0.065
flat setup, worst path      +0.901 (replay    +0.771 (bank 1    +0.414 (bank 2
                            to crossbar)      to crossbar)      to crossbar)
flat hold, fast             +0.021            +0.064            +0.088
flat, comb ports (setup)    +2.336            +2.947            +2.878
starting utilization        54.9%, 51.5%      54.98%, 52.09%    54.98%, 52.09%
hold-buffer area            0.19%, 1.27%      0.18%, 3.88%      0.18%, 3.37%
clock skew                  0.145, 0.199 ns   0.068, 0.158 ns   0.068, 0.211 ns
static IR drop              0.039%, 0.101%    0.047%, 0.108%    0.047%, 0.103%
power (workload)            6.23, 36.1 mW     6.42, 37.0 mW     6.42, 36.9 mW
placed cells                24,108, 9,850     23,932, 10,612    23,932, 10,429
corridor, worst layer       83% (strip        81% (corridor     75% (corridor
                            Metal4)           Metal4)           Metal4)
=========================== ================= ================= =================

Each pair is ``area_est``, ``chest``; the partition is the same in both
builds of release 1.2. Its skew falls back to release 1.0's, since its flops
hang on a tree built for them. The top has more hold buffers than in 1.1,
most on the intake's short paths into bank 1 with the larger margin, and more
placed cells for them and the spares. With the strip's Metal2 carrying more
runs, bank 2's read data reaches its crossbar registers later, and the top's
setup slack falls to +0.414 ns on that path. Its clock skew rises to 0.211
ns, between the top's own registers (1,512 at the slow corner, from 2.195 to
2.406 ns), while the 329 port registers stay within 0.143 ns.

Release build
=============

``release-5``. On a clean clone of commit 1fcf8f9 beside the locked limits,
with an empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_FLAGS=--release`` built both levels from the RTL to GDS, ran
``signoff run`` with the release bars at both levels (so ``signoff run
--release`` ran in the same build), ran every own check on the final
layouts, and wrote and read back the hand-off views, with no change of
checkout during it. It exited 0 after 1,711 s. The verdict lines:

.. code-block:: text

   SIGNOFF PASS area_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chest: 31 passed; not applicable: frozen, rebuilt, faults

``record`` held every main figure within 2% of ``signoff.csv``, which the
development build of the same layouts wrote (both levels' DEFs are the same
as the release build's, byte for byte). The own checks passed: the
four-state reset simulation of the RTL and of both final netlists, hold
buffers (0.18% and 3.37%), scan shift through every chain, the outline with
the spares, the spare report at both levels, flat timing at two corners, the
port clock arrivals at three, the floorplan checks and their bad case, the
cell-list reports of every netlist with no off-list instance, ``make
usage-chest`` (75% at most, on the corridor's Metal4 at the lower boundary)
and ``make reset-chest`` (the figures above).

``make handoff`` wrote the 48 views of ``MANIFEST.csv`` (the spare reports
among them), each with the commit 1fcf8f9 and not marked dirty, and ``make
check-handoff`` read them back: the LEF's pins, the Liberty of each corner
against full timing (1,647 arcs, largest difference 5.0 ps, clock to
``scan_out[14]`` at the slow corner) and all twelve constraint files, each
within 2 fs of the committed constraints' port slacks. ``check-handoff-bad``
and ``check-pins-bad`` failed as they must. The east pin order equals the
committed ``doc/east_pin_order.txt``. After the build, in the same checkout,
``make compare-pins PINS_PREVIOUS`` against the LEF views of release 1.1
(built from commit b28849f for this comparison: its partition's ECO abstract
and its top's LEF) found both levels' outlines and pins equal:

.. code-block:: text

   chest: 421 and 421 pins, outline 2064.82 by 3303.72: equal
   area_est: 226 and 226 pins, outline 1508.16 by 801.36: equal

``make compare-slacks`` then set each output's slack from the hand-off
constraints against sign-off's own (hand-off less sign-off, ns):

=========== ====== ============================ ============================
level       corner setup                        hold
=========== ====== ============================ ============================
``chest``   slow   -0.2078 to -0.0003           -0.2039 to +0.0004
``chest``   fast   -0.1005 to -0.0098           -0.0984 to -0.0086
``area_est`` slow  -0.1467 to -0.0221           -0.1460 to -0.0209
``area_est`` fast  -0.0723 to -0.0716           -0.0715 to -0.0712
=========== ====== ============================ ============================

The shift mode gives the same figures. The largest differences are on the
top's ``comb*`` and ``scan_out`` outputs, whose constraints give their delay
against a reference register, and the APB outputs are within 38 ps. Release
1.0's layouts gave 2 to 207 ps with two Liberty revisions, so the revision is
not the cause; the cause was not traced further. The hand-off files are the
more pessimistic of the two for every output but one hold slack 0.4 ps
above. The Liberty view's residual of 5.0 ps (5.5 ps on ``release-4``) also
stays with one revision, and its cause is still not known.

The first release build, ``release-4`` of commit 4bfdf11, gave SIGNOFF PASS
at both levels with the layout of try 6, whose corridor Metal4 failed ``make
usage-chest`` at 81%; its hand-off stopped at the east pin order script,
which read only pins marked PLACED, and was completed from commit c9e6b75,
which changed only that script.

``make test`` ran in continuous integration on commit 4585e50 in 1,183 s,
within the 20-minute aim. Through ``.ci/run`` with an empty ``HOME`` it took
1,279 s (21.3 minutes) on a clean clone of commit 60e22cf, and 630 s on a
clean clone of commit 5b871d3 on the machine of the release build, whose
mutant runs took 173 s and 223 s (372 s and 391 s before). Of what ``make
test`` runs, release 1.2's later commits change only the shared layer script,
in a part that the partition never used.

What was run and what was not
=============================

Every check of ``signoff run`` ran at both levels with the release bars,
which leave out the kit's extra DRC rules above 10,000 cells. The extra rules
ran in the development sign-off runs of the same layouts: ``area_est`` (all
rules, 910 s) and ``chest`` (``--only drc``, 1,206 s) both passed. At the
top, the kit's maximal deck listed three Metal3 minimum-area markers (M3.d)
at one place inside partitions 1, 2 and 3 (partition coordinates 1,504.8,
772.7 um, a pin-access patch beside a via), which sign-off leaves to the
partition's own run, where M3.d found none. The merged shape there measures
0.1449 um2 in the top's GDS, above the rule's 0.144 um2, and partition 0's
copy is not marked; why the deck marks the other three was not found.

The stricter copy of the kit's antenna deck that sign-off's notes give for
this kit, which does not count a driver that only a higher metal joins, ran
by hand on the top's final GDS from the release build, in 541 s, and found
no marker in its 31 rules.
The Murphi models were not run, since release 1.2 changes neither the link nor
the bridge. ``make prove-mutants`` and ``make bench-disable-bad`` ran on the
development tree, not in the release build. Neither level is filled, and
density was not checked.
