=======
Outline
=======

The first outline (2,163.28 by 3,461.25 um) signed off at both levels but left
the top at 15.0% starting utilization against the specification's 52%. Its
110 um strip and 130 um corridor made the die bound by its width, and 1:1.6
then gave the top 787,000 um2 of area open to cells for 117,751 um2 of them.
The revised outline lets the partition column set the height. Its sizes are
derived by ``scripts/floorplan/outline.py`` and explained in the
specification, section Floorplan. The figures below come from the commits
named in each table.

Before and after
================

Both layouts from synthesis of the RTL of commit 7f746ea. "Before" is the
sign-off of commit 29020b8 (partition) and ead3c00 (top), "after" the release
run of commit d8e3dc9 (``release.rst``), whose layouts equal those of try 6.

================================= ======================= =======================
figure                            before                  after
================================= ======================= =======================
partition                         1,545.12 x 790 um       1,508.16 x 801.36 um
partition starting utilization    53.8%                   54.8%
die                               2,163.28 x 3,461.25 um  2,064.82 x 3,303.72 um
die area                          7,487,728 um2           6,821,587 um2
west strip                        110 um                  68.70 um
corridor                          130 um                  111.20 um
top starting utilization          15.0%                   51.5%
corridor use, middle boundary     M2 43%, M4 56%,         M2 74%, M4 82%,
(global route)                    TM1 26%                 TM1 30%
strip use, middle boundary        M2 67%, M4 71%,         M2 77%, M4 83%,
                                  TM1 30%                 TM1 40%
global-route overflow (edges)     1 (Metal4, in the       18 (Metal2 13, Metal4
                                  strip)                  5)
top setup WNS, TNS (slow)         +1.423 ns, 0            +0.974 ns, 0
top hold (fast)                   +0.077 ns               +0.045 ns
top hold-buffer area              1.03%                   1.31%
partition hold-buffer area        0.09%                   0.19%
================================= ======================= =======================

Use is the count of nets whose global-route guide on a vertical layer spans
the boundary, over the layer's tracks in the region (``make usage-chest``).
The "before" use was read the same way from the first outline's route guide.

Attempts
========

Every attempt was judged at global route of the top, with the partition
routed and abstracted first. The outline check passed on each (the top at
51.5%, the partition at 54.0% and then 54.8%).

==== ============================================== ========== =================== ===================
try  change                                         overflow   corridor, middle    strip, middle
                                                    (edges)    M2 / M4 / TM1       M2 / M4 / TM1
==== ============================================== ========== =================== ===================
1    outline of the plan's revision: 210 rows,      8,554      62 / 94 / 40%       89 / 104 / 40%
     partition at 54%, 99.2 um corridor, west
     pins at mid-height
2    west pins beside partition row 1, and a        8,224      45 / 87 / 30%       78 / 97 / 40%
     Metal2 region adjustment in the corridor
3    no rows in the corridor, region adjustment     625        66 / 99 / 30%       75 / 93 / 35%
     taken out
4    Metal2 held back 15% outside the strip and     324        75 / 96 / 27%       52 / 89 / 35%
     30% in it
5    west pins spread over 720 um of row 1          214        77 / 99 / 27%       59 / 90 / 35%
6    partition at 54.8%, corridor 111.2 um          18         74 / 82 / 30%       77 / 83 / 40%
==== ============================================== ========== =================== ===================

Try 1. The congestion picture showed the corridor and the strip over capacity
from partition row 1 to row 2, and TopMetal1 over banks 1 and 2. 658 nets
crossed the middle boundary after global route, against 416 and 489 at the
others: the intake and replay logic gathered at the west pins at mid-height,
so its own nets crossed the middle boundary on the tracks that the crossbar,
intake and register buses need there.

Try 2. With the pins beside the middle of row 1 the overflow moved with the
logic into row 1. The corridor's region adjustment, meant to give Metal2 back
where no cell needs pin access, is applied on top of the layer's adjustment,
so it took capacity away (Metal2 resource 138,398 to 125,958) and was
dropped.

Try 3. The corridor's Metal1 rails fed nothing, but the grid placed a via
stack at each rail under every TopMetal1 strap, which blocks the Metal2 and
Metal4 tracks below the strap over the whole height. With the corridor's rows
cut away there are no rails and no stacks. The global router's capacity grew
by 14,083 tracks summed over gcell edges on Metal4 and 8,723 on Metal2 (from
try 1).

Try 4. The global setting held 30% of Metal2 back everywhere for pin access.
It is now 15%, with a region adjustment over the strip bringing the strip back
to 30%, which gave the corridor 30 more Metal2 tracks at each boundary.

Try 5. The overflow left was vertical, in the strip at the west pins, where
the intake packed densest. Spreading the pins over most of row 1 spread the
logic.

Try 6. The corridor's Metal4 was still full at the middle boundary. The
partition's width was set for 54.8% instead of 54%, inside the 1-point
tolerance, which gave the corridor 12 um. The remaining 18 edges were routed
without a violation by the detailed router, and the route met timing (setup
+1.20 ns at the slow corner, hold +0.05 ns at the fast corner on the flow's
extraction). Its congestion picture is ``pictures/chest_congestion.png``
(south at the top).

Partition extraction
====================

The partition's flow now extracts with the kit's via resistances (20 ohms on
Via1 to Via4), as sign-off and the top do. Both runs below are the partition
on the revised outline at 54% (before the move to 54.8%), from the flow's own
routed timing:

============================= ==================== ====================
figure                        platform's vias      kit's vias
============================= ==================== ====================
setup, slow                   +1.88 ns             +1.81 ns
hold, fast                    +0.09 ns             +0.10 ns
slew slack, slow              +0.28 ns (SRAM       +0.35 ns (SRAM
                              ``A_ADDR[6]``)       ``A_DIN[35]``)
slew slack, fast              +0.25 ns             +0.27 ns
============================= ==================== ====================

With the higher resistance the repair buffered the long nets to the banks
differently, and the worst slew moved from an address pin to a data pin with
more margin.
