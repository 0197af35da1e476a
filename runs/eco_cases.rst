=================
Ended-burst cases
=================

The four cases of release 1.1 (Testbench, the ``ends_`` runs) drive the pilot
sequences that release 1.0 cannot hold. Each is written by the patched case
generator (``python3 model/make_cases.py --est-bits 10 NAME`` in
``build/eco/src``) from the patched reference model, and the bench runs them
after both resets at their minimum length. The runs below were made on the
working tree of the ECO patches as committed in a1c1bd8, with at most 6 cores in use
beside the ECO's layout runs.

Cases
=====

Generated again from the patched copy into an empty folder (``--out DIR``, 57
s), all thirteen cases equal the files of the patch, the nine of release 1.0
among them. The model's list of ends, frames and snapshots shows these
sequences, with ``e`` the cycle of a good burst's end on the link:

============== ===============================================================
case           sequences
============== ===============================================================
``ends_short`` pilot 10 of 3 tones ending in ``e + 3`` behind a good pilot 6,
               pilot 6 of 1 tone in ``e + 1`` behind a good pilot 2, pilot 10
               of 9 tones in ``e + 9`` behind a good pilot 2, and the next
               subframe's pilot 10 of 6 tones in ``e + 6`` behind a good pilot
               6, whose frame comes in ``e``; then pilots whose power sums pass
               2^26 (79 to 85 million a burst)
``ends_three`` single-tone pilots 2, 6 and 10 ending in three cycles in a row;
               a good pilot 2 with single-tone pilots 6 and 10 in ``e + 1``
               and ``e + 2``; a good pilot 6 with pilot 10 in ``e + 1``, the
               next frame in ``e + 2`` and pilots 2 and 6 in ``e + 3`` and
               ``e + 5``; a good pilot 6 with the single-tone pilots 10 of its
               subframe and of the next in ``e + 1`` and ``e + 2``
``ends_frame`` single-tone pilots 2, 6 and 10 of the next subframe in ``e + 1``
               to ``e + 3`` behind a good pilot 10, and pilots 2 and 10 behind
               a good pilot 6; pilot-10 ends of four subframes in ``e + 2``,
               ``e + 3``, ``e + 14`` and ``e + 15`` behind one good pilot 6;
               a frame in ``e + 14`` and one in ``e + 15`` behind a good pilot 2
``ends_read``  twelve good pilots 10, each with the next subframe's
               single-tone pilot 10 in ``e + 1`` and a read of ``SYMBOLS``,
               ``SNAPSHOT``, ``POWER`` or ``NOISE`` started 7 to 13 cycles
               after it
============== ===============================================================

The read cycles of ``ends_read`` were taken with a monitor bound into the area
registers in a build outside the project. Counted from the commit at the
partition, the twelve first reads sample the registers in cycles -2 to +6: a
``SYMBOLS`` read in the cycle of the commit, ``SNAPSHOT`` and ``NOISE`` reads
in the cycles of both snapshots (+4 and +5) and a ``POWER`` read in the good
burst's snapshot cycle. Such a read is compared under the model's mask, and
the case then reads every snapshot register in full.

Runs
====

========================== ===================================================== ======
command                    runs                                                  time
========================== ===================================================== ======
``make bench-eco``         twelve release runs and four ``ends_`` runs on        3:39
                           release 1.1, both simulators
``make bench-eco-on-1.0``  four ``ends_`` runs on release 1.0's RTL, both        1:31
                           simulators
``make bench-eco-on-1.0``  bad input, with ``ECO_CASE_RUNS="edges ends_short"``  1:42
                           and ``ECO_BENCH_DIR=build/eco_cases/bad``: ``edges``
                           passes on release 1.0
========================== ===================================================== ======

``make bench-eco`` and ``make bench-eco-on-1.0`` exited 0. With ``edges``
among its runs the second exited 2 and named ``edges`` as passing, since it
passes only when every run fails with a missed snapshot or commit as its first
error. The twelve release runs passed on release 1.1 in both simulators.

============== ================================================================ ========== ==========
case           release 1.0, first error (both simulators)                       1.1, four- 1.1,
                                                                                state      Verilator
============== ================================================================ ========== ==========
``ends_short`` event 13: read 118: expected 00010021 under mask ffffffff, got   pass,      pass,
               00000000: area 0 SNAPSHOT count 0, expected 1 (1 snapshot        2.70 s     0.68 s
               missed), last snapshot of subframe 0 and good count 0, expected
               1 and 2
``ends_three`` event 33: read 118: expected 00020012 under mask ffffffff, got   pass,      pass,
               00010001: area 0 SNAPSHOT count 1, expected 2 (1 snapshot        2.58 s     0.82 s
               missed), last snapshot of subframe 1 and good count 0, expected
               2 and 1
``ends_frame`` event 13: read 118: expected 00020002 under mask ffffffff, got   pass,      pass,
               00010031: area 0 SNAPSHOT count 1, expected 2 (1 snapshot        2.73 s     1.10 s
               missed), last snapshot of subframe 1 and good count 3, expected
               2 and 0
``ends_read``  event 14: read 118: expected 00020001 under mask ffffffff, got   pass,      pass,
               00010010: area 0 SNAPSHOT count 1, expected 2 (1 snapshot        4.45 s     1.10 s
               missed), last snapshot of subframe 0 and good count 1, expected
               1 and 0
============== ================================================================ ========== ==========

On the first RTL patch, before commit 3188acc, all four cases failed in both
simulators with one snapshot too many, for example in ``ends_read``:

.. code-block:: text

   ERROR cycle 6294: event 14: read 118: expected 00020001 under mask ffffffff, got 00030001: area 0 SNAPSHOT count 3, expected 2 (1 snapshot too many)

The shortest failing sequence is a good pilot 10 with the next subframe's
single-tone pilot 10 right behind it. ``snapshot_number`` added the count of
later pilot-10 ends in every snapshot cycle, so the good burst's snapshot in
``e + 14`` counted them and the empty snapshots in ``e + 15`` counted them
again. ``ends_short`` and ``ends_three`` failed only in their blocks at a
subframe boundary. The fix in 3188acc adds the count only with ``later_now``,
and the cases pass with it (``eco.rst``, ``eco-1``).

Sign-off of the RTL and bench
=============================

``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants
-j 6 --out build/signoff/<level>.function``, one at a time:

================ ============================= ================ ================ ======
level            verdict                       all mutants      control mutants  time
================ ============================= ================ ================ ======
``area_est``     PARTIAL, all five passed      29 of 30         19 of 20         7:20
``area_est_eco`` PARTIAL, all five passed      29 of 30         16 of 20         5:45
``chest_eco``    PARTIAL, all five passed      28 of 30         18 of 20         7:26
================ ============================= ================ ================ ======

On the first RTL patch both ECO levels failed ``bench`` in ``order +ends``,
and ``coverage`` and ``mutants`` stopped with an error, since a run failed with
no mutant on (1:15 and 1:36).

=============== ================================== =======================================
level           release 1.0 survivors              release 1.1 survivors
=============== ================================== =======================================
``area_est``    8 ``u_pilot.window`` stuck at 1;   8 and 108, the same two;
                109 ``start_delay[2]`` inverted    96 ``burst_start | open`` stuck at 1 in
                in ``issue_late_odd``              the window; 97 ``good_wait[1]``
                                                   inverted; 106 the first terms of
                                                   ``idle`` inverted in ``ended``
``chest``       10 ``test_mode`` inverted in       10 and 94, the same two;
                ``u_area0``'s reset synchronizer;  13 ``sample_symbol`` never reset;
                94 ``replay_start`` inverted in    99 ``|carry_valid`` stuck at 0 in
                ``start_symbol``                   ``ended``
=============== ================================== =======================================

The release 1.0 survivors are those of the testbench description, and its
``area_est`` run above gave them again. ``power_sum_top[2]`` inverted (104)
survived the cases until the last subframe of ``ends_short`` was given pilot
sums above 2^26, and is caught by ``order +ends`` now. Release 1.0 caught the
same mutant (its 107) in ``edges`` without such sums, because its commit time
varies. Survivors 96, 97, 106 and 99 change nothing at the ports, and the
testbench description gives the reason for each. Mutant 13 is in logic that
release 1.1 does not change. A run of the same draw on a copy of the RTL
proved it equivalent, and in these runs the proof ran past its time.

``make test`` adds ``function-area_est_eco`` and ``function-chest_eco``, which
took 5:45 and 7:26 here on 6 cores, to release 1.0's two runs (7:20 for
``area_est``). Release 1.0's ``make test`` took 11 minutes, so the two runs
take it past the 20-minute aim unless they get more cores or run side by side.
On a loaded machine the bench reported 40 s for its runs, its own bound for
gate and mutant runs.

Not run
=======

The cases at seeds other than the bench's default, the watchers of ``make
bench-watch`` on release 1.1, gate-level runs of the cases outside sign-off,
and release 1.0's ``chest`` function run.
