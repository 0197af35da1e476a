===========
Release 3.1
===========

Release 3.1 mends two faults of release 3.0's reset design and changes
nothing else. The APB bridge's response took the core reset as
unsynchronized data, and the release of ``rst_n`` into the partitions'
flip-flops in test mode was timed at no level. The figures below come from
the development build ``dev-1d2051c`` (``make signoff SIGNOFF_FLAGS=--record``
on the inputs of 1d2051c, 52 minutes), whose sign-off runs wrote
``signoff.csv``, and the release build ``release-16`` of commit 108f004
repeats them (section Release build).

The bridge
==========

``rst_n`` clears the APB side's core-reset flag (``u_reset.u_core_flag``)
and, through the request's own synchronizer, the bridge's request at once,
at any time in a ``pclk`` cycle. In release 3.0 the ``pclk`` registers
``apb_pready``, ``apb_pslverr`` and the 32 bits of ``apb_prdata`` took both
as data, through the error branch (``!core_ready``) and through
``answered = request & ~acknowledge_low``. The launch of an access read the
flag too, so the hold registers could load part of an access. A fall just
before a ``pclk`` edge, within the spread of the flag's arrival times at the
34 response registers, could end an access not yet answered with
``apb_pready`` and no ``apb_pslverr`` (an OKAY read of zero, or an OKAY
write that never took effect), and an access answered in the cycle before
the edge with a word of which some bits were cleared. Zero-delay
simulation shows neither.

Release 3.1's bridge:

* ``core_up`` copies the flag at every ``pclk`` edge; it is the only
  ``pclk`` register that reads the flag, and it is reset to 1 by the APB
  reset.
* ``pending`` holds the access in flight on the APB side, set by the launch
  and cleared by the answer or by ``core_up`` low. The launch and the answer
  read ``pending``, and only the core side's synchronizer reads the request,
  which either reset still clears at once.
* The response registers (``response``, ``response_error``,
  ``response_data``) read ``core_up``, ``pending`` and the acknowledge
  synchronizer. ``apb_pready`` is ``response``; ``apb_pslverr`` and
  ``apb_prdata`` are gated by ``core_up`` as sampled at the edge that raises
  ``apb_pready``, so a fall before that edge ends an answered access with
  ``apb_pslverr`` and no data, and a later one lets it end normally.

The locked bench asks that an access cut by ``rst_n`` more than one ``pclk``
period before its end end with ``apb_pslverr``, within three ``pclk``
periods of the fall. Its decision at the answering edge must therefore
reflect a fall just before that edge, which only a flip-flop that samples
the flag at that edge can give; hence one copy and the gating, not a
second stage. A variant with a second stage was simulated: its
``reset_sweep`` run fails with accesses that end 60.4 to 71.6 ns after the
fall (the bench stops after five errors). The copy has the rest of a
``pclk`` period, 20 ns less its fanout's delay, to resolve.

Bench runs on this RTL (``make bench``, four-state simulator):

=================== ====== ==================================================
run                 result outcome
=================== ====== ==================================================
``reset_core``      PASS
``reset_apb``       PASS
``reset_sweep``     PASS   an access spans 18 ``clk`` cycles; 16 OKAY, 32
                           error responses and 72 lost, as on release 3.0's
                           RTL
``reset_min``       PASS   2,346 OKAY, 0 error responses, 2 lost, as on
                           release 3.0's RTL
``reset_first``     PASS
``reset_traffic``   PASS
=================== ====== ==================================================

The bridge's Murphi model follows (``make model``, rumur v2025.02.02): the
APB side decides by the copy as it stood before the edge, the copy taken at
the answering edge gates the response, and the flag holds the request
cleared. The model passes with 101,337 states (70,006 before the change),
the new covers "answered access ends with pslverr" and "request raised
while its clear is held" are hit, and the short-``presetn`` variant still
fails with "access completes out of step".

Reset crossings
===============

Sign-off's crossing check was run with the tops' reset entry narrowed by
``to`` to what its reason covers. Naming ``u_bridge.request`` and
``u_reset.u_area_release`` there fails with "matches no crossing": the check
takes the output of a reset synchronizer as a signal of its clock and
follows no clear to an output, and it does not judge reset-domain crossings.
With the entry naming the four synchronizers that ``rst_n`` and ``presetn``
reach, it passes on release 3.0's layout of ``chest`` (built again from
ae9cd10) as on release 3.1's, so it cannot show the fault.
``signoff/pending`` keeps a ``tool:`` row for it. Run once more after
release 3.1 with the same sign-off version (1.6d) and the committed
``signoff/chest.toml``, ``--only crossings``, on that layout of release
3.0, the check passes again, 5 of 5 items, and the row stands.

``scripts/checks/reset_crossing.tcl`` stands in (Project checks, section
Reset crossings). It grows ``rst_n``'s domain through asynchronous clears,
with ``test_mode`` and ``scan_en`` held at 0, and reports every ``pclk``
register outside the domain that reads it as data, named samplers aside:

==================================== =========== ========= =========================================
netlist                              domain      samplers  crossings
==================================== =========== ========= =========================================
release 2.2's ``chest``, synthesized 498         1 (ack)   77: ``apb_pready``, ``apb_pslverr``,
(889936a)                                                  ``apb_prdata`` (32), ``hold_address``
                                                           (10), ``hold_write``, ``hold_wdata`` (32)
release 3.0's ``chest``, final       498         1 (ack)   77, the same registers
(ae9cd10)
``chest``, synthesized and final     498         2         0
``chest2a``, synthesized and final   368         2         0
==================================== =========== ========= =========================================

The samplers are ``u_bridge.core_up`` and the first stage of the acknowledge
synchronizer. Release 2.2's netlist is the check's bad case in ``make test``
and ``make signoff``.

Reset release in shift mode
===========================

``area_est_shift.sdc`` bounded ``rst_n`` by a core period and removed its
removal check. It now times ``rst_n`` as the top's shift constraints do. The
partition's layout does not read that file, so its DEF is release 3.0's
byte for byte; its sign-off at both grades passes with removal +0.268 ns at
the fast corner (first stage of its reset synchronizer) and recovery
+18.897 ns at the slow corner, and counts 6 exceptions on 6 endpoints in
place of 8 on 1,234.

The partition's views come from its functional constraints, so the top's
shift timing has no arc at a partition's ``rst_n``. The flat timing check
now runs shift mode as well, with the groups ``reset release`` (every path
from ``rst_n`` and ``presetn``) and ``partition reset`` (those from ``rst_n``
through a partition's ``rst_n``):

=========== ================= ============== ===============================
top         group             recovery, slow removal, fast
=========== ================= ============== ===============================
``chest``   reset release     +15.937        +0.071 (``presetn`` into the
                                             APB reset synchronizer)
``chest``   partition reset   +15.937        +0.618
``chest2a`` reset release     +17.528        +0.073
``chest2a`` partition reset   +17.528        +0.643
=========== ================= ============== ===============================

From ``rst_n`` alone, the top's paths keep +0.172 ns (``chest``) at the fast
corner. ``tests/cases/flat_timing/early_reset.sdc``, which releases
``rst_n`` 5 ns before the clock edge, fails with -4.382 ns in the partition
reset group.

Layout
======

``chest`` and ``chest2a`` are laid out again from their new netlists, a new
layout run with release 3.0's flow and settings, about two minutes each,
rather than an ECO. No ECO script is made obsolete by this. Against
release 3.0 (``release-15``):

========================================= ================= ================= ================= =================
figure                                    ``chest`` 3.0     ``chest`` 3.1     ``chest2a`` 3.0   ``chest2a`` 3.1
========================================= ================= ================= ================= =================
synthesized cells                         4,951             4,991             2,828             2,878
placed cells                              10,061            9,954             5,185             5,273
cell area (um2)                           183,514           183,213           110,660           110,887
setup, 104 MHz                            +1.821            +2.018            +0.736            +0.571
setup, 120 MHz                            +0.554            +0.751            n/a               n/a
hold, shift (functional)                  +0.082 (+0.091)   +0.071 (+0.089)   +0.076 (+0.084)   +0.073 (+0.093)
shift setup, 104 MHz                      +2.277            +3.001            +4.163            +3.405
flat setup, hold, comb ports (104 MHz)    +1.820, +0.041,   +1.941, +0.040,   +0.736, +0.100,   +0.571, +0.099,
                                          +2.977            +3.008            +3.063            +3.051
bank leads after routing (slow)           0.873 to 0.969    0.856 to 0.958    1.232, 1.245      1.096, 1.086
``A_DOUT`` register distance (um)         59.4              43.4              31.2              28.7
utilization with spares                   52.20%            52.39%            51.66%            52.08%
corridor use, worst layer                 69%               78% (Metal4)      42%               41%
global-route overflow (gcell edges)       3,106             2,927             0                 0
IR drop                                   0.077%            0.074%            0.057%            0.057%
hold buffers                              1.03%             0.84%             1.36%             1.39%
power, 104 MHz (mW)                       28.772            28.689            16.107            16.008
========================================= ================= ================= ================= =================

The global route of ``chest`` exceeds the adjusted capacity on 2,498 gcell
edges by 2,927 tracks, all with free tracks left, and its congestion map
shows 1,933 of 287 by 459 gcells over capacity, in the strip beside
partition row 1, as release 3.0's did; the the routed layout passes sign-off's routing and
DRC checks. The
corridor's worst layer rose from 69% to 78% of its tracks, under the 80%
limit, at the middle boundary. ``chest2a``'s band of 40 um at its row
boundary holds 34 of the top's cells, as in release 3.0: 24 buffers and
inverters of repair and the clock tree, 8 SRAM ties and 2 read-data
registers.

.. image:: pictures/chest_final.png
   :alt: routed chest of release 3.1
   :width: 320

.. image:: pictures/chest_congestion.png
   :alt: global-route demand of chest, highest in the strip beside row 1
   :width: 320

Mutants
=======

The bridge change draws the tops' mutants anew. ``chest`` keeps its
survivors under new numbers (12, 13, 96, 101, 105) with 28 of 30 (93.3%)
and 17 of 20 (85.0%). ``chest2a`` catches 25 of 30 (83.3%) against 85%, and
19 of 20 (95.0%). Its survivors are 8, 9, 17 and 19, which are argued
invisible at the ports, and 33, the match of symbol 6 stuck at 1 in the
intake's ``pilot_closes``, which changes only what pilot 2 closes and is
equivalent on every state that the intake can reach (Testbench, section
Surviving mutants of chest2a). Sign-off's proofs of 9, 17, 19 and 33 run
past their time, and ``patience = 10`` did not lengthen them; a proof of any
one would give 86.2%. A proof of 33 of the project's own was tried on a
copy of the RTL in which every symbol but 10 closes replay A: on the intake
alone it differs, since the slot valid bits are then a free input, and on
the intake and the replay controller wired as in ``chest2a`` it stayed
undecided (induction 230 s, property-directed reachability 800 s). The
miss stands in ``signoff/pending`` under ``chest2a:mutants:all``. The mutants drawn in the bridge and the reset
control are caught, by the ``reset_first`` run.

Release build
=============

``release-16`` ran ``make signoff SIGNOFF_FLAGS=--release``, then ``make
handoff`` and ``make check-handoff``, on a clean clone of 108f004 with an
empty ``HOME`` and an empty build folder.

It took 59.4 minutes (3,562 s), beside a run of ``.ci/run`` on another
clean clone. Its DEFs of all three layouts equal ``dev-1d2051c``'s byte for
byte, and every figure of the sign-off reports equals that run's but the
simulator's run time.

* SIGNOFF PASS with the release bars, ``record`` and every goal at
  ``area_est``, ``area_est_120``, ``chest`` and ``chest_120``
  (``signoff_*.txt`` beside this record).
* ``chest2a``: SIGNOFF FAIL on ``mutants`` alone, 25 of 30 (83.3%) against
  85%. The row ``chest2a:mutants:all`` in ``signoff/pending`` lists it, and
  the release bars let no row stand; every other check of ``chest2a``
  passes.
* Every project check passes, among them the reset crossings on both final
  netlists and flat timing in both modes at both grades, and each bad case
  fails as it must (29 of them). ``make signoff`` ends with exit 2, on
  ``chest2a``'s verdict alone.
* ``make test`` through ``.ci/run`` on a clean clone of 108f004 passed in
  40 minutes, run beside the release build.
* ``make handoff`` and ``make check-handoff`` pass: the views of both tops
  are written and read back, and ``compare-pins`` finds 421 and 226 pins
  equal to release 1.3's.

On the development build, after the release build:

* ``make compare-slacks``: hand-off minus sign-off output slack from
  -0.1974 to +0.0001 ns at ``chest`` and from -0.1663 to +0.0003 ns at
  ``area_est``, in both modes and at both corners (release 2.1: up to
  -0.199 ns).
* ``make prove-mutants``: ``good_wait_inverted`` equivalent (12.6 s) and
  the bad case ``commit_late`` different, as required.
* A stricter copy of the kit's antenna deck (a net is exempt only with a
  diode over 0.16 um2) on the hand-off GDS of ``chest`` and of ``chest2a``,
  each with its partitions: 0 markers (10 and 9 minutes).
