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

LEADS_TABLE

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

RELEASE_BUILD
