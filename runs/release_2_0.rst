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
partitions. With the read-data registers beside the banks, the upper
boundary is crossed by 734 nets west of the partitions against 650 in
release 1.3, and the strip's Metal2 carries 119 nets on 143 tracks there
(83%), against the sizing rule's 80%. The corridor's Metal4 carries 186 of
231 (81%) at the middle boundary.

===== ============================================================ ===========
try   change (at global route)                                     worst use
===== ============================================================ ===========
c1    each area's entry registers held across the corridor from    85%
      its partition's pins, in two columns
c2    Metal4 west of the partitions cut by 20% instead of 15%,     86%
      Metal2 there by a further 10%
c3    c1, with each area's select logic in a region beside its     91%
      entry registers
c4    Metal2's pin-access reserve only where the top has cells,    85%
      not in the corridor
===== ============================================================ ===========

Each try moved the excess between layers or regions without lowering it. At
the upper boundary the vertical layers of the strip and corridor have 801
tracks and carry 614 nets, 77% on average, so the rule can only be met with
fewer crossings, not with another balance. None of the tries is kept, and
the miss stands in ``signoff/pending`` (``corridor_usage``).

Release build
=============

``release-8`` is commit b94c383 built from a clean clone with an empty
``HOME`` and an empty build folder: ``make signoff SIGNOFF_FLAGS=--release``
in 2,246 s, then ``make handoff`` and ``make check-handoff`` in the same
clone (92 s, both passed). It gave SIGNOFF PASS for ``area_est`` and
``area_est_120`` (30 checks each) and for ``chest`` and ``chest_120`` (31
each), the ``record`` check included. Every own check passed but ``make
usage-chest``, whose miss stands in ``signoff/pending``: the SRAM leads after
the tree and after routing with the bad case, scan shift, reset X on the
netlists, hold buffers, outline, the floorplan checks and their bad cases,
the spare reports, the reset tree, flat timing at both grades, port clocks,
the cell lists, the hand-off read-back with its bad cases (48 constraint
files among the views) and ``make compare-pins`` against release 1.3 (421 and
226 pins, equal). Both final DEFs equal the development build's byte for
byte, so every figure here and in the README is the same in both builds.
``make test`` passed through ``.ci/run`` on a clean clone of ff90b74 in
1,191 s, side by side with the release build; the commits after it change
only ``make signoff``.

No RTL change was made: the RTL is release 1.3's, and every path at
8.333 ns closed in placement, the clock tree and repair.

The top (release 1.3's figures are ``chest_eco``'s in ``release-7``; slack,
skew and IR drop as in the README):

============================== ============ ============ ============
figure                         1.3, 9.6 ns  2.0, 9.6 ns  2.0, 8.333  
============================== ============ ============ ============
setup, functional, slow        +0.428       +1.826       +0.559      
setup, functional, fast        +3.944       +3.846       +2.579      
setup, shift, slow             +1.993       +2.570       +1.303      
setup, shift, fast             +6.698       +6.997       +5.730      
hold, functional, slow         +0.247       +0.338       +0.338      
hold, functional, fast         +0.089       +0.093       +0.093      
hold, shift, slow              +0.247       +0.130       +0.130      
hold, shift, fast              +0.065       +0.011       +0.011      
clock skew                     0.258        0.134        0.134       
port register skew             0.070        0.062        0.062       
static IR drop (%)             0.103        0.076        0.087       
power, workload (mW)           36.956       40.252       41.847      
cell area (um2)                186,727      181,816      181,816     
flat setup, slow               +0.428       +1.825       +0.558      
flat hold, fast                +0.088       +0.093       +0.093      
flat comb ports, setup         +2.879       +2.741       +1.474      
hold buffers (% of cell area)  3.28         1.54         1.54        
starting utilization (%)       52.09        52.20        52.20       
placed cells                   10,429       9,927        9,927       
============================== ============ ============ ============

The partition:

============================== ============ ============ ============
figure                         1.3, 9.6 ns  2.0, 9.6 ns  2.0, 8.333  
============================== ============ ============ ============
setup, functional, slow        +1.499       +2.219       +0.952      
setup, functional, fast        +3.834       +3.774       +2.507      
setup, shift, slow             +2.288       +1.668       +0.401      
setup, shift, fast             +6.669       +6.423       +5.156      
hold, functional, slow         +0.323       +0.317       +0.317      
hold, functional, fast         +0.078       +0.091       +0.091      
hold, shift, slow              +0.324       +0.317       +0.317      
hold, shift, fast              +0.078       +0.091       +0.091      
clock skew                     0.068        0.073        0.073       
port register skew             0.043        0.047        0.047       
static IR drop (%)             0.047        0.037        0.042       
power, workload (mW)           6.418        6.404        7.375       
cell area (um2)                426,061      424,778      424,778     
hold buffers (% of cell area)  0.18         0.22         0.22        
starting utilization (%)       54.98        54.98        54.98       
placed cells                   23,932       23,949       23,949      
============================== ============ ============ ============

Release 1.3 at 8.333 ns, from its release build's layouts and extraction
(section Path classes): setup -0.839 ns at the top and +0.232 ns in the
partition at the slow corner, +2.677 and +2.567 ns at the fast corner; hold
is the same as at 9.6 ns; flat setup -0.839 ns. Its power and IR drop at
8.333 ns were not run.

The top's power at 9.6 ns rose from 36.96 to 40.25 mW although its own
cells' power fell (clock 3.05 to 2.55 mW). Sign-off counts each partition
with the power of its own sign-off run, and both top runs took the
120 MHz run's 7.375 mW for each ``area_est``, against 6.42 mW in release
1.3. With the partition's 104 MHz figure of 6.40 mW the top would read about
36.4 mW at 9.6 ns. The partitions are counted the same way at 8.333 ns, where
the figure is right.

The top's shift-mode removal slack from ``rst_n`` into the core reset
synchronizer is +0.011 ns at the fast corner, the smallest slack of the
release; functional hold is +0.093 ns. Crossings of the partition row
boundaries west of the partitions (strip and corridor, by the route guide)
are 463, 557 and 567 from south to north, against 514, 533 and 523 in
release 1.3.

Not run: the stricter antenna deck, the Murphi models, ``make
prove-mutants``, and power or IR drop of release 1.3 at 8.333 ns. The kit's
extra DRC decks ran inside sign-off's ``drc`` check at both levels.

The sign-off excerpts of ``release-8`` are ``signoff_area_est.txt``,
``signoff_area_est_120.txt``, ``signoff_chest.txt`` and
``signoff_chest_120.txt``. ``pictures/chest_final.png`` and
``pictures/area_est_final.png`` are its routed layouts, and
``pictures/chest_congestion.png`` the top's global-route congestion, written
from the same build by ``flow/congestion_picture.py``, since ``make
usage-chest`` stops before the picture when the use check fails.
