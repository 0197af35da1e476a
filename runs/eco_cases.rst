=====================
Ended-burst cases
=====================

The four cases of release 1.1 (Testbench, the ``ends_`` runs) drive the pilot
sequences that release 1.0 cannot hold. Each is written by the patched case
generator (``python3 model/make_cases.py --est-bits 10 NAME`` in
``build/eco/src``) from the patched reference model, and the bench runs them
after both resets at their minimum length.

============== ===============================================================
case           sequences
============== ===============================================================
``ends_short`` a pilot 10 of three tones, a pilot 6 of one tone and a pilot
               10 of nine tones, each right after a good pilot, and a pilot
               10 of six tones in the next subframe right after a good pilot 6
``ends_three`` three single-tone pilots ending in three cycles in a row,
               single-tone pilots right behind good ones, and a good pilot 6
               with the single-tone pilots 10 of its subframe and of the next
               ending in the two cycles after it
``ends_frame`` a good pilot followed by single-tone pilots of the next
               subframe, and single-tone pilots 10 of up to four subframes
               ending 2, 3, 14 and 15 cycles after a good pilot 6, across
               the boundaries
``ends_read``  reads of the snapshot registers in the cycle of a commit and
               of each snapshot behind it
============== ===============================================================

Runs
====

``make bench-eco-on-1.0`` ran the four cases on release 1.0's RTL, and
``make bench-eco`` ran the twelve release runs and the four cases on the
patched RTL of commit 3188acc, with the bench and cases of a1c1bd8, each in
the four-state simulator and in Verilator. Every case fails on release 1.0 in
both simulators, at its first snapshot read after a lost end, and passes on
release 1.1:

============== ======================================================== ============== ==============
case           release 1.0, first error (both simulators)               1.1, four-     1.1, Verilator
                                                                        state
============== ======================================================== ============== ==============
``ends_short`` cycle 8369, read 118: SNAPSHOT count 0, expected 1       PASS, 3.6 s    PASS, 1.0 s
``ends_three`` cycle 8369, read 118: SNAPSHOT count 1, expected 2       PASS, 4.0 s    PASS, 0.8 s
``ends_frame`` cycle 13369, read 118: SNAPSHOT count 1, expected 2      PASS, 4.4 s    PASS, 1.2 s
``ends_read``  cycle 6294, read 118: SNAPSHOT count 1, expected 2       PASS, 5.0 s    PASS, 1.6 s
============== ======================================================== ============== ==============

Each error names the missed snapshot (``1 snapshot missed``). The twelve
release runs passed on the patched RTL in both simulators. Sign-off runs the
four cases inside its ``order`` run (``+test=order +ends``), since it allows
twelve runs, and that run passed in the ``eco-2`` sign-off of both levels, on
the RTL and on the synthesized and final netlists (``eco.rst``). The first
version of the RTL patch failed ``ends_short`` and ``ends_frame`` with one
snapshot too many, which ``eco.rst`` records under ``eco-1``.

Not run: the cases at other seeds than the bench's default, and the watchers
of ``make bench-watch`` on release 1.1.
