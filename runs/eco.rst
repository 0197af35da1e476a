===================
Release 1.1 ECO
===================

Release 1.1 changes the pilot unit's handling of ended bursts (Hyrax-CHEST
specification, sections Ended pilot bursts and Release 1.1 engineering change)
as a functional ECO on release 1.0's routed partition. The top keeps its own
layout and takes the new partition's views. The runs below were made on a
machine of 15 cores and 48 GB, with the flow on 8 threads and each sign-off
run on 8 (``-j 8``).

The change
==========

The RTL patch replaces the pilot unit's end control. Synthesis of the patched
RTL with release 1.0's settings gives 21,296 cells against 21,298 (the
specification's ECO bound is about 2%, or 425 cells), 3,076 flip-flops against
3,074, no new port and no new memory. The netlist match paired 3,065
registers, macros and clock gates by name and 13,626 of the 17,708 new gates
by structure or function. The patch that it wrote:

================================ ==========
item                             count
================================ ==========
registers removed                14
registers added                  16
gates added                      236
old gates reused with new inputs 493
pins of kept cells rewired       648
================================ ==========

The edit of the routed database then swept 250 gates and buffers that fed only
the removed logic, chained the 16 new flops after their nearest chained flops
and hung their clock pins on leaf nets of the existing tree. The repair added
no cell, and the kept cells were locked and held, so none was resized or
moved. The touched nets were routed again incrementally with no router
violation, and the antenna check found nothing.

.. image:: pictures/area_est_eco.png
   :alt: ECO partition, added cells red, places of removed cells yellow
   :width: 640

The added cells (red) lie in the channel between the two grid banks, where
the pilot unit sits, and at the registers east of it. The places of removed
cells are yellow.

Frozen figures and goals
========================

The goals were set in ``signoff/area_est_eco.toml`` before the first sign-off
run, from the ECO bound and not from any run: at most 425 cells added and 425
removed (2% of 21,298 synthesized cells), at most three signal nets rerouted
for each of those 850 cells (2,550), and no kept cell resized or moved. At the
top nothing may change. The ``[frozen]`` table holds the partition's pins,
pin order, outline, placement and clock tree against release 1.0's final DEF,
with the removed cells and the new registers as its only exceptions (written
by ``make eco-except`` from the ECO's reports), and the top's ports, netlist,
placement, clock tree, pins, outline and every layer of wires and vias.

============== =============== ========= ========= ====== ======
level          figure          goal      ``eco-2`` pass   frozen
============== =============== ========= ========= ====== ======
``area_est``   cells added     425       356       yes    6 of 6
``area_est``   cells removed   425       264       yes
``area_est``   cells resized   0         0         yes
``area_est``   cells moved     0         0         yes
``area_est``   nets rerouted   2,550     1,088     yes
``chest``      all five        0         0         yes    20 of 20
============== =============== ========= ========= ====== ======

Runs
====

``eco-1``. The first run of the whole ECO on a rebuilt release 1.0 database
reached a routed, equivalent layout, met timing at both corners and passed
the frozen checks and goals, but the bench failed in ``ends_short`` and
``ends_frame``: ``area 0 SNAPSHOT count 6, expected 5 (1 snapshot too many)``.
A trace of the pilot unit showed the cause. When a short pilot 10 ends behind
a good pilot 6 whose end came with ``tone_frame``, the count of later empty
snapshots was added to SNAPSHOT both with the good burst's snapshot in cycle
``e + 14`` and again when those empty snapshots were taken in ``e + 15``. The
RTL patch now adds that count only in the cycle that takes them. The
specification was right, and the model gives the same count.

``eco-2``. The ECO again from the fixed patch (commit 3188acc), with the bench
and cases as they stood before a1c1bd8, which later gave ``ends_short`` pilot
sums above 2^26 to catch one more mutant (``eco_cases.rst``). The layout does
not depend on the bench. ``signoff run`` gave SIGNOFF PASS for
``area_est_eco`` (30 checks passed, with ``--record``) and then for
``chest_eco`` (31 passed, its ``levels`` and ``lvs`` checks accepting the
partition on the same GDS), and ``make checks-eco`` passed:

.. code-block:: text

   SIGNOFF PASS area_est_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chest_eco: 31 passed; not applicable: rebuilt, faults, record

Before and after
================

Release 1.0's figures are those of its release run (``release-2`` in
``release.rst``), release 1.1's those of ``eco-2``. Slack is in ns with 5%
derates.

================================ =============== =============== =============== ===============
figure                           area_est 1.0    area_est 1.1    chest 1.0       chest 1.1
================================ =============== =============== =============== ===============
setup slack, slow, func          +1.533          +1.469          +0.974          +0.974
setup slack, slow, shift         +3.094          +2.976          +2.298          +2.298
hold slack, fast, func           +0.119          +0.116          +0.045          +0.045
hold slack, slow, func           +0.381          +0.368          +0.156          +0.156
placed cells                     24,016          24,108          9,850           9,850
cell area (um2)                  425,865         427,035         185,869         185,869
hold-buffer area                 0.19%           0.19%           1.31%           1.27%
clock skew (ns)                  0.071           0.145           0.199           0.199
port skew (ns)                   0.041           0.039           0.143           0.143
power, workload (mW)             6.20            6.23            36.0            36.1
static IR drop                   0.039%          0.039%          0.101%          0.101%
mutants caught, all and control  96.7%, 95.0%    96.7%, 75.0%    96.7%, 95.0%    93.3%, 90.0%
================================ =============== =============== =============== ===============

The partition's clock skew doubles because the new flops hang on leaf nets
chosen for room under the fanout limit, not for their delay, and the latest of
them is 0.07 ns later than any flop of release 1.0 (1.494 ns against
1.423 ns at the slow corner). The top's slack is that of release 1.0 to the
reported digits; how far each of the abstract's arcs moved was not compared.
Flat timing
across both levels gave +0.901 ns of setup at the slow corner and +0.021 ns of
hold at the fast corner, as in release 1.0. The top's hold-buffer share differs from release
1.0's recorded figure, although the top's layout is the same; the cause was
not looked into.

What was run and what was not
=============================

Every check of ``signoff run`` ran on both ECO configurations. The own checks
ran on the ECO's layouts (``make checks-eco``): the four-state reset
simulation of both final netlists, hold buffers, scan shift through every
chain of both levels, the outline, flat timing at two corners, the port clock
arrivals at three and the cell-list reports of the synthesized and final
netlists. The equivalence check proved the ECO's final netlist equal to the patched RTL in
both of its jobs. The held-cell check of the edit failed, as it must, on
release 1.0's database with one cell moved by a site (``make check-eco-bad``).
The ended-burst cases failed on release 1.0's RTL and passed on the patch
(``eco_cases.rst``).

In ``eco-2`` the mutants of the 1.1 draw left new survivors in the pilot
unit: ``good_wait[1]`` inverted, the ``idle`` term of ``ended`` inverted, the
window's ``burst_start | open`` held at 1 and ``power_sum_top[2]`` inverted in
the partition's draw, and ``|carry_valid`` held at 0 in the logic of
``ended`` in the top's. The cases of a1c1bd8 catch ``power_sum_top[2]``
(control 16 of 20 at the partition). The other four change nothing at the
ports by the reasons that the testbench description gives, which were argued
from the RTL and not proved. The Murphi models were not run, since the change does not
touch the link or the bridge that they model.
