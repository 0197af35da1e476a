=================
Release 1.3 cases
=================

Release 1.3 adds flag ``off`` (``STATUS`` bit 5), which a burst sets when its
``fft_sop`` comes while ``CTRL.enable`` is clear, and reads ``ID`` as
0x4348_0002 (Hyrax-CHEST specification, section Flags and counters, and
Hyrax-CHEST interface, section Global registers). The burst is still dropped
and counted in ``BURSTS[31:16]``. The RTL, model, testbench and case changes
are the patches of ``eco/`` as committed in caba247 and d7f2e39, and ``make
eco-source`` applies them to a copy in ``build/eco/src``. The runs below used
at most 6 threads beside other jobs, so their times vary by about a fifth.

RTL change
==========

======================== =========================================================
file                     change
======================== =========================================================
``intake.sv``            output ``flag_off``, loaded in the event register block
                         with ``rule_start & ~enable`` and reset to 0
``global_registers.sv``  ``CHIP_ID`` 0x4348_0002, ``access_wdata``, ``flags``,
                         ``flag_set`` and ``flag_clear`` 6 bits wide, with
                         ``flag_off`` on top of ``flag_set``, and ``STATUS`` read
                         as ``{22'd0, replay_busy, burst_open, 2'd0, flags}``
``chest.sv``             ``flag_off`` from ``u_intake`` to ``u_registers``, and
                         ``access_wdata[5:0]``
======================== =========================================================

The new registers are ``u_intake.flag_off`` and ``u_registers.flags[5]``.

Cases
=====

Every case was written again by the changed model. In the fifteen cases of
release 1.2 only ``events.hex`` changes: the ``ID`` read of each, and ten
``STATUS`` reads of ``disable_burst``, whose dropped bursts now set ``off``.
The new case ``off`` (21 bursts, 97 events) and the own run ``off_sweep`` are
described in the testbench description (Testbench, section Runs), and
sign-off runs both as part of ``config`` (``+test=config +disable +off``).

================================== ============================ =============================== ================
behaviour                          checked in                   release 1.2 RTL                 bad input caught
================================== ============================ =============================== ================
set by a burst while disabled: a   ``off`` events 1, 9, 11 and  fails, event 1                  release 1.2
pilot, a non-MBSFN data symbol, a  45, ``disable_burst``,
symbol 0, a symbol 7               ``off_sweep``
not set by a burst while enabled   ``off`` events 33 to 38,     passes (no flag)                ``off_every_burst``
                                   ``off_sweep`` (``order``
                                   alone)
not set by other drops: symbols 0  ``off`` events 33, 37, 38    passes (no flag)                ``off_any_drop``
and 1, a non-MBSFN subframe, data
without its pilot, symbol 13, a
short pilot
not set by a burst open when the   ``off`` event 44             passes (no flag)                none
enable is cleared
set and clear in one cycle, set    ``off_sweep``, offset 10     fails                           ``off_clear_wins``
wins
clear of bit 5 alone               ``off`` event 8,             passes (no flag)                ``off_other_clear``
                                   ``off_sweep``
clear of bits 0 to 4 leaves it     ``off`` event 6,             fails                           ``off_other_clear``
                                   ``off_sweep``
cleared by the core reset, not by  ``off`` events 16 and 18     fails, event 16                 ``off_no_reset``
the APB reset
read from the drop's enable, set   ``off_sweep``                fails                           ``off_enable_early``,
one cycle after it                                                                              ``off_late``
the disabled burst counted in      ``off`` events 2, 12, 46,    passes (unchanged)              none
``BURSTS``                         ``off_sweep``
``ID`` reads 0x4348_0002           every case's ``ID`` read,    fails in every run              release 1.2
                                   the own runs
================================== ============================ =============================== ================

The checks that a burst leaves the flag clear cannot fail on release 1.2,
which has no flag. The patches in ``tests/cases/off_bad/`` stand in for them,
and each was applied to the copy's RTL and run in the verilated model:

======================= ================================================================================
bad input               first error (``off``, else ``off_sweep``)
======================= ================================================================================
``off_every_burst``     event 33: read 008: expected 00000000 under mask ffffffff, got 00000020
``off_any_drop``        event 33: read 008: expected 00000000 under mask ffffffff, got 00000020
``off_enable_early``    CTRL.enable set, burst at offset 12: STATUS 00000023, expected off or order alone
``off_late``            off cleared, burst at offset 9: STATUS 00000021, expected off 0
``off_clear_wins``      off cleared in the cycle of its set, burst at offset 10: STATUS 00000001
``off_other_clear``     event 6: read 008: expected 00000020 under mask ffffffff, got 00000000
``off_no_reset``        event 18: read 008: expected 00000000 under mask ffffffff, got 00000020
======================= ================================================================================

``off`` passes on ``off_enable_early``, ``off_late`` and ``off_clear_wins``,
and ``off_sweep`` on ``off_no_reset``. The sign-off run ``config +disable
+off`` fails on all seven. The seven builds and runs took 7 min 38 s.

Release 1.2 against release 1.3
===============================

The bench, model and cases of the copy were run on release 1.2's RTL
(``designs/chest.json``) and on the copy's, with the four-state simulator::

    make -f tools/sim.mk bench BENCH_DESIGN=designs/chest.json \
      BENCH_TB=build/eco/src/tb/chest_tb.sv BENCH_ARGS=+cases=build/eco/src/tests/cases \
      BENCH_DIR=/tmp/src13/bench13on12 BENCH_RUNS="<the 18 runs of tools/sim.mk> off off_sweep"

and the same with ``designs/chest_eco.json`` and another ``BENCH_DIR``.

========================= ========================================================================= ============= =============
run                       release 1.2, first error                                                  1.3, four-    1.3,
                                                                                                    state         verilated
========================= ========================================================================= ============= =============
``off``                   event 1: read 008: expected 00000020 under mask ffffffff, got 00000000    pass, 2.52 s  pass, 1.34 s
``off_sweep``             CTRL.enable set, burst at offset 0: STATUS 00000001, expected off or      pass, 0.36 s  pass, 0.13 s
                          order alone
``disable_burst``         event 15: read 008: expected 00000020 under mask ffffffff, got 00000000   pass, 3.23 s  n/a
``config +disable +off``  event 71: read 000: expected 43480002 under mask ffffffff, got 43480001   n/a           pass, 6.00 s
========================= ========================================================================= ============= =============

All twenty runs fail on release 1.2's RTL (68.9 s in all). The other
seventeen fail at their first ``ID`` read, for example ``reset_sweep`` with
``core reset at cycle 0: first ID read after the error responses: ok,
43480001``. On release 1.3 all twenty pass in the four-state simulator
(85.4 s) and with the watchers (``make bench-watch`` with the same
overrides, 51 s). ``off_sweep`` finds the step from ``off`` to ``order`` at
offset 11 in both simulators, and at 10 or 11 with ``clk`` at 8, 9.7, 10 and
12.5 ns.

Release 1.2's own bench is unchanged: ``make bench`` on main passed its 18
runs in 58.3 s.

Sign-off of the RTL and bench
=============================

``make function-chest_eco SIGNOFF_CORES=6``, which runs ``signoff run
signoff/chest_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out
build/signoff/chest_eco.function`` on the copy:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 287 s
   SIGNOFF PARTIAL chest_eco (not signed off): 5 passed; not run: gatesim, ...

============================= ================== ==================
figure                        release 1.2        release 1.3
                              (``chest``)        (``chest_eco``)
============================= ================== ==================
mutants, all                  28 of 30 (93.3%)   29 of 30 (96.7%)
mutants, control              18 of 20 (90.0%)   18 of 20 (90.0%)
survivors                     10, 13, 94, 99     10, 94, 99
lines, branches               98.2%, 97.8%       98.2%, 97.8%
bench runs (verilated)        35.2 s             20.6 s
whole run                     10 min 26 s        4 min 48 s
threads                       4                  6
============================= ================== ==================

The release 1.2 figures are those of its run with the ``disable_`` cases
(Testbench, section Surviving mutants), in which the proof of mutant 13 ran
past its time. The release 1.3 run proved 13 equivalent and left release
1.2's other survivors, with the same numbers and changes, for the reasons
given there.

One mutant of the default draw lies on the changed lines: 9, bit 5 of
``~flag_clear`` inverted in ``flags <= (flags & ~flag_clear) | flag_set``, a
bit that only release 1.3 has. It was caught by ``config +disable +off`` at
``disable_burst`` event 15 (``expected 00000020 ... got 00000000``). Six more
draws were run with ``--only mutants --seed N``, each into
``build/signoff/chest_eco.function_seedN``. Seeds 1 to 3 ran on 6 threads
before ``signoff/chest_eco.toml`` existed, on a copy of ``signoff/chest.toml``
that names ``designs/chest_eco.json``, and on the testbench before two of its
error texts were reworded. Seeds 4 to 6 ran on 4 threads with
``signoff/chest_eco.toml``.

====== ================ ================ ================================================ ======
seed   all              control          on the changed lines                             time
====== ================ ================ ================================================ ======
1      28 of 30         17 of 20         4, ``flag_clear[0]`` inverted, caught by         7:03
                                         ``length``
2      27 of 30         15 of 20         none                                             5:03
3      26 of 30         19 of 20         none                                             4:57
4      27 of 30         20 of 20         none                                             7:24
5      28 of 30         16 of 20         15, a constant bit of ``== WORD_STATUS`` in      7:57
                                         ``flag_clear``, caught by ``reset_traffic``
6      29 of 30         20 of 20         none                                             5:49
====== ================ ================ ================================================ ======

No draw landed on ``flag_off`` in the intake, on ``flag_set``, on ``CHIP_ID``
or on the ``STATUS`` read word. The bad inputs above and release 1.2 itself,
which holds these lines at their old values, are the mutants of those lines
that the runs were seen to catch. Every draw passed the bars. Their
survivors are outside the change, in the partition, the crossbar, the replay
control, the clock gates, the reset and request synchronizers and the SRAM
wrapper, and were not answered.

Time
====

The function run of release 1.3 took 4 min 48 s on 6 threads. ``make test``
runs it after ``function-chest``, with 8 threads, which should add about 5
minutes to the 630 s that ``make test`` took on a clean clone of 5b871d3,
inside the 30 minutes of the aim. ``make test`` as a whole was not run. The ``config`` run
grows by about 1.5 s in the verilated model (``off`` 1.3 s, ``off_sweep``
0.1 s, and their resets), and the sign-off bench stays at about 21 s of the
40 s that sign-off allows.

Not run
=======

* ``make test`` as a whole, and ``make function-chest`` on main (its sources
  are unchanged).
* Gate-level runs of the changed top, equivalence, and every layout check,
  which follow the layout edit.
* ``make bench-disable-bad`` on the copy, whose patches are written for
  release 1.2's RTL.
* The bad inputs in the four-state simulator, and as a make target: they
  were run by hand as above.
