===========
Release 1.1
===========

Release 1.1 is release 1.0's layout with the ECO of the partition's pilot
unit (``eco.rst``), built and signed off from a clean checkout on a machine of
15 cores and 48 GB, with the flow on 8 threads and each sign-off run on 8.

Run
===

``release-3``. On a clean checkout of commit 0f3b76b beside the locked
limits, with an empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from the RTL to GDS, signed off
both of its levels, ran the own checks on its layouts, made the ECO on its
routed partition and the top's stage on its routed top, signed off both ECO
configurations, ran the own checks on the ECO's layouts, and wrote and read
back release 1.1's hand-off views. Every sign-off run took the release bars,
so the ECO configurations had ``signoff run --release`` in the same build.
While release 1.0 was being signed off, the checkout was moved to commit
b28849f, which adds only the top ECO configuration's rows to
``signoff.csv``, so that its ``record`` check could compare them.

``make signoff`` exited 0 after 106 minutes. The verdict lines:

.. code-block:: text

   SIGNOFF PASS area_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chest: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS area_est_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS chest_eco: 32 passed; not applicable: rebuilt, faults

The ECO configurations passed their frozen tables (6 of 6 items at the
partition, 20 of 20 at the top), their goals (356 cells added, 264 removed,
none resized or moved, 1,088 nets rerouted at the partition, nothing changed
at the top) and ``record`` against ``signoff.csv``. Every own check passed on
both releases: the four-state reset simulation, hold buffers (0.19% and
1.27% on release 1.1), scan shift through every chain, the outline, flat
timing at two corners and the port clock arrivals at three, the cell-list
reports with no off-list instance, and the ECO's held-cell check on its bad
input. The equivalence check proved the ECO's final netlist equal to the patched RTL in
both jobs. The hand-off views of release 1.1 were written and read back: the
LEF's pins, the Liberty of each corner against full timing, and all twelve
self-contained constraint files, which gave every port the slack of the
project's constraints. The read-back failed, as it must, on a moved pin, a
late arc, a late input delay and a file that sources the sign-off command's SDC helper. The
manifest names commit b28849f with a clean tree. Later commits change only
documents and the bench description inside ``eco/tb.patch``.

The figures are those of ``eco-2`` (``eco.rst``) but for the partition's
control mutants, which the cases of a1c1bd8 catch at 80% (16 of 20).
Excerpts of the ECO reports are in ``signoff_area_est_eco.txt`` and
``signoff_chest_eco.txt``.

The DEF of the ECO partition is the same, but for its header line, as in
``eco-2`` (``eco.rst``), and so is release 1.0's partition against the
development build, so the flow and the ECO repeat exactly.

What was run and what was not
=============================

Every check of ``signoff run`` ran on all four configurations with the release
bars. The own checks ran on both releases' layouts, the floorplan checks on
release 1.0's. The Murphi models were not run, since neither release changes
the link or the bridge that they model. The watchers of ``make bench-watch``
ran only in ``make test``, on release 1.0. Neither level is filled, and
density was not checked.
