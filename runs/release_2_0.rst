=============
Release 2.0
=============

Release 2.0 is the 120 MHz grade of release 1.3. Both levels are laid out
again from release 1.3's RTL, with the same ports, pin order, outline, SRAMs
and macro placement, and closed at 8.333 ns. Each layout is signed off twice,
against the specification's 104 MHz limits (``area_est``, ``chest``) and
against the grade's (``area_est_120``, ``chest_120``). Synthesis still maps
against the 104 MHz constraints, so both netlists are release 1.3's
(Hyrax-CHEST specification, section Speed grades).

Path classes at 8.333 ns
========================

Before any change, release 1.3's routed layouts and their sign-off
extraction were timed with the constraints at 8.333 ns (partition boundary
budgets 3.33 ns), one corner a session. The partition met the period by
itself and in flat timing. The top missed it by 0.839 ns, with 103 failing
endpoints and -21.67 ns in all, every one of them setup at the slow corner.

=============================================== ======== ======= =========
class (release 1.3 at 8.333 ns, slow corner)    worst    failing TNS
=============================================== ======== ======= =========
bank 2 ``A_DOUT`` into its data register        -0.839   11      -4.923
bank 1 ``A_DOUT`` into its data register        -0.441   26      -6.523
bank 0 ``A_DOUT`` into its data register        -0.417   48      -7.364
bank 3 ``A_DOUT`` into its data register        -0.373   7       -1.217
intake ``bus_pilot`` into area 3's entry        -0.539   9       -1.427
registers
intake ``bus_pilot`` into area 1's entry        -0.106   1       -0.106
registers
intake internal (``rule_end`` to                -0.109   1       -0.109
``bus_address``)
partition grid reads, in the partition          +0.232   0       0
partition arithmetic (pilot unit)               +0.520   0       0
corridor into the partitions' pins              +2.072   0       0
=============================================== ======== ======= =========

The bank reads are placement. The SRAM's clock-to-output was 7.67 to 7.68 ns
with the late derate at 6 to 9 fF, and the bits whose data register lay
within about 100 um passed by +0.46 to +0.63 ns. The failing bits had their
register 450 to 1,700 um away on average (up to 2,388 um), reached through one
or two ``buf_1`` to ``buf_4`` or inverters into 0.1 to 0.5 pF, which cost 0.86
to 1.27 ns and left slews of 0.4 to 1.06 ns at the register, whose setup then
rose from 0.33 to 0.58 ns. The lead of every SRAM was 0.59 to 0.65 ns at the
slow corner after the derates, below the window of 0.75 to 1.25 ns. The
intake classes are cell delay: 15 levels from ``bus_pilot`` on nets of up to
226 fF driven by small cells, with the launch 0.26 ns late against the
capture, and 23 levels inside the intake.

Tries
=====

Each try was judged on the flow's own timing at 8.333 ns (slow corner setup,
fast corner hold) and, from try 7 on, by the SRAM lead check after the tree.

===== ============================================================= ========== ========== ======
try   change                                                        top        partition  kept
===== ============================================================= ========== ========== ======
1     the constraints at 8.333 ns, flow unchanged                   -0.07      +0.34      yes
2     each bank's read-data registers in a region 20 um wide        +0.13      n/a        no
      beside the bank during global placement, and the lead taken
      from the registers' early arrival, which with both corners
      loaded came from the fast corner
3     the registers' early arrival at the slow corner taken from    +0.41      n/a        yes
      their late one by the ratio of the derates, aim 0.85 ns
4     the read-data registers held beside their pins through        +0.69      n/a        yes
      global placement, then freed for legalization
5     the partition laid out again with the lead of try 3, and      +0.84      +0.52      yes
      the top on its new timing views
6     aim 0.92 ns                                                   +0.54      +0.52      yes
7     the partition's read-data registers held beside their pins,   +0.83      +0.84      yes
      two rows along each grid bank
8     aim 0.95 ns within 0.05 ns                                    +0.86      +0.93      yes
===== ============================================================= ========== ========== ======

Try 1 failed on bank 0's read data, whose registers lay 180 um from their pins
on average and were reached through four inverters. The region of try 2 was as
tall as the bank, so the placer still spread the registers along it, up to
731 um from their pins, and only 32 of bank 0's 64 bits drove their register
alone. Holding each register across from its own pin (try 4) put every bit of
every bank 16 to 37 um from its register with nothing in between. In the
partition the registers had lain 770 to 790 um from the grid banks' pins, and
after try 7 they lie 17 to 18 um away. The intake classes of release 1.3 did
not appear at all once the top was placed and repaired at 8.333 ns.

In try 2 the banks' leads read -0.27 to +0.24 ns, because the early arrival
property gives the fast corner's when both corners are loaded, and the
branches were tuned to that. From try 3 on the flow takes the slow corner's
early arrival from its late one by the ratio of the derates. The lead check,
with one corner loaded, reads the timer's own early arrival, which gave 0.03
to 0.10 ns less: after try 7 bank 3 had 0.740 ns after the tree, against the
window's 0.75 ns. The aim of 0.95 ns in try 8 covers that difference.

SRAM clock leads
================

Leads in ns at the slow corner, by ``scripts/checks/sram_lead.tcl`` (the
registers' mean early arrival less the late arrival at ``A_CLK``). Release
1.3's come from its release build, timed at 9.6 ns. Release 2.0's come from
``make sram-lead-cts`` after the tree and ``make sram-lead`` after routing.

============================== ========= ========= ========= =========
SRAM                           1.3 slow  1.3 fast  2.0 slow  2.0 fast
                                                   tree,     tree,
                                                   routed    routed
============================== ========= ========= ========= =========
top bank 0                     0.605     0.284     0.843,    0.369,
                                                   0.979     0.396
top bank 1                     0.545     0.250     0.876,    0.378,
                                                   0.997     0.391
top bank 2                     0.560     0.239     0.925,    0.411,
                                                   0.952     0.393
top bank 3                     0.567     0.263     0.771,    0.341,
                                                   0.858     0.357
partition grid bank 0          0.637     0.271     0.951,    0.445,
                                                   0.971     0.425
partition grid bank 1          0.639     0.271     0.951,    0.445,
                                                   0.970     0.425
============================== ========= ========= ========= =========

Release 1.3 misses the window at every SRAM, and its read-data registers lay
734 to 2,388 um (top) and 867 to 974 um (partition) from their pins. In
release 2.0 every lead lies in the window at the slow corner after the tree
and after routing, every ``A_DOUT`` bit drives its register alone at most
44.4 um (top) and 18.4 um (partition) away, and no setup or hold slack into or
out of a SRAM is negative. The smallest is the fast corner's hold into bank
2's ``A_DIN``, +0.093 ns after routing (+0.120 ns in release 1.3). Routing
raised the top's leads by 0.03 to 0.12 ns, within the window, since the
branches are tuned again on the routed clock to the flow's estimate.

Corridor use
============

``make usage-chest`` counts, from the top's global route, the nets that cross
each boundary between partition rows on each vertical layer, west of the
partitions. With the read-data registers held beside the banks (try 4), the
upper boundary was crossed by 734 nets west of the partitions against 650 in
release 1.3, and in ``release-8`` the strip's Metal2 carried 119 nets on 143
tracks there (83%) and the corridor's Metal4 186 of 231 (81%) at the middle
boundary, against the sizing rule's 80%.

===== ============================================================ ===========
try   change (judged at global route)                              worst use
===== ============================================================ ===========
c1    each area's entry registers held across the corridor from    85%
      its partition's pins, in two columns
c2    Metal4 west of the partitions cut by 20% instead of 15%,     86%
      Metal2 there by a further 10%
c3    c1, with each area's select logic in a region beside its     91%
      entry registers
c4    Metal2's pin-access reserve only where the top has cells,    85%
      not in the corridor
c5    a region for each row during global placement: its area's    not placed
      registers, the bank selects next to the middle boundary
      and the read-data gates; rows 1 and 2 needed 93% and 94%
      of the strip beside the intake's region
c6    after global placement, the same cells moved into their      not placed
      rows: the count of crossing nets rose from 438, 602 and 589
      to 505, 626 and 575, since the registers' tie cells and
      clock gates stayed behind and a select split across rows
      costs more than it saves
c7    the top's scan chains stitched again after global            81%
      placement, by its locations
c8    c7, with every cell given the row that its data flow asks    89%
      for and moved 10 um inside it by 0.3 of its overshoot
c9    c8, with every cell at least 40 um from a boundary and       74%
      moved by its whole overshoot
===== ============================================================ ===========

Tries c1 to c4 moved the excess between layers or regions without lowering
it. The crossings of ``release-8``'s route were then sorted by the
registers, ports and macro pins at their ends (``scripts/floorplan/
crossing_classes.py``, on its route guide and global-route DEF). Beside the
256 bank-data nets that per-area selects need at the middle boundary, the
register bus crossed each boundary 155 to 202 times against the 71 of the
outline's sizing, area 0's entry registers lay in row 1 and area 2's partly
in row 3, and many nets were scan links: the chains were stitched after the
first, rough placement, and the final placement had pulled their flops apart.
Counted with and without the scan pins, scan links were 35 to 57 of the
crossings at each boundary.

Try c5's regions excluded every other cell from the rows' strip and did not
fit. The estimates of c6 come from the flow's own count of nets with pins on
both sides of a boundary, on ``release-8``'s placed database in a scratch
session. Try c7 alone lowered the middle boundary's corridor Metal4 to 77%
and the strip's Metal2 at the upper boundary to 78%, but the strip's Metal4 at
the middle boundary rose to 81%. In c8 the estimate fell from 562 to 452 at
the upper boundary, but the moved cells piled up beside the boundaries and
their short nets crossed them. c9 clears a 40 um band on either side of each
boundary of the top's cells (specification, section Rows by the data flow),
and is kept.

The rows made the top's register tree about 0.1 ns faster (the registers
around each bank arrive at 1.73 to 1.74 ns after the tree, against 1.86 to
1.87 ns in ``release-8``), and bank 3's branch, the longest, could not follow:
``make sram-lead-cts`` read its lead as 0.645 ns after the tree, outside the
window. With ``sg13g2_buf_16`` repeaters its lead was 0.729 ns, with them
every 250 um 0.420 ns, and every 700 um 0.833 ns, which the top's branches
now use (every bank within the window after the tree, by that check, in the
development build).

Crossing classes at the lower, middle and upper boundary (nets, each counted
once):

=================================== ===================== =====================
class                               ``release-8``         ``release-9``
=================================== ===================== =====================
bank data into the selects          72, 246, 186          117, 232, 161
entry registers to partition pins   64, 4, 38             0, 1, 2
register bus                        179, 155, 202         119, 125, 135
intake bus                          45, 61, 66            43, 65, 72
tone and replay control             37, 28, 36            37, 31, 31
bank control                        37, 17, 4             35, 18, 7
scan, clock, other                  34, 40, 34            34, 42, 20
all                                 468, 551, 566         385, 514, 428
=================================== ===================== =====================

In ``release-9`` the worst layer at any boundary was the corridor's Metal4 at
the middle boundary, 170 of 231 tracks (74%); the strip's layers carried at
most 69% (Metal4, middle boundary), and every layer at the upper boundary at
most 63% (``make usage-chest`` of that build). In ``release-11``, the final
layout, the same layer carries 168 of 231 (73%), the strip's at most 67%
(Metal2, middle boundary) and every layer at the upper boundary at most 59%.

Release build
=============

``release-8`` was commit b94c383, the first release build: SIGNOFF PASS at all
four configurations, every own check but ``make usage-chest``.

``release-9`` was commit 41e2d35, with the rows by data flow (try c9), built
from a clean clone with an empty ``HOME`` and an empty build folder. The
partition's DEF equalled ``release-8``'s byte for byte, ``area_est`` and
``area_est_120`` passed again, and every own check that ran passed, the
corridor's use at 74% included. ``chest`` and ``chest_120`` failed one check,
``slack``: the release of ``rst_n`` into the core reset synchronizer missed
removal in shift mode at the fast corner by 0.016 ns (+0.011 ns in
``release-8``), since its clock now arrives 0.165 ns after that of the port
register that the input delay is taken from. Its other figures (from the
summary lines of its log, three digits): setup +1.616 and +0.349 ns, workload
power 40.3 and 42.0 mW at 9.6 and 8.333 ns. Its build folder was not kept.
The release of ``rst_n`` now reaches the synchronizer through three held
``sg13g2_buf_1`` (``flow/chest/reset_release.tcl``).

A clean release build of commit 74480aa was started and stopped during the
partition's sign-off, unfinished, to give the machine to development sign-off
runs of that commit: on the build folder of ``release-8``'s sources, the
changed stages of the top ran again, and ``chest`` and ``chest_120`` passed
30 checks each and failed ``record`` alone, whose cell area (186,796 um2
against 181,816) and wire length (2.17 against 2.26 m) had changed with the
layout beyond the record's tolerance. The top's configurations then named
each grade's partition run for the partitions' power (section Power below),
and ``signoff run --record`` of both top configurations on that layout wrote
``signoff.csv`` again (commit d9c22e7).

``release-10`` was commit d9c22e7, built by ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone with an empty ``HOME`` and an
empty build folder, in 43 minutes. All four configurations gave SIGNOFF PASS
with the release bars, ``record`` included, and every own check passed but
one: the read-back of the top's slow Liberty view failed on one arc,
``apb_penable``'s setup against ``pclk``, 6.9 ps later in the view than in
full timing against a tolerance of 6.6 ps. The path shares a ``nand4`` with
``apb_psel`` and the address. With every other input given the largest slew
of the view's table, full timing gave the view's value within 0.03 ps, since
the timer then carries the other inputs' slower edge on from that gate; the
view's writer evidently times each input so (integration notes, section
Reading the views back). The read-back now times each input that way and
holds the view against ideal inputs as pessimistic only (commit 9204a55).

``release-11`` is commit 1971197, built in the same way: the release build
of release 2.0. Its DEFs equal ``release-10``'s byte for byte, and the
partition's equals ``release-8``'s and ``release-9``'s. All four
configurations give SIGNOFF PASS with the release bars, and every own check
passes: the corridor's use (73%, corridor Metal4 at the middle boundary), the
SRAM leads after the tree and after routing, scan shift, hold buffers,
outline, floorplan, spares, cell lists, the core reset tree, port clocks,
flat timing at both grades, reset X on the final netlists, the hand-off
views and their read-back with every bad case, and ``make compare-pins``
against release 1.3 (421 and 226 pins, outlines equal). ``make
compare-slacks`` ran afterwards on its views and gave the same ranges as on
``release-10``'s. Every sign-off figure, SRAM lead, flat and port-clock
table equals ``release-10``'s, and the make run took 38.6 minutes.
``make test`` passed through ``.ci/run`` on a clean clone of 41e2d35 in
1,424 s and of 060cac0 (release-11's sources with the documents) in 698 s,
and in CI on commit 0e90d97 in 1,019 s.

No RTL change was made: the RTL is release 1.3's, and every path at
8.333 ns closed in placement, the clock tree and repair.

The top, against release 1.3 (``chest_eco`` of ``release-7``) at both
periods; slack, skew and IR drop as in the README, figures of 2.0 from
``release-11``'s sign-off runs and checks:

============================== ========== ========== ========== ==========
figure                         1.3, 9.6   1.3, 8.333 2.0, 9.6   2.0, 8.333
============================== ========== ========== ========== ==========
setup, functional, slow        +0.428     -0.839     +1.756     +0.489
setup, functional, fast        +3.944     +2.677     +3.852     +2.585
setup, shift, slow             +1.993     not run    +2.075     +0.808
setup, shift, fast             +6.698     not run    +6.887     +5.620
hold, functional, slow         +0.247     +0.247     +0.386     +0.386
hold, functional, fast         +0.089     +0.089     +0.122     +0.122
hold, shift, slow              +0.247     +0.247     +0.317     +0.317
hold, shift, fast              +0.065     +0.065     +0.084     +0.084
clock skew                     0.258      0.258      0.172      0.172
port register skew             0.070      0.070      0.068      0.068
static IR drop (%)             0.103      0.119      0.098      0.113
power, workload (mW)           36.956     42.524     37.017     42.596
cell area (um2)                186,727    186,727    186,796    186,796
flat setup, slow               +0.428     -0.839     +1.754     +0.487
flat hold, fast                +0.088     +0.088     +0.071     +0.071
flat comb ports, setup         +2.879     not run    +2.725     +1.458
hold buffers (% of cell area)  3.28       3.28       2.01       2.01
starting utilization (%)       52.09      52.09      52.20      52.20
placed cells                   10,429     10,429     10,367     10,367
============================== ========== ========== ========== ==========

The partition:

============================== ========== ========== ========== ==========
figure                         1.3, 9.6   1.3, 8.333 2.0, 9.6   2.0, 8.333
============================== ========== ========== ========== ==========
setup, functional, slow        +1.499     +0.232     +2.219     +0.952
setup, functional, fast        +3.834     +2.567     +3.774     +2.507
setup, shift, slow             +2.288     not run    +1.668     +0.401
setup, shift, fast             +6.669     not run    +6.423     +5.156
hold, functional, slow         +0.323     +0.323     +0.317     +0.317
hold, functional, fast         +0.078     +0.078     +0.091     +0.091
hold, shift, slow              +0.324     +0.324     +0.317     +0.317
hold, shift, fast              +0.078     +0.078     +0.091     +0.091
clock skew                     0.068      0.068      0.073      0.073
port register skew             0.043      0.043      0.047      0.047
static IR drop (%)             0.047      0.054      0.037      0.042
power, workload (mW)           6.418      7.391      6.404      7.375
cell area (um2)                426,061    426,061    424,778    424,778
hold buffers (% of cell area)  0.18       0.18       0.22       0.22
starting utilization (%)       54.98      54.98      54.98      54.98
placed cells                   23,932     23,932     23,949     23,949
============================== ========== ========== ========== ==========

Release 1.3 at 8.333 ns: setup, hold and flat setup come from its release
build's layouts and extraction, timed with the constraints at 8.333 ns (section
Path classes), where hold was the same as at 9.6 ns; the figures that do not
depend on the period are repeated from 9.6 ns. Its power and IR drop at
8.333 ns come from ``signoff run --only parasitics,power,ir`` of
``area_est_120`` and ``chest_120`` on a scratch copy of the current sources
whose build folder held release 1.3's layouts (``release-7``). Since that
partition run was partial, the top's run counted no partition power by
itself; it was run again with ``[power] macro_mw.area_est = 7.3913``, the
partition's figure, in the scratch copy of ``chest_120.toml``, and gave
42.524 mW (12.959 mW without the partitions). Its shift-mode setup and flat
comb-port setup at 8.333 ns were not run.

The top's shift-mode removal slack from ``rst_n`` into the core reset
synchronizer is +0.084 ns at the fast corner, the smallest slack of the
release, through three held buffers; functional hold is +0.122 ns. Crossings
of the partition row boundaries west of the partitions (strip and corridor,
by the route guide) were 463, 557 and 567 from south to north in
``release-8``, against 514, 533 and 523 in release 1.3; the final layout's
are in section Corridor use.

Power
=====

Sign-off counts each partition copy in the top's workload power with the
power of the partition's own sign-off run. Until commit c5d18cd it took the
run that it found under ``build/signoff``, which was the 120 MHz run's
7.375 mW in both top runs, so the top's 104 MHz power read 40.90 mW with
the final layout (40.25 mW in ``release-8``). The top's configurations now
name the partition run of their own grade (``report`` under the partition's
``[[macro]]``), and the top reads 37.02 mW at 9.6 ns with each partition at
6.40 mW, against 36.96 mW in release 1.3, and 42.60 mW at 8.333 ns.

Other runs
==========

Run on the development tree of commit d9c22e7, outside the release build:

* ``make model``: the two Murphi models and their two bad variants, 4 of 4
  passed (the variants fail as they must).
* ``make prove-mutants``: mutant 97 proved equivalent at the pilot unit's
  outputs (23.6 s) and the visible change proved different (103.8 s), 169 s
  in all.
* The stricter copy of the kit's antenna deck (the specification's closing
  notes on antennas) on the top's GDS of the development build of 74480aa,
  whose DEF equals ``release-11``'s: no marker in its 31 rules, in 797 s.
* The kit's extra DRC rules, which sign-off leaves out of a release run of
  over 10,000 cells, ran in development sign-off runs of the same layouts
  (the top's ``--record`` runs of commit d9c22e7's layout, the partition's of
  ``release-8``'s): 862 rules, no marker at either level.

Not run: the stricter antenna deck on the partition alone, gate-level runs of
the cases outside sign-off, and a typical-corner timing report outside
sign-off. Neither level is filled, and density was not checked.

The sign-off excerpts of ``release-11`` are ``signoff_area_est.txt``,
``signoff_area_est_120.txt``, ``signoff_chest.txt`` and
``signoff_chest_120.txt``. ``pictures/area_est_final.png``,
``pictures/chest_final.png`` and ``pictures/chest_congestion.png`` are the
routed partition, the routed top and the top's global-route congestion as
``release-11`` draws them (byte for byte the pictures of the earlier builds
of the same layouts).
