====
Runs
====

One row for each run that decided something. Slack is in ns at the slow
corner for setup and at the fast corner for hold, with 5% derates and 0.3 ns
setup uncertainty; overflow is global-route overflow in gcell edges; DRC is
the router's and the kit deck's markers; area is standard-cell area in um2.
The record of each run is in the file named in the last column.

============= ========= =========== ======= ===== ======= ========= ===== ========= ================
run           level     stage       WNS     TNS   hold    overflow  DRC   area      record
============= ========= =========== ======= ===== ======= ========= ===== ========= ================
synth-e10     area_est  synthesis   -0.73   -13.4 n/a     n/a       n/a   293,995   est_bits.rst
synth-e12     area_est  synthesis   -0.91   -24.4 n/a     n/a       n/a   320,523   est_bits.rst
synth-top     chest     synthesis   +1.07   0     n/a     n/a       n/a   117,646   est_bits.rst
synth-split   area_est  synthesis   +1.07   0     n/a     n/a       n/a   357,820   outline.rst
place-1       area_est  placement   +0.42   0     n/a     n/a       n/a   n/a       placement.rst
place-1       chest     glob. route +0.21   0     n/a     1         n/a   n/a       placement.rst
signoff-1     chest     final       +1.43   0     +0.094  0         0     178,399   closure.rst
signoff-2     area_est  final       +1.914  0     +0.120  0         0     423,677   closure.rst
signoff-3     chest     final       +1.423  0     +0.077  0         0     178,813   closure.rst
outline-1     chest     glob. route n/a     n/a   n/a     8,554     n/a   n/a       outline.rst
outline-6     chest     glob. route +1.17   0     n/a     18        n/a   n/a       outline.rst
record-1      area_est  final       +1.533  0     +0.119  1         0     425,865   release.rst
record-1      chest     final       +0.974  0     +0.045  18        0     185,869   release.rst
release-1     area_est  final       +1.533  0     +0.119  1         0     425,865   release.rst
release-1     chest     final       +0.974  0     +0.045  18        0     185,869   release.rst
release-2     area_est  final       +1.533  0     +0.119  1         0     425,865   release.rst
release-2     chest     final       +0.974  0     +0.045  18        0     185,869   release.rst
eco-1         area_est  ECO         +1.47   0     +0.08   n/a       0     n/a       eco.rst
eco-2         area_est  ECO, final  +1.469  0     +0.116  n/a       0     427,035   eco.rst
eco-2         chest     ECO, final  +0.974  0     +0.045  n/a       0     185,869   eco.rst
release-3     area_est  ECO, final  +1.469  0     +0.116  n/a       0     427,035   release_1_1.rst
release-3     chest     ECO, final  +0.974  0     +0.045  n/a       0     185,869   release_1_1.rst
try-2         chest     final       +0.38   0     n/a     27,511    0     n/a       release_1_2.rst
try-5         chest     final       +1.01   0     +0.01   3,210     0     n/a       release_1_2.rst
try-6         chest     final       +0.772  0     +0.021  3,830     0     188,380   release_1_2.rst
try-9         chest     det. route  n/a     n/a   n/a     3,921     12199 n/a       release_1_2.rst
release-4     area_est  final       +1.499  0     +0.078  n/a       0     426,061   release_1_2.rst
release-4     chest     final       +0.772  0     +0.021  3,830     0     188,380   release_1_2.rst
try-15        chest     final       +0.55   0     +0.09   5,505     0     n/a       release_1_2.rst
try-16        chest     final       +0.61   0     +0.07   4,614     0     n/a       release_1_2.rst
try-17        chest     final       +0.414  0     +0.065  3,959     0     186,727   release_1_2.rst
release-5     area_est  final       +1.499  0     +0.078  n/a       0     426,061   release_1_2.rst
release-5     chest     final       +0.414  0     +0.065  3,959     0     186,727   release_1_2.rst
eco-3         chest     ECO, final  +0.428  0     +0.065  n/a       0     186,727   release_1_3.rst
release-6     chest     ECO, final  +0.428  0     +0.065  n/a       0     186,727   release_1_3.rst
release-7     area_est  final       +1.499  0     +0.078  n/a       0     426,061   release_1_3.rst
release-7     chest     final       +0.414  0     +0.065  3,959     0     186,727   release_1_3.rst
release-7     chest     ECO, final  +0.428  0     +0.065  n/a       0     186,727   release_1_3.rst
g120-1        chest     final       -0.07   n/a   +0.14   n/a       n/a   n/a       release_2_0.rst
g120-1        area_est  final       +0.34   n/a   +0.10   n/a       n/a   n/a       release_2_0.rst
g120-8        chest     final       +0.86   n/a   +0.12   5,275     n/a   n/a       release_2_0.rst
g120-8        area_est  final       +0.93   n/a   +0.10   n/a       n/a   n/a       release_2_0.rst
corridor-c1   chest     glob. route n/a     n/a   n/a     n/a       n/a   n/a       release_2_0.rst
corridor-c3   chest     glob. route n/a     n/a   n/a     20,724    n/a   n/a       release_2_0.rst
release-8     area_est  final       +0.401  0     +0.091  n/a       0     424,778   release_2_0.rst
release-8     chest     final       +0.559  0     +0.011  5,275     0     181,816   release_2_0.rst
corridor-c7   chest     glob. route n/a     n/a   n/a     n/a       n/a   n/a       release_2_0.rst
corridor-c9   chest     final       +0.70   n/a   +0.14   3,067     0     n/a       release_2_0.rst
release-9     area_est  final       +0.401  0     +0.091  n/a       0     424,778   release_2_0.rst
release-9     chest     final       +0.349  0     -0.016  n/a       0     185,000   release_2_0.rst
dev-74480aa   chest     final       +0.489  0     +0.084  n/a       0     186,796   release_2_0.rst
release-10    area_est  final       +0.401  0     +0.091  n/a       0     424,778   release_2_0.rst
release-10    chest     final       +0.489  0     +0.084  2,958     0     186,796   release_2_0.rst
release-11    area_est  final       +0.401  0     +0.091  n/a       0     424,778   release_2_0.rst
release-11    chest     final       +0.489  0     +0.084  2,958     0     186,796   release_2_0.rst
area-s1       area_est  synthesis   +0.525  0     n/a     n/a       n/a   352,072   release_2_1.rst
dev-1c2e502   area_est  final       +0.854  0     +0.103  n/a       0     422,980   release_2_1.rst
dev-1c2e502   chest     final       +0.621  0     +0.084  n/a       0     188,828   release_2_1.rst
dev-c9432bd   chest     final       +0.619  0     +0.084  2,590     0     188,828   release_2_1.rst
release-12    area_est  final       +0.854  0     +0.103  n/a       0     422,980   release_2_1.rst
release-12    chest     final       +0.619  0     +0.084  2,590     0     188,828   release_2_1.rst
abstract-1    chest     final       +0.619  0     +0.084  2,590     0     188,828   hold_trace_2_1.rst
margin-1      chest     final       +0.543  0     +0.079  2,514     0     186,530   hold_trace_2_1.rst
power-1       area_est  final       +0.763  0     +0.100  n/a       0     423,844   release_2_2.rst
dev-08a73c4   chest     final       +0.554  0     +0.082  3,106     0     183,514   release_2_2.rst
release-13    area_est  final       +0.763  0     +0.100  n/a       0     423,844   release_2_2.rst
release-13    chest     final       +0.554  0     +0.082  3,106     0     183,514   release_2_2.rst
c2a-try-1     chest2a   placement   -0.50   n/a   n/a     166       n/a   n/a       release_3_0.rst
c2a-try-2     chest2a   final       +0.62   0     +0.10   6         0     n/a       release_3_0.rst
c2a-try-4     chest2a   glob. route n/a     n/a   n/a     10,764    n/a   n/a       release_3_0.rst
c2a-try-14    chest2a   final       n/a     n/a   n/a     0         0     n/a       release_3_0.rst
dev-add25e0   chest2a   final       +0.736  0     +0.076  0         0     110,660   release_3_0.rst
release-14    chest2a   floorplan   n/a     n/a   n/a     n/a       n/a   n/a       release_3_0.rst
release-15    area_est  final       +0.763  0     +0.100  n/a       0     423,844   release_3_0.rst
release-15    chest     final       +0.554  0     +0.082  3,106     0     183,514   release_3_0.rst
release-15    chest2a   final       +0.736  0     +0.076  0         0     110,660   release_3_0.rst
dev-1d2051c   area_est  final       +0.763  0     +0.100  n/a       0     423,844   release_3_1.rst
dev-1d2051c   chest     final       +0.751  0     +0.071  2,927     0     183,213   release_3_1.rst
dev-1d2051c   chest2a   final       +0.571  0     +0.073  0         0     110,887   release_3_1.rst
release-16    area_est  final       +0.763  0     +0.100  n/a       0     423,844   release_3_1.rst
release-16    chest     final       +0.751  0     +0.071  2,927     0     183,213   release_3_1.rst
release-16    chest2a   final       +0.571  0     +0.073  0         0     110,887   release_3_1.rst
============= ========= =========== ======= ===== ======= ========= ===== ========= ================

Synthesis slack is the tool's own figure with ideal clocks and no repair;
placement slack has ideal clocks. ``signoff-1`` was run on a layout whose
netlist was older than the RTL at that time, and failed on electrical slew
(recorded in ``closure.rst``). The ``signoff-`` rows are the first outline,
the ``outline-`` rows the first and last of the six tries of the revised one,
and ``record-1``, ``release-1`` and ``release-2`` three clean builds of the
revised outline, ``release-2`` the build of release 1.0. The ``eco-`` rows
are the ECO of release 1.1 on release 1.0's routed layouts: ``eco-1`` failed
the bench and its figures are the flow's own timing report, ``eco-2`` is
signed off, and ``release-3`` is the clean build of release 1.1. The ECO routes only the touched nets incrementally and the top
is not routed again, so neither has an overflow figure of its own. The
``try-`` rows are layouts of release 1.2's top (its table of tries in
``release_1_2.rst``, slack from the flow's own reports but for ``try-6``,
and ``try-17``, whose sign-off runs recorded ``signoff.csv``). ``release-4``
is the first release build of release 1.2, whose corridor missed the 80%
rule, and ``release-5`` the release build of its final layout (try 17).
``eco-3`` is the development sign-off run of release 1.3's metal change of the
top (``chest_eco``, DRC aside), which recorded ``signoff.csv``. The change
routes only its own nets and those blocking a spare's pin, so it has no
overflow figure. ``release-6`` and ``release-7`` are release builds of release
1.3. ``release-6`` failed at the hand-off of release 1.2's comparison views,
and ``release-7`` is the release, with release 1.2's levels rebuilt in the
same run. Sign-off figures are in ``signoff.csv``, which ``signoff run
--record`` writes (all four configurations' rows of the development build of 08a73c4,
whose layouts ``release-13`` reproduces), and short excerpts of the reports in ``signoff_*.txt``.

``g120-1`` and ``g120-8`` are the first and last tries of release 2.0 at
8.333 ns, by the flow's own timing of the routed layout. ``corridor-c1`` and
``corridor-c3`` are two of the corridor tries, judged at global route by
``make usage-chest`` (85% and 91% of a layer's tracks), and ``corridor-c7``
and ``corridor-c9`` two more (81% and 74%); ``corridor-c9`` was routed in the
development build, with the flow's own timing at 8.333 ns. ``release-8`` is
the first release build of release 2.0, whose corridor missed the 80% rule,
``release-9`` the release build of try c9, whose top missed the shift-mode
removal from ``rst_n`` at the fast corner, ``dev-74480aa`` the
development sign-off of the final layout (``record`` failed before the record
was written again), ``release-10`` the release build of commit d9c22e7, whose
Liberty read-back failed on one arc by 0.3 ps, and ``release-11`` the release
build of release 2.0 (commit 1971197), all with the 120 MHz grade's figures; their
104 MHz figures and the before-and-after tables are in ``release_2_0.rst``.

``area-s1`` is the partition's synthesis at the longest search, whose slack is
the tool's own at 9.6 ns. ``dev-1c2e502`` is the development build of
1c2e502's sources: release 2.1's partition with its 20 spare groups and the
first top on its views, which failed sign-off's antenna check on one net;
``dev-c9432bd`` is the top laid out again with the router's abstract copy,
whose sign-off runs and the partition's of ``dev-1c2e502`` wrote
``signoff.csv`` for release 2.1. ``release-12`` is the release build of
release 2.1 (commit c9432bd); its 104 MHz figures and the before-and-after
tables are in ``release_2_1.rst``.

``abstract-1`` is the top laid out from the partition abstract with its gate
areas on every layer, which equals ``release-12`` in DEF and netlist.
``margin-1`` is the top with the common hold margin of 0.1 ns, timed by
sign-off with ``--only slack,clocks,electrical`` and checked with ``--only
antenna,placement``; its overflow and DRC count are the router's own.

``power-1`` is release 2.2's partition, laid out once from its RTL and
judged by sign-off's power check alone before the development sign-off of
commit 08a73c4 (``dev-08a73c4``), whose runs at all four configurations
wrote ``signoff.csv`` for release 2.2 and whose partition is ``power-1``
again. The commits from 08a73c4 to 889936a change the Makefile's proof
targets, scripts, documents, the record and the pending list, and no input
of a layout. ``release-13`` is the release build of release 2.2 (commit 889936a);
its 104 MHz figures and the before-and-after tables are in
``release_2_2.rst``.

The ``c2a-try-`` rows are layouts of ``chest2a`` from the table of tries in
``release_3_0.rst``: the first placement (slack before the clock tree), the
first routed layout (the flow's own timing and the router's overflow), the
intake and its neighbours held in row 1, and the row assignment that was
kept. ``dev-add25e0`` is the development sign-off of ``chest2a``, whose
sign-off run wrote its rows of ``signoff.csv``, beside the sign-off runs of
the other four configurations on release 2.2's layouts. ``release-14``
failed before the tops' floorplans, and ``release-15`` is the release build
of release 3.0 (commit 2c9ad2d); its layouts of ``area_est`` and ``chest``
are ``release-13``'s and that of ``chest2a`` is ``dev-add25e0``'s, all equal
in DEF byte for byte. ``dev-1d2051c`` is the development sign-off of release 3.1, with
``chest`` and ``chest2a`` laid out again for its bridge and ``area_est``
equal to release 3.0's in DEF; its runs wrote ``signoff.csv``. ``release-16`` is the release build of release 3.1 (commit 108f004), with
the same layouts byte for byte; ``chest2a`` fails there on its mutant score
alone.
