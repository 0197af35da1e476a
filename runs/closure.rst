===================================
Clock trees, routing and sign-off
===================================

This record covers the first outline (2,163.28 by 3,461.25 um). The revised
outline is recorded in ``outline.rst`` and its sign-off in ``release.rst``.

Both levels were taken from placement to GDS (``make final-area_est``,
``make abstract-area_est``, ``make final-chest``, 8 threads, about a minute a
level) and signed off with the whole ``signoff run``.

SRAM clocks
===========

Without intervention the tree builder balances the SRAM clock pins with the
registers, and the banks' input hold (up to 1.05 ns at the slow corner) would
need hundreds of hold buffers (R5 of the design review). The SRAM clock pins
are held out of the tree and driven by early branches, tuned to lead their
registers by about 0.8 ns. Arrivals at the slow corner, from the flow's own
extraction of the final databases:

========= ============================== ========= ============= ========
level     SRAM                           SRAM pin  register mean lead
========= ============================== ========= ============= ========
area_est  both grid banks                0.574 ns  1.36 ns       0.79 ns
chest     bank 0 to bank 3               1.21 to   2.06 to       0.81 to
                                         1.27 ns   2.08 ns       0.85 ns
========= ============================== ========= ============= ========

Hold repair then took 0.09% of the partition's cell area and 1.03% of the
top's (``make check-hold_buffers``, limit 8%).

Findings
========

* With the RTL of commit 7f746ea the branch of a grid bank became a single
  stage driven straight from the clock port, and the lead tuning stopped on a
  net without a driving cell. The tuning now leaves such a branch alone, and a
  branch whose net the tree builder replaced starts at the clock port.
* The first full sign-off of the top failed on slew: 5 pins over 2.507 ns at
  the slow corner (worst 2.798 ns) and one bank data pin over the SRAM's
  0.38 ns limit at the fast corner (0.503 ns). The platform's RC script gives
  Via1 to Via4 2 ohm where the kit's LEF and sign-off use 20 ohm, so the
  flow read 2 to 2.5 mm nets with nearly 300 vias at a quarter of their
  resistance (one read 1,514 ohm against 6,314), and it repaired slew only at
  global route. The top now extracts with the kit's via values and repairs
  slew and capacitance after routing with a 20% margin: the electrical group
  went from 13 of 19 items to 19 of 19, setup and hold stayed met, and the
  hold buffers rose from 0.97% to 1.03%. The partition passed sign-off with
  the platform's values and was not rebuilt.

Sign-off of the partition
=========================

``signoff run signoff/area_est.toml`` gave SIGNOFF PASS on the tree of commit
29020b8 (excerpt in ``signoff_area_est.txt``, figures in ``signoff.csv``):

================================ =================
figure                           value
================================ =================
setup slack, slow, func          +1.914 ns
hold slack, fast, func           +0.120 ns
setup slack, slow, shift         +3.205 ns
placed cells, cell area          23,893, 423,677 um2
router violations, DRC markers   0, 0
power (workload)                 6.32 mW
static IR drop                   0.025%
lines, branches covered          98.7%, 97.4%
mutants caught (all, control)    96.7%, 95.0%
================================ =================

The drop is fed at the partition's TopMetal1 supply pins, as sign-off does for
a block, so it does not include the top's share.

Sign-off of the top
===================

After the slew repair, ``signoff run signoff/chest.toml`` gave SIGNOFF PASS,
the ``levels`` check included, on the same partition GDS and RTL (excerpt in
``signoff_chest.txt``):

================================ =================
figure                           value
================================ =================
setup slack, slow, func          +1.423 ns
hold slack, fast, func           +0.077 ns
hold slack, slow, func           +0.131 ns
setup slack, slow, shift         +1.020 ns
placed cells, cell area          9,612, 178,813 um2
cells of all levels              87,859
router violations, DRC markers   0, 0
power (workload)                 35.8 mW
static IR drop                   0.035%
clock skew, port skew            0.128 ns, 0.044 ns
lines, branches covered          98.2%, 97.8%
mutants caught (all, control)    96.7%, 95.0%
================================ =================

The top's drop is fed over all its top straps, sign-off's default, since the
chip's bumps are not known to the block; it is an estimate of the top's share
and not of the chip's. Flat timing across both levels (``make
check-flat_timing``, the partitions' parasitics read by instance) gave +1.387 ns
of setup slack at the slow corner and +0.053 ns of hold slack at the fast
corner, 24 to 36 ps worse than the top's own sign-off; the ``comb*`` ports
kept +2.697 ns of setup slack.

From a clean checkout
=====================

``make signoff`` in a fresh clone of commit 7d8eb7c, with an empty build
folder, rebuilt both levels from the RTL and gave SIGNOFF PASS for
``area_est`` (29 checks passed) and ``chest`` (31 passed), the ``record``
check included, so the figures came within 2% of ``signoff.csv``. Of the own
checks only the top's starting utilization failed, as listed; flat timing, the
floorplan checks, scan shift, hold buffers, the cell lists and the four-state
reset simulation on the final netlists passed. The whole run took about 27
minutes on 6 to 8 threads.

Antennas at the partitions' pins
================================

The partition's abstract carries no antenna values, so the top protects each
partition input and each gate that a partition drives with an antenna diode
(938 at the top). The stricter copy of the kit's antenna deck that the
sign-off notes give for a partition's pins on IHP was run by KLayout on the
top's merged GDS of the ``signoff-3`` layout: it ran in about 7 minutes and
reported no marker in any of its Ant rules.
