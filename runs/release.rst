===========
Release 1.0
===========

Release 1.0 is the revised outline of both levels, built and signed off from
clean checkouts on a machine of 15 cores and 48 GB. The flow ran on 8 threads
and each sign-off run on 8 (``-j 8``), one run at a time.

Runs
====

``record-1``. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 8ffeab4, with an empty build folder, wrote the figures of both levels
to ``signoff.csv`` (committed as 75b0982). Both levels gave SIGNOFF PASS, in
29 minutes in all. Of the own checks only the floorplan check of the top
failed, because it still held the corridor to the first outline's 120 um
instead of the derived 111.2 um. That limit was corrected in 2e3ea85.

``release-1``. On a clean checkout of commit a142a96 beside the locked
limits, with an empty build folder and an empty ``HOME``, ``make signoff``
(27 minutes), ``signoff run --release`` at both levels and ``make handoff``
all passed. A review of the revised floorplan then added the checks of R19 to
R25 (design review), so the release was built once more.

``release-2``. The release build. On a clean checkout of commit d8e3dc9
beside the locked limits, with an empty build folder and an empty ``HOME``,
while ``make test`` ran on another clean checkout:

=================================================== ======== ==========
step                                                result   time
=================================================== ======== ==========
``make signoff``: both levels to GDS, sign-off, own exit 0   32 minutes
checks, hand-off views and their read-back
``signoff run signoff/area_est.toml --release``     exit 0   8 minutes
``signoff run signoff/chest.toml --release``        exit 0   16 minutes
``make handoff``                                    exit 0   37 s
=================================================== ======== ==========

The verdict lines:

.. code-block:: text

   make signoff:        SIGNOFF PASS area_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff:        SIGNOFF PASS chest: 31 passed; not applicable: frozen, rebuilt, faults
   --release, area_est: SIGNOFF PASS area_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release, chest:    SIGNOFF PASS chest: 31 passed; not applicable: frozen, rebuilt, faults

The ``lock`` check compared the limits with the locked copies, and ``record``
held every main figure within 2% of ``signoff.csv``. The DEF of both levels
was the same as in ``record-1`` and ``release-1``. Every own check passed,
the corridor's use (83% in the strip, 82% in the corridor, limit 85%) and the
floorplan check on a corridor moved over the strip among them. The manifest
names commit d8e3dc9 with a clean tree. Later commits change only documents.

``make test``, the command of continuous integration, passed on a clean
checkout of d8e3dc9 with an empty ``HOME`` in 11 minutes (10 minutes on
a142a96).

Figures
=======

================================ ================== ==================
figure                           area_est           chest
================================ ================== ==================
die                              1,508.16 x 801.36  2,064.82 x 3,303.72
                                 um                 um
die area (goal)                  1,208,579 um2      6,821,587 um2
                                 (1,235,000)        (6,850,000)
starting utilization             54.8%              51.5%
setup slack, slow, func          +1.533 ns          +0.974 ns
setup slack, slow, shift         +3.094 ns          +2.298 ns
hold slack, fast, func           +0.119 ns          +0.045 ns
hold slack, slow, func           +0.381 ns          +0.156 ns
placed cells, cell area          24,016,            9,850,
                                 425,865 um2        185,869 um2
cells of all levels                                 87,859
router violations, DRC markers   0, 0               0, 0
power (workload)                 6.20 mW            36.0 mW
static IR drop                   0.039%             0.101%
clock skew, port skew            0.071 ns,          0.199 ns,
                                 0.041 ns           0.143 ns
lines, branches covered          98.7%, 97.4%       98.2%, 97.8%
mutants caught (all, control)    96.7%, 95.0%       96.7%, 95.0%
hold-buffer area                 0.19%              1.31%
================================ ================== ==================

Flat timing across both levels gave +0.901 ns of setup slack at the slow
corner and +0.021 ns of hold at the fast corner, the ``comb*`` ports +2.353 ns.
The top's hold slack in flat timing is 24 ps below its own sign-off's, which
reads the partition through its Liberty view. The stricter copy of the kit's
antenna deck (the partitions' pins are not seen by the kit's own) ran in
KLayout on the top's merged GDS of ``record-1`` in 8.5 minutes and reported no
marker in any of its Ant rules. The release build's DEF is the same.

What was run and what was not
=============================

Every check of ``signoff run`` ran at both levels, the release bars included.
The own checks ran on the final layouts: the four-state reset simulation of
the RTL and of both final netlists, hold buffers, scan shift through all 20
chains, the outline, flat timing at two corners, the port clock arrivals at
three, the floorplan checks, the cell-list reports of every netlist and the
read-back of the hand-off views. The Murphi models (``make model``) were not
run in this release; they do not read the layout and last passed on the RTL
of the freeze. The watchers (``make bench-watch``) ran in ``make test``, not in
``make signoff``. Neither level is filled, and density was not checked, as
sign-off notes for both.
