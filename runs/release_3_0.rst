===========
Release 3.0
===========

Release 3.0 adds the two-area derivative ``chest2a`` beside the four-area
product: release 2.2's partition placed twice, unchanged, and a symbol buffer
of two 2048x64 SRAMs, at 104 MHz. ``chest`` and ``area_est`` keep their
function, targets and layouts. The figures below come from the development
build of the sources of add25e0 (``dev-add25e0``), whose sign-off runs
wrote ``signoff.csv`` for ``chest2a``, and the release build ``release-15``
of commit 2c9ad2d repeats them (section Release build).

Shared sources and chest's netlist
==================================

The crossbar, replay controller, intake and register bus take the number of
areas, the number of banks and the address width as parameters, and the
global registers the chip ID, each with ``chest``'s value as its default.
The replay trail stays three cycles whatever the number of areas (review
finding R61). ``chest2a``'s symbol buffer is a unit of its own
(``symbol_buffer_2048``): with the bank instances in a generate block,
``chest``'s four banks would be renamed (``u_buffer.gen_1024.gen_bank[0].
u_bank.u_macro`` for ``u_buffer.u_bank0.u_macro``), and its netlist would no
longer be release 2.2's. That was tried first and dropped for this reason.

``make compare-netlist-chest`` builds release 2.2's netlist of ``chest`` from
commit 889936a with that commit's own scripts and compares it with this
tree's, cell for cell with instance and net names::

    module chest: 4959 of 4959 instances, 5335 of 5335 ports and nets and 0 assigns equal
    compare_netlists: equal

Its bad cases, a renamed bank and one reset pin moved to another net, fail
with 2 and 1 differences. ``chest`` is therefore not a changed product, and
no proof of its RTL against release 2.2's was needed. Both levels' final
DEFs equal those of ``release-13`` byte for byte, and their sign-off figures
equal release 2.2's record.

Outline
=======

``scripts/floorplan/outline_two_area.py`` derives the outline from the
partition's abstract (1,508.16 by 801.36 um), the 2048x64 (784.48 by
626.70 um, turned R90), the synthesized top (2,828 cells, 75,753 um2), four
spare groups (900 um2) and 345 crossing nets:

====================== ========== ==============================================
part                   size (um)  set by
====================== ========== ==============================================
core margins           4.80       as ``chest``
bank column            626.70     the 2048x64 turned R90
halo                   15.00      as ``chest``
cell strip             90.30      76,653 / 0.52 / 1,632.96 = 90.27, in whole sites
corridor               52.80      431 tracks for 345 nets at 80%, less the 212
                                  of the halo and half the strip
partition column       1,508.16   the partition
east strip             15.36      at least 15 um, 32 sites
height                 1,640.52   2 x 801.36 + 30 in whole rows (432), and the
                                  margins
====================== ========== ==============================================

The die is 2,317.92 by 1,640.52 um, 3,802,594 um2 (width to height 1.413),
and sign-off's goal holds it at 3,802,595 um2. Each width is fixed or at its
bound, so no smaller rectangle keeps the column, the channel, the corridor
and 52%. A strip at 53% would be 1.70 um narrower, at the cost of the whole
tolerance. The pin edges do not bind (92 west, 120 east, 83 north).

Layout tries
============

Each try was judged at placement and at the global route of the placed
design. The crossing count is the number of nets between the two partition
rows by the row assignment's count; overflow is the global route's after
placement unless the row says otherwise.

==== ===================================================== ======== ========= ===================================================
try  change                                                crossing overflow  outcome
==== ===================================================== ======== ========= ===================================================
1    first outline, intake region at the tone pins in row  420      166       base; Metal4 held 139 of the edges, setup -0.50 ns
     1, ``chest``'s routing adjustments                                       at placement (bank reads before the tree)
2    ``chest``'s extra 15% Metal4 hold-back west of the    420      6         kept; routed with 16 edges in the router's own
     partitions removed                                                       route, DRC 0, setup +0.62, hold +0.10 (b45be06)
3    cells of the boundary band pushed twice as deep       n/a      13        dropped, demand up 6%
4    intake, replay control, bridge, registers and resets  886      10,764    dropped
     held in row 1
5    bridge alone held in row 1                            446      45        dropped
6    west pins 40 um further north                         n/a      8         dropped
7    soft blockage over the band in global placement       431      9         kept
8    Metal4 hold-back of 5%                                n/a      11        dropped
9    west pins 200 um further north                        n/a      21        dropped; the hot line followed the intake
                                                                              region's south edge
10   no intake region                                      381      1         dropped; the intake split between the rows and
                                                                              the replay control sat in row 0
11   as 10, intake and replay control held in row 1, also  738, 729 thousands dropped; row 1 beyond its room
     with the passes that carry chains
12   intake and replay region with a 25 um lane            496      47        dropped
13   the same region anchored at the band's edge           554      278       dropped
14   west pins, intake and replay control in row 0, held   340      0         kept; routed with no overflow and no violation
     there, no region, passes that carry chains                               (659914d)
15   four spare groups (1.03% of the placed cells without  340      0         kept (13edbc7); ``chest``'s Metal4 hold-back
     ties), the outline derived again for them                                tried again, 15 edges
16   clock pin beside the row boundary, branch aim 1.25 ns n/a      n/a       kept (215e32f); with aim 1.20 ns and the pin
                                                                              beside bank 0, bank 1 led by 0.984 ns after the
                                                                              tree
17   corridor edge on the site grid                        340      0         final (284eaed)
==== ===================================================== ======== ========= ===================================================

The plan put the intake and the replay control in one row, and row 1 was
tried first because the APB bridge is there. Holding them in row 1 with the
bridge overfilled that row's strip, and the row assignment then moved their
neighbours across the boundary (tries 4, 11 to 13). In row 0, beside the west
pins, 340 nets cross, and the route guide of the final layout counts 312. The
band of 40 um at the boundary is kept free of the intake and the replay
control. It still holds 34 of the top's cells: 21 repair buffers, 8 SRAM tie
cells, 2 read-data registers at bank 0's north pins, a clock buffer, an input
buffer and one gate.

.. image:: pictures/chest2a_final.png
   :alt: routed chest2a: bank column west, cell strip and corridor, two partitions
   :width: 480

.. image:: pictures/chest2a_congestion.png
   :alt: global-route demand of chest2a, highest in the strip beside the west pins
   :width: 480

Bank read and leads
===================

The 2048x64's clock-to-output at the slow corner is up to 9.58 ns with the
derate, so its data registers need the bank's clock to lead them by at least
0.56 to 0.64 ns; the window is 1.0 to 1.5 ns and the branches aim at 1.25 ns
(specification, section Bank read and clock lead). ``make sram-lead-cts`` and
``make sram-lead`` on ``chest2a``, slow corner (lead in ns, distance from
``A_DOUT`` in um):

========================== ======== ======== ========== ========= ====== ======
bank                       lead,    lead,    read setup input     A_DOUT fanout
                           tree     routed   slack      setup     um
========================== ======== ======== ========== ========= ====== ======
``u_buffer.u_bank0``       1.229    1.232    +0.739     +5.459    31.2   1
``u_buffer.u_bank1``       1.222    1.245    +0.736     +4.249    27.3   1
========================== ======== ======== ========== ========= ====== ======

At the fast corner the leads are 0.507 and 0.501 ns after the tree, and the
smallest input hold slack is +0.261 ns.

Netlist runs of the derivative's bench
======================================

The first sign-off of ``chest2a`` (on the layout of try 17) failed its
netlist runs with seeds 1 and 3 at cycle 20::

    ERROR cycle 20: comb0_sop, _symbol or _data not zero while comb0_valid is low
    ERROR cycle 20: comb1_sop, _symbol or _data not zero while comb1_valid is low

Sign-off simulates the partitions as RTL inside the top's netlist from random
start states. The core reset synchronizer of the netlist started at 0 with
those seeds, so the reset into the partitions never fell, and an RTL flop
with an asynchronous reset is cleared only on that edge: both east output
registers kept their random words. ``chest2a_tb`` now holds ``test_mode``
high from time 0 until both resets have fallen, so that the synchronizers
pass the port resets through. The same runs then passed at seeds 1 to 3, and
every netlist run of sign-off passes. The locked bench of ``chest`` has no
such step (tb/README.rst, section The two-area derivative).

Figures of chest2a
==================

Slack in ns, from sign-off unless named otherwise:

====================================== ==========
figure                                 ``chest2a``
====================================== ==========
setup, functional, slow                +0.736
setup, functional, typical             +3.637
setup, functional, fast                +3.938
setup, shift, slow                     +4.163
setup, shift, typical                  +6.530
setup, shift, fast                     +7.728
hold, functional, slow                 +0.302
hold, functional, typical              +0.165
hold, functional, fast                 +0.084
hold, shift, slow                      +0.283
hold, shift, typical                   +0.146
hold, shift, fast                      +0.076
flat timing, setup (own check)         +0.736
flat timing, hold, fast (own check)    +0.100
flat timing, ``comb*`` ports, setup    +3.063
clock skew                             0.122
port register skew                     0.066
port skew with scan ports (own check)  0.128
static IR drop (%)                     0.057
power, workload (mW)                   16.107
die area (um2)                         3,802,594
synthesized cells                      2,828
placed cells                           5,185
placed cell area (um2)                 110,660
starting utilization (%, own check)    51.66
corridor use, worst layer (%)          42 (Metal4)
strip use, worst layer (%)             60 (Metal4)
global-route overflow                  0
hold buffers (% of cell area)          1.36
spare cells                            68 in 4 groups (1.31%)
coverage, lines and branches (%)       98.2, 98.1
mutants, all and control (%)           86.7, 90.0
throughput (tones per 1,000 cycles)    2,000
====================================== ==========

The starting utilization counts the 900 um2 of spares in the strip's rows
(148,374 um2). Scan shift passes through all 12 chains (834 shifts), reset X
passes on the final netlists, and every netlist of the flow has 0 off-list
instances. The core reset reaches both partitions, with recovery +6.48 ns
at the slow corner and removal +0.54 ns at the fast corner.

Power
=====

``make power-report POWER_CONFIG=chest2a``, at 9.6 ns, each partition
counted with its own run's 4.459 mW:

=================================== ======
group                               mW
=================================== ======
SRAM reads                          0.644
SRAM writes                         0.379
SRAM idle                           0.347
clock up to the gates, root buffers 1.441
clock up to the gates, clock gates  0.008
clock after the gates, buffers      0.092
registers                           3.915
combinational logic                 0.360
leakage                             0.001
partitions (2 x 4.459)              8.919
total                               16.107
=================================== ======

Each bank reads 25,200 words and writes 12,600 in the workload, exactly what
the function needs, at 122.4 pJ a read and 155.4 pJ a write from the
2048x64's typical Liberty. These take 5.60 mW by the Liberty's energies,
which sign-off's duty weighting counts as 1.02 mW (README, section Open items
and known weaknesses). The top's own free-clock registers take 3.53 mW, the
same units as in ``chest``. The derivative has no power target.

Release build
=============

``release-14``, of commit 559a473, failed. ``make signoff`` laid out the two
tops with one make of two parallel jobs, the stock flow's own make inherited
them, and its floorplan rules are not safe under them::

    make[2]: *** No rule to make target '.../chest2a/base/2_1_floorplan.sdc', needed by '.../chest2a/base/2_floorplan.sdc'.  Stop.

The development build had found both layouts up to date, so it had not run
that step from scratch. Both tops' sign-offs then failed on missing layouts,
and the build was stopped. Commit 2c9ad2d makes each layout in a make of its
own, side by side; the two layouts so made in ``release-14``'s build folder
equal the development build's DEFs byte for byte.

``release-15`` is commit 2c9ad2d, built by ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make check-handoff``,
from a clean clone with an empty ``HOME`` and an empty build folder, in
41.9 minutes. All five configurations give SIGNOFF PASS with the release
bars, ``record`` and the goals included (``chest2a``'s die area, and the
power goals of the four-area product). Every own check passes: ``make
compare-netlist-chest`` (equal) with its bad cases, the outlines, spares,
corridor use, SRAM leads after the tree and after routing, scan shift, hold
buffers, floorplan, cell lists (0 off-list instances in every netlist),
reset trees, port clocks, flat timing of both tops, reset X on the final
netlists, and the hand-off views of both tops with their read-back, the GDS
and port-table checks and every bad case. ``make compare-pins`` against
release 1.3's views gives 421 and 226 pins with equal outlines. The DEFs of
``area_est`` and ``chest`` equal ``release-13``'s byte for byte and that of
``chest2a`` the development build's, and every figure above is the same in
both builds. The commits after 2c9ad2d change documents, report excerpts,
pictures, the runs table, the CI script and release 2.1's RTL patch of the
power proofs, and no input of a layout.

The first run of ``make test`` through ``.ci/run`` on a clean clone (of
f2ec494) failed at ``make prove-changes``: release 2.1's RTL patch, written
from the history on release 2.2's tree, no longer applied to the
parametrized units (``the patched tree's files differ from c9432bd's``).
``make release-2-1-patch`` wrote it again on this tree, and ``make
prove-changes`` and ``make equivalence-changes`` then passed (3 min 22 s,
every proof and bad case as before). ``make test`` through ``.ci/run`` on a
clean clone of ecdbbba, with an empty ``HOME``, then passed in 1,289 s,
against 1,046 s for release 2.2, with ``chest2a``'s function sign-off,
bench, netlist bench, trail cases and reset X added.

Not run
=======

* ``make prove-mutants``, ``make model`` and the stricter antenna deck were
  not run for this release; no input of theirs changed.
* ``make compare-slacks`` was not run on ``chest2a``.
* No 120 MHz grade of ``chest2a`` was laid out; the plan does not offer one.
