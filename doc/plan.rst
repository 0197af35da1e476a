=========================
Hyrax-CHEST specification
=========================

Hyrax-CHEST is the four-area MBSFN channel estimator and combiner of a broadcast
measurement receiver. It takes the tones of a 20 MHz extended-cyclic-prefix
carrier with two receive antennas from the FFT to its west, estimates the
channel of up to four MBSFN areas from their reference signals, and sends the
maximum-ratio combined data tones of each area to the measurement back end to
its east. Control and status are on an APB3 port with its own clock.

The design is built on IHP SG13G2 with the restricted cell list, at a core
clock of 104 MHz and, from release 2.0, of 120 MHz (section Speed grades). It
has two levels. The top level ``chest`` holds the intake, a symbol buffer of
four 1024x64 SRAMs, the replay crossbar, the APB bridge with the global
registers, and the reset and test logic. The hardened partition ``area_est`` is
placed four times (``u_area0`` to ``u_area3``). Each copy holds the pilot unit,
a channel grid of two 1024x64 SRAMs, the equalizer and the area registers.
Release 3.0 adds a second product from the same sources, the two-area top
level ``chest2a`` (section Two-area derivative).

The ports and registers are listed in the interface description (Hyrax-CHEST
interface, all sections). This document gives the behaviour, the arithmetic,
the pipeline, the clocking and resets, and the floorplan.

Normal operation
================

Subframes and symbols
---------------------

A subframe has twelve extended-CP symbols, numbered 0 to 11. In an MBSFN
subframe the pilot symbols are 2, 6 and 10. Pilots sit on the even tones
(``k = 2m``) of symbols 2 and 10 and on the odd tones (``k = 2m + 1``) of
symbol 6, 600 pilots a symbol (3GPP TS 36.211, section 6.10.2). Data symbols
are 3 to 5, 7 to 9 and 11. Symbols 0 and 1, and every symbol of a subframe
that ``fft_mbsfn`` marks as not MBSFN, are counted and dropped.

Each symbol arrives as one burst of 1,200 tones on consecutive ``fft_valid``
cycles. ``fft_sop`` marks tone 0, and ``fft_symbol``, ``fft_subframe`` and
``fft_mbsfn`` are sampled with it. A burst ends at the first cycle in which
``fft_valid`` is low or ``fft_sop`` starts another burst. Full bursts start at
least 5,000 core cycles apart, and the nominal symbol period is 8,667 cycles.
An FFT that restarts (its own reset or a resynchronization) can cut a burst
after any tone and start the next one in the cycle in which the cut burst ends.

Data flow
---------

The intake registers the west link and drives one intake bus. Tones of a data
symbol go to the symbol buffer. Tones of a pilot symbol go through the
crossbar to all four partitions in the same cycle, where each pilot unit
descrambles the pilots of its own area, estimates and smooths the channel, and
writes the estimates into the grid bank named by the top.

Once the estimates of a closing pilot are written, the replay controller reads
the buffered data symbols back to back, one tone per clock for each area. At
replay cycle ``t`` area ``a`` reads tone ``t - a``, so the four areas read four
different banks in every cycle. The equalizer of each area reads its two grid
banks ahead of the data, interpolates the estimate in frequency and then in
time, forms the conjugate products for both antennas, and sends the
maximum-ratio sum with its gain word east.

========= =============== ============== ============================ ===========
replay    data symbols    slots          pilots (earlier, later)       weights
========= =============== ============== ============================ ===========
A         3, 4, 5         0, 1, 2        2 (even), 6 (odd)             3/4, 1/2, 1/4
B         7, 8, 9         0, 1, 2        6 (odd), 10 (even)            3/4, 1/2, 1/4
C         11              0              10 (even) only                0
========= =============== ============== ============================ ===========

The weight is the one given to the earlier pilot. Replay A starts after pilot 6
has ended good, replay B after pilot 10, and replay C after symbol 11. A
replay of three symbols ends about 4,850 cycles after its pilot burst starts,
so it always ends before the next burst.

Symbol buffer
-------------

Tone ``k`` of buffer slot ``s`` is held in bank ``k mod 4`` at address
``300 s + floor(k / 4)``. Slots 0 to 2 hold symbols 3 to 5, 7 to 9, or 11
(slot 0). During a replay of ``n`` symbols area ``a`` reads its global tone
``g = t - a`` (0 to ``1200 n - 1``) from bank ``g mod 4`` at address
``floor(g / 4)``, which follows from the slot layout because 1,200 is a
multiple of four.

Each slot has a valid bit. It is cleared when a burst starts to write the slot,
set when that burst ends with exactly 1,200 tones, and cleared when the slot is
replayed, abandoned or discarded.

Grid banks
----------

Each partition has two grid banks. Word ``m`` holds the smoothed estimate of
pilot ``m`` of one pilot symbol for both antennas. The top holds the ownership:
``late_bank`` is the bank that holds the latest good pilot of the subframe.
Every forwarded pilot burst is written into the other bank, whose number the
top sends with the burst (``tone_bank``). Ownership moves to that bank only when
the burst ends good, and ``late_bank`` keeps its value across subframes. A dropped pilot burst therefore leaves the bank of the
previous good pilot untouched.

Intake rules
============

At each ``fft_sop`` the intake classifies the burst from ``fft_subframe``,
``fft_mbsfn`` and ``fft_symbol``. The rules are applied in the order given.

1. Subframe change. If ``fft_subframe`` differs from the subframe of the
   previous burst, or this is the first burst since reset, a new subframe
   starts, even if the burst is then dropped. ``tone_frame`` is sent to the partitions with the subframe number,
   the pilot state of the old subframe is cleared, and buffered symbols that
   were not replayed are discarded (flag ``missing``).
2. ``CTRL.enable`` clear, a non-MBSFN subframe, or symbol 0 or 1. The burst is
   dropped and counted, and with ``CTRL.enable`` clear it sets flag ``off``.
   Nothing else changes.
3. Symbol 12 to 15. The burst is dropped with flag ``order``.
4. Pilot symbol (2, 6, 10). If its number is not greater than that of the last
   pilot burst seen in this subframe, it is out of order: it is dropped with
   flag ``order`` and the buffered symbols are discarded. Otherwise it is
   forwarded to the partitions with ``tone_bank = not late_bank``. A buffered
   replay that this pilot does not close is discarded (flag ``missing``);
   pilot 6 closes replay A and pilot 10 closes replay B.
5. Data symbol. Its opening pilot is 2 for symbols 3 to 5, 6 for 7 to 9 and 10
   for 11. The symbol is accepted only if that pilot ended good in this
   subframe and no later pilot has been seen since. Otherwise it is dropped
   with flag ``order`` and the buffered symbols are discarded. An accepted
   symbol that belongs to another replay than the buffered one discards the
   buffered symbols (flag ``missing``) first.

A burst that starts in the cycle in which another ends is handled as two
events, the end of the old burst first. At the end of a burst:

* A burst that is not exactly 1,200 tones sets flag ``length`` and is counted as
  dropped, whichever rule applied at its start (a burst is counted as dropped
  once). The intake writes and forwards only tones 0 to 1,199 of a burst, so a
  long burst never reaches another slot or pilot.
* A forwarded pilot ends with ``tone_end``, and ``tone_good`` is set when it had
  exactly 1,200 tones. A good pilot moves ``late_bank``. A dropped pilot that would have
  closed a replay discards it.
* A good pilot that closes a replay with at least one valid slot makes that
  replay due. So does a good symbol 11. A replay with no valid slot is not run.

Replays
-------

A due replay starts only while the intake is idle. It counts as running from its
first start marker. Every symbol of the replay keeps its place in time, so a
replay of three symbols always takes 3,600 cycles; a symbol whose slot is not
valid is replayed with ``replay_keep`` low, and its tones leave no port.

A burst that starts while a replay is due or running wins. The replay is
abandoned for all four areas (flag ``abandon``), its remaining outputs are not
sent, and its slots are discarded. Because the new burst can be a pilot that
writes a grid bank which the replay was reading, ``replay_abort`` reaches the
partitions before the first pilot tone, and the bank reads stop before the
intake's first write.

A replay that runs to its end clears its slot valid bits and is counted.

Flags and counters
------------------

Every flag is sticky and is cleared by writing one to it. A flag that is set by
the hardware in the same cycle as software clears it stays set. The counters
are 16 bits wide and wrap.

========== ==================================================================
flag       set when
========== ==================================================================
length     a burst ends with a length other than 1,200 tones
order      a pilot is out of order, a data symbol has no opening pilot, or
           a symbol number is 12 or more
missing    a replay becomes due with an invalid slot, or a valid slot is
           discarded by a subframe change, by a pilot that does not close
           its replay, by a dropped closing pilot, or by a data symbol of
           another replay (discards by an out-of-order pilot, a data symbol
           without its opening pilot, or an abandon leave it clear; an
           abandon discards first, so its discard leaves the flag clear also
           when the abandoning burst starts a new subframe, is a pilot that
           closes no replay, or is a data symbol of another replay)
abandon    a replay is abandoned by a burst
stray      ``fft_valid`` is high without ``fft_sop`` while no burst is open;
           a stray tone is otherwise ignored, and neither delays nor abandons
           a replay
off        a burst starts while ``CTRL.enable`` is clear, whatever its
           subframe and symbol
========== ==================================================================

Flag ``off`` tells software that the FFT sent bursts while the intake was
disabled. The intake sets it from the same reading of ``CTRL.enable`` as the
drop, in the cycle in which the drop is counted, so every burst dropped for
the enable sets it and no other burst does. A burst that is already open
when the enable is cleared completes without it. The core reset clears it
and the APB reset does not. Release 1.3 adds the flag and reads ``ID`` as
0x4348_0002. Release 1.2's layout has no flag ``off`` and reads ``ID`` as
0x4348_0001. The cycles are given in the interface description (Hyrax-CHEST
interface, section Global registers).

Area configuration
==================

Each area has an area ID (0 to 255), an enable and a subframe mask (one bit
for each of subframes 0 to 9). Software writes them into shadow registers,
which sets the pending bit. At the next ``tone_frame`` the shadow values become
active and the pending bit clears. A configuration therefore changes only at
the first burst of a subframe, and a pilot burst whose ``tone_sop`` is in the
same cycle as ``tone_frame`` already uses the new values. If a write and a
load meet in one cycle, the load takes the old shadow value and the pending
bit stays set.

An area that is not enabled ignores the pilots that start while it is so,
writes no grid word for them and sends nothing. A pilot that started while the
area was enabled is committed, and its snapshot taken, whatever the enable is
when it ends, and the snapshot of ``tone_frame`` depends on the totals alone. An enabled area whose mask bit for the current
subframe is clear processes its pilots and receives its replays, but sends
nothing.

Pilot unit
==========

Gold sequence
-------------

The scrambling sequence is that of 3GPP TS 36.211 (section 7.2), with
``N_C = 1600``, ``x1(0) = 1`` and ``x1(1..30) = 0``. ``x2`` starts from

``c_init = 2^9 (7 (n_s + 1) + l + 1) (2 N_ID + 1) + N_ID``

where ``N_ID`` is the active area ID, ``n_s = 2 subframe`` for symbol 2 and
``2 subframe + 1`` for symbols 6 and 10, and ``l`` is 2, 0 and 4 for symbols
2, 6 and 10. With 100 resource blocks, pilot ``m`` uses ``c(2m + 60)`` and
``c(2m + 61)`` (the offset ``m' = m + 30`` of section 6.10.2.2). The generator
therefore starts from ``x1`` and ``x2`` advanced by 1,660 steps: ``x1`` is a
constant state, and ``x2`` is ``c_init`` multiplied by a constant 31 by 31
matrix over GF(2). It then advances two steps for each pilot.

Estimate
--------

All values below are two's complement, ``>>`` is an arithmetic shift (floor),
and ``sat_n`` saturates to ``n`` signed bits. For pilot ``m`` of antenna ``i``
with tone ``y = yI + j yQ`` (16-bit components) and ``sI = 1 - 2 c(2m + 60)``,
``sQ = 1 - 2 c(2m + 61)``:

================ =================================================== ==========
value            definition                                          bits
================ =================================================== ==========
``ls``           ``y conj(s)``: ``yI sI + yQ sQ``, ``yQ sI - yI sQ``  18
``sm``           ``ls[m-1] + 2 ls[m] + ls[m+1]``                     20
``d``            ``2 ls[m] - ls[m-1] - ls[m+1]``                      20
estimate         ``sat_E((sm + 2^(18-E)) >> (19 - E))``               ``E``
================ =================================================== ==========

``E`` is ``EST_BITS``. At the edges ``ls[-1] = ls[0]`` and ``ls[600] = ls[599]``.
Grid word ``m`` holds, from bit 0 up, antenna 0 I and Q, then antenna 1 I and Q,
each ``E`` bits; the bits above ``4 E`` are written as zero.

Power and noise
---------------

For each pilot the power term is the sum over both antennas and both components
of ``(ls >> 6)^2``, and the noise term the same sum of ``(d >> 8)^2``. Each term
is at most ``2^22``, so a symbol's sums fit 32 bits. The sums of a pilot symbol
are kept apart and added to the subframe totals (34 bits) only when the top
reports a good burst (``tone_end`` with ``tone_good``); the good-pilot count
then rises by one.

A snapshot copies the totals, saturated to 32 bits, with the subframe number
and the good-pilot count into the snapshot registers, counts itself and clears
the totals. It is taken at ``tone_end`` of pilot 10 (good or not) and at
``tone_frame`` when the totals hold a pilot burst of the old subframe that no
snapshot has taken, so a subframe that misses pilot 10 is still reported, with
its lower count. A snapshot for ``tone_frame`` records the old subframe, also
when it is taken after the shadow registers are loaded. The cycles are given in
the section Ended pilot bursts.

Equalizer
=========

Each replayed symbol has an earlier and a later pilot symbol. ``replay_bank``
names the bank of the later pilot, and the other bank holds the earlier one.
The pilot pattern of each follows from the replay table above.

Frequency interpolation
-----------------------

For tone ``k`` the equalizer reads word ``hi(k)`` of each bank it needs:
``min(ceil(k / 2), 599)`` in a bank of the even pattern and ``floor(k / 2)`` in
a bank of the odd pattern. With ``R(k)`` the word read for tone ``k`` and
``R(-1) = R(0)``, the interpolated value is ``F(k) = R(k) + R(k - 1)`` (``E + 1``
bits), which is twice the mean of the two pilots beside the tone, or twice the
pilot itself on a pilot tone. A tone outside the outermost pilots (tone 1,199 in
the even pattern, tone 0 in the odd one) takes the edge pilot's estimate, and no
address outside 0 to 599 is ever read.

A word serves two tones in a row, so each bank is read at tone 0 of a symbol and
at every tone whose word differs from the one before it: even tones in the odd
pattern, and odd tones but 1,199 in the even pattern. At the other tones the
SRAM is not enabled and its output holds the word that it read last, which the
read-data register takes as before. A replayed symbol therefore reads each of
the 600 words of a bank once. No pilot write reaches a bank between two reads of
one symbol, since grid writes and replay reads never meet (section Pipeline and
latency), and every symbol starts with a read.

Time interpolation and combining
--------------------------------

With the earlier weight ``w`` (3, 2, 1 or 0 quarters) the estimate for antenna
``i`` is ``h = sat_E((w F_early + (4 - w) F_late + 4) >> 3)``. The combined
tone is

================ ======================================================= ======
value            definition                                              bits
================ ======================================================= ======
``z``            ``sum_i conj(h_i) y_i``: ``hI yI + hQ yQ``,             ``E+18``
                 ``hI yQ - hQ yI``, summed over both antennas
``g``            ``sum_i hI^2 + hQ^2``                                    ``2E+1``
I, Q             ``sat_16((z + 2^(S-1)) >> S)``, ``S = E - 3``            16
gain             ``g`` rounded the same way with ``G = 2E - 19``,         16
                 saturated to 0 to 65,535
================ ======================================================= ======

``comb<a>_data`` carries I in bits 15 to 0, Q in 31 to 16 and the gain in 47 to
32. The scaling keeps the output level the same for every ``EST_BITS``.

Pipeline and latency
====================

The latency from a symbol-buffer read (the edge on which a bank samples the read
address) to the combined tone at the east port is 8 cycles, equal for the four
areas. The specification's limit is 10.

==== =================================================== =========
edge register                                             level
==== =================================================== =========
0    bank samples the read address                        chest
1    bank data register at the bank pins                  chest
2    crossbar register at the partition's west edge       chest
3    tone input register; estimate register                area_est
4    products of data and estimate                         area_est
5    per-antenna sums                                      area_est
6    antenna sum and gain word                             area_est
7    scaling, rounding and saturation to 16 bits           area_est
8    output register at the east edge                      area_est
==== =================================================== =========

The estimate for a tone must be in its register at edge 3. Its grid address is
sampled at edge 0, the grid data is registered at edge 1, ``F`` at edge 2 and
``h`` at edge 3. ``replay_start`` reaches the partition's pins 8 cycles ahead
of the symbol's ``tone_sop``, which leaves the grid address and the weights
time to settle. Every SRAM output is registered next to its pins, and logic
starts in the following cycle.

The first ``replay_start`` of a replay comes exactly 16 cycles after
``tone_end`` of the pilot that made it due (for replay C, 16 cycles after the
cycle in which ``tone_end`` would be). At the ports, the first combined tone of
area ``a`` is therefore in cycle ``B + 35 + a``, where ``B`` is the cycle in
which the last tone of the triggering burst is on ``fft_data``, and the back
end sees the same timing for every replay. A burst that follows another with no
idle cycle gives the old pilot's ``tone_end`` in the same cycle as the new
pilot's ``tone_sop``, and the partition handles the end first.

A replay that is abandoned while still due counts as abandoned, and
``replay_abort`` is sent although no marker was. The pilot unit writes its last
grid word within 12 cycles of the last pilot tone at its pins, so grid writes
and equalizer reads never meet on a bank's single port.

When ``replay_abort`` is sampled, every valid bit of the equalizer pipeline and
the output register is cleared at the next edge. At the top, ``comb<a>_valid``
is low in every cycle from cycle ``c + 4`` on, where ``c`` is the cycle in which
``fft_sop`` of the abandoning burst is high.

Ended pilot bursts
------------------

Every ended pilot burst is committed, in the order of the ends, at any spacing
that the link allows: single-tone bursts, bursts with no idle cycle between
them, any number of them in a row, and across subframe boundaries. With ``e``
the cycle of ``tone_end`` at the partition's pins:

* A good burst commits its sums to the totals in cycle ``e + 10``, when they are
  complete. A burst whose ``tone_sop`` is in cycle ``s`` clears the sums at the
  edge that ends cycle ``s + 10``, after which its own pilots arrive, so a burst
  that ended in cycle ``s`` or earlier has been committed by then. A good burst
  lasts 1,200 cycles, so only one is committed at a time.
* Any other end adds nothing to the totals. The snapshot of a pilot 10 that
  did not end good is taken in cycle ``e``, and that of ``tone_frame`` in its own
  cycle, when the totals hold a good pilot.
* Ends and frames that come while a good burst is being committed (in cycle
  ``e`` after its end, up to cycle ``e + 14``) wait for it. The good burst's
  snapshot is taken in cycle ``e + 14``, when the carries of the commit have
  reached the top of the totals, if the burst is pilot 10 or if a pilot-10 end
  or a ``tone_frame`` has come behind it. Any further pilot-10 end behind it
  belongs to a later subframe and finds the totals empty. Those snapshots are
  taken together in cycle ``e + 15``, with any end or frame of that cycle:
  SNAPSHOT counts each of them, and the registers show the last.

A read of the snapshot registers therefore returns the values that follow some
prefix of the ends and frames, never an older one than the read before, and 15
cycles after the last end or frame it returns the values that follow all of
them.

Clocking
========

``clk`` enters the west edge beside partition row 1 and clocks everything but
the APB side of the bridge. Its period is 9.6 ns at the 104 MHz grade and
8.333 ns at the 120 MHz grade. ``pclk`` (20 ns) enters the north edge and is
asynchronous to ``clk``. In scan shift both run at 40 ns.

Every SRAM is clocked ahead of the registers wired to its pins, by a branch of
the clock tree that serves SRAMs alone (section SRAM clock lead). Without the
lead, input hold into the SRAMs would cost hundreds of hold buffers, and at
120 MHz the read would not fit the period.

Clock gates (``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``) stop a unit
outside its window. The crossbar registers and the partition's tone input
registers run during pilot bursts and replays. The equalizer runs from its
first ``replay_start`` until its last tone has left the output register, and
the pilot unit from ``tone_sop`` of a pilot until its last grid write, its
commit and every snapshot that is due (at most ``e + 15``), and in the cycle of
every snapshot, also one that ``tone_frame`` takes between bursts. Valid bits
are on the ungated clock. Since release 2.2 three more gates in the partition
stop registers that load in few cycles:

==================== ========================================= ==============================================
gate                 registers                                 open in a cycle with
==================== ========================================= ==============================================
``u_registers_gate`` the area registers but the request and    ``reg_sel``, the registered request, the cycle
                     ``read_last`` registers (203 flip-flops)  after a read, ``tone_frame``, a snapshot, a
                                                               commit or a sent symbol (``comb_sop``)
``u_grid_gate``      the grid's address and write-data         a grid write or read request
                     registers (60 flip-flops)
``u_output_gate``    the east output register (54 flip-flops)  a valid tone in the scaling register, or
                                                               ``comb_valid``
==================== ========================================= ==============================================

Each gate is open for every edge on which the register would change on the
free clock, clears included. The output register holds zero while
``comb_valid`` is low, so it needs the clock only to load a tone or to clear
the last one, and ``reg_rdata`` returns to zero on the edge after its read
cycle, which ``read_last`` keeps open. ``scan_en`` opens every gate, and in
``test_mode`` capture each gate follows its functional enable, whose
registers are on the scan chains.

SRAM clock lead
---------------

The lead of a SRAM is the mean early clock arrival at the registers wired to
its pins less the late clock arrival at its ``A_CLK``, both at the slow
corner, so it is the time that the read path gains after the derates. Every
SRAM, the four banks at the top and the two grid banks of each partition (12
in all), must have a lead of 0.75 to 1.25 ns at the slow corner. The
2048x64 banks of ``chest2a`` have a window of their own (section Bank read
and clock lead).

The read needs a lead of at least 0.4 ns at 120 MHz (section Timing budgets).
The lower end of the window is set by input hold instead. The SRAM's inputs
need up to 1.05 ns of hold at the slow corner, and with the 0.05 ns hold
uncertainty a lead of 0.4 ns would leave about 0.7 ns of minimum path to be
built in buffers on each of the about 140 input pins of a SRAM, since the cell
list has no delay cells. From a lead of about 0.75 ns on, hold into the SRAM
costs few buffers. At the upper end, setup into the SRAM's inputs (up to
0.85 ns) still leaves the driving register and its wire 8.333 - 1.25 - 0.85 -
0.3 = 5.93 ns.

At the fast corner the lead shrinks to about 0.35 to 0.45 ns, while ``A_DIN``
needs 0.41 to 0.48 ns of hold there. The lead has no window at that corner.
The fast corner is held instead by the hold slack into every SRAM input,
which must not be negative.

When the clock tree is built, each SRAM's ``A_CLK`` is kept out of it and
hung on an early branch from the clock root, a line of ``sg13g2_buf_8``
repeaters about every 400 um ahead of the register tree in the partition, and
of ``sg13g2_buf_16`` every 700 um at the top, whose banks lie up to 1,800 um
from the clock port. Each bank at the top has a branch of its own. The two grid banks of a partition, whose clock pins
face each other across the channel, share one. The flow then adds or removes
delay buffers in front of each branch's last driver until the branch's lead
is 0.95 ns within 0.05 ns. Both corners are loaded at that step, so the
registers' early arrival at the slow corner is estimated from their late
arrival by the ratio of the derates (0.95 / 1.05). This estimate reads 0.03 to
0.15 ns more lead than the timer's own early arrival, and the aim of 0.95 ns
keeps the lead inside the window. A branch that is already too slow cannot be
tuned: with the top's cells placed by their rows (section Rows by the data
flow) the register tree became about 0.1 ns faster, and bank 3's branch of
``sg13g2_buf_8`` every 400 um then led by only 0.645 ns after the tree, which
the stronger and sparser repeaters raised to about 0.83 ns. After detailed routing the leads are taken
again from an extraction, and a branch that is more than 0.05 ns off is
corrected by whole buffers (about 0.09 ns each) in up to three rounds, with
the changed nets routed again. Repair leaves the branches as built.

``scripts/checks/sram_lead.tcl`` times one level at one corner and reports,
for each SRAM, its lead and that of its earliest register, the worst setup
and hold slack out of ``A_DOUT`` and into the inputs, the worst hold slack into
``A_DIN``, the largest distance from an ``A_DOUT`` pin to a register that it
reaches, and the fanout of the ``A_DOUT`` bits in use. It fails on a lead
outside the window at the slow corner, on a negative slack at either corner,
on a register more than 100 um from its ``A_DOUT`` pin, on an ``A_DOUT`` bit
that drives more than its register, and on a count of SRAMs other than four
at the top and two in the partition. It runs at the slow and the fast corner:

======================== ==========================================================
target                   layout and parasitics
======================== ==========================================================
``make sram-lead-cts``   the flow's database after the clock tree, with the flow's
                         wire estimates
``make sram-lead``       the routed layouts, with the extraction of the 120 MHz
                         sign-off runs
``make sram-lead-bad``   the routed top with bank 2's branch slowed until its clock
                         pin lies behind the register tree, which must fail
======================== ==========================================================

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB side of the bridge.
Each asserts asynchronously and is released through a two-stage synchronizer in
its own domain. The partition synchronizes the top's core reset again. In
``test_mode`` the synchronizers are bypassed so that the tester controls the
resets.

The core reset alone clears the intake, the buffer and grid state, the replay
controller, the pipelines and the area registers, while the APB side keeps
running. The SRAM contents are not cleared, and the slot valid bits make them
unused. ``late_bank`` returns to 0. ``fft_ready`` is low while the core domain or any partition is in reset.
Tones of a burst that go on after a core reset ends have no ``fft_sop`` and
are taken as stray.

The APB side sees a core reset through a flag that ``rst_n`` sets
asynchronously and that clears two ``pclk`` edges after ``rst_n`` rises. The
flag clears the request at once, and only the core side's synchronizer reads
the request. One flip-flop copies the flag at every ``pclk`` edge, and the
other registers of the APB side read that copy, so they see a core reset only
at ``pclk`` edges. While the copy shows the flag set, no request is raised and
an access ends with ``apb_pslverr``; an access in flight ends the same way. The
copy taken at the edge that raises ``apb_pready`` also gates the response, so
an access answered at that edge ends with ``apb_pslverr`` and no data when
``rst_n`` fell before it. The APB reset alone clears the APB side. After either reset the APB side raises no new
request until it has seen the acknowledge low, with ``apb_pready`` low
meanwhile. Address, direction, write data and read data are held in registers
without reset, loaded only while the handshake is idle and kept until it is
idle again, so a reset of one side never changes what the other side samples.

Minimum reset lengths
---------------------

=========== ============================ ========================================
reset       minimum low time             reason
=========== ============================ ========================================
``rst_n``   2 ``clk`` periods (19.2 ns   every core flop clears on assertion and
            at 104 MHz, 16.7 ns at       the APB flag is set asynchronously, so
            120 MHz)                     the length only has to be a clean pulse
``presetn`` 8 ``pclk`` periods (160 ns), the core side finishes any handshake
            with ``clk`` running         it has started within 10 ``clk`` cycles
                                         (96 ns at 104 MHz) after the request
                                         falls, and the acknowledge
                                         synchronizer needs two more ``pclk``
                                         edges to show it low
=========== ============================ ========================================

The ``presetn`` minimum is what keeps the handshake in step after an APB reset.
The APB side waits for the acknowledge to be seen low, but its synchronizer is
cleared by the same reset, so only the length of the reset guarantees that a
request which the core side had already taken is answered and withdrawn before
the APB side starts again. The core side therefore has to answer within 9
``clk`` cycles of sampling a request. The core side can also take a request that
was withdrawn by ``presetn`` before it saw it; that access may then take
effect. The bridge's Murphi model shows that 5 ``pclk`` periods suffice when
the core side answers in its 10-cycle bound and that 4 do not, so the
minimum of 8 has three periods of margin.

A write takes effect exactly when the core side samples its request, so an
access that a reset cuts short may or may not have taken effect, and software
reads the register back.

Test
====

Every flip-flop is a scan flip-flop. Each partition has four chains; the top
has three chains on ``clk`` and one on ``pclk``, twenty in all, and no chain
changes clock. Chains are stitched by location after the first global
placement, and the top's again after its cells are given their rows (section
Corridor layers), so that its chains follow the final placement; no chain
ends on a synchronizer's first stage. The scan ports
stand in the RTL of both levels, with the scan outputs tied low until the
chains are stitched. ``scan_en`` is distributed by a buffer tree.

Floorplan
=========

The outline is rectangular, 1:1.6 wide to high, with tones entering west,
combined outputs leaving east and APB on the north edge. It is fixed at RTL
freeze from the synthesized cell areas (357,820 um2 in the partition at
``EST_BITS`` 10 and 117,751 um2 of the top's own cells), the SRAM (784.48 by
336.46 um) and the starting utilizations. Utilization is the synthesized
standard-cell area over the area that standard cells may use, which is the core
less SRAMs, partitions, their halos, placement blockages (the gaps between
banks among them), the plain channels and the corridor: 54% in the partition
and 52% at the top, each within 1 point. ``scripts/floorplan/outline.py``
derives every size below.

Top level
---------

============================ =================================================
region                        size
============================ =================================================
west bank column              336.46 um wide and a 15 um halo (banks rotated
                              R90, pins east), bank ``b`` beside partition row
                              ``b``, the gaps between banks blocked
west cell strip               68.70 um (x 356.26 to 424.96 um)
routing corridor              111.20 um (x 424.96 to 536.16 um), no cells and
                              no rows
partition column              1,508.16 um wide, four rows of 801.36 um with
                              30 um plain channels
east strip                    15.36 um, one buffer for each east port
die                           2,064.82 by 3,303.72 um (1:1.6), 6.82 mm2
============================ =================================================

The partition's row count is the one free choice. It sets the column (4 x
801.36 + 3 x 30 = 3,295.44 um), the core height in whole rows (872 rows,
3,296.16 um) and with the core margins the die height. The
width then follows from 1:1.6. The west strip is the only area open to the
top's cells, since the east strip lies inside the partitions' halo and the
bank column is blocked, so its width is 117,751 / 0.52 / 3,296.16 = 68.70 um.
What the width leaves between the strip and the partitions is the corridor.

The corridor must carry the nets that cross a boundary between partition
rows. These are the crossbar's bank data (each bank feeds all four areas, so
256 nets cross every boundary), the intake bus to the four banks, the register
bus and its returned data, and their control. Placed on the revised outline
(try 4 of the run record Outline), 592 nets crossed the middle boundary, 422
and 466 the others. Partitions block
every layer to TopMetal1, so these nets have the vertical tracks west of the
partitions: Metal2 and Metal4 in the corridor and the banks' halo, half of
Metal2 and Metal4 over the strip, whose cells take the rest, and TopMetal1
from the core edge to the partitions. Where there are rows, the via stacks
under the grid's TopMetal1 straps (a VDD and a VSS strap every 50 um) take 8
of the 52 lower tracks in each 25 um. The corridor has no rows and loses none.
The smallest row count whose tracks carry the nets at 80% at most is taken.

The partition's width is set by 54.8% rather than 54%, which is within the
1-point tolerance and gives the corridor 12 um more. This uses the tolerance
up: release 1.0's partition left 1,300 um2 of cells to the tolerance, and
release 1.2, with release 1.1's RTL and its spare cells, leaves 126 um2.
With 210 rows this gives 756 tracks (637 on Metal2 and
Metal4, 119 on TopMetal1), so the nets take 78%. The router gives TopMetal1
little of this traffic: in the final route 612 nets cross the middle boundary
and 21 of them use TopMetal1 alone, so Metal2 and Metal4 carry the rest at
about 93% of their tracks there. The 80% bar holds only with TopMetal1
counted. The detailed router completes these nets without a violation. 209 rows would leave a 95 um corridor at 87%, and 211 rows a die of
6.88 mm2. The run record (Outline, section Attempts) shows how the global
route judged each step.

Partition
---------

The partition is 1,508.16 by 801.36 um, 210 rows. Its grid banks form its
west side, bank 0 in R0 at the top and bank 1 mirrored at the bottom, with
their pin edges facing a channel of 793.80 - 2 x 336.46 = 120.88 um inside
the core margins (112.88 um inside the halos). The grid registers sit in that channel, and the tone
input and register bus pins are on the west edge at its height. The grid
banks' read-data registers line the channel in two rows along each bank's pin
edge (section Read-data registers). The pilot unit
and equalizer fill the region east of the banks, and the output registers line
the east edge. The width puts the synthesized cells at 54.8% of the rows
beside and between the banks (652,866 um2).

Pins
----

========== ============ ===========================================================
level      edge         pins
========== ============ ===========================================================
chest      west         100: clock, reset, the FFT link (76), scan enable, test
                        mode and 20 scan inputs
chest      east         236: four combined ports of 54 and 20 scan outputs
chest      north        83: the APB port with its clock and reset
area_est   west         166: clock, reset and test (8), tone (79), replay (8), register
                        bus (39 in, 32 out)
area_est   east         58: the combined port (54) and 4 scan outputs
========== ============ ===========================================================

The register read data ``reg_rdata`` is the one output on the partition's west
edge, since the register bus runs down the top's west strip.

The top's west pins lie within 360 um of the middle of partition row 1. With
them at mid-height, the global route of the first try overflowed most where
the intake logic gathered at the pins, on the middle boundary that every long
bus crosses, and moving them took the overflow down in two tries (run record
Outline). In releases 1.0 and 1.1 the placement did not hold the logic beside
the pins: most of the intake and replay registers lay in row 0 and the reset
synchronizers near the north end. Release 1.2 places them by region (section
Top placement).

Release 1.2 keeps release 1.1's pins at both levels, so that the chip
floorplan holds. The pin places are written from release 1.1's final DEF of
each level into ``flow/LEVEL/pin_places.tcl`` and placed before the pin
placer runs, which then finds no pin to move.

Spare cells
-----------

Release 1.2 is the base layer set of the next tape-out, so that a later fix
can be made in metal alone. Release 1.1's change of the pilot unit, made in
metal, would have needed 16 flip-flops and 236 gates (its synthesized cone
before buffering) within reach of the logic that it touched, about 250 cells
or 1% of the partition's placed cells. Each level therefore plans about 1% of
its cells as spares, in groups beside the logic that a fix is most likely to
touch.

A group holds the mix of such a cone, with one flip-flop for about eleven
gates:

=========================== ===== =============================================
cell                        count use
=========================== ===== =============================================
``sg13g2_sdfrbpq_1``        1     scan flip-flop with reset
``sg13g2_inv_2``            2     inverter
``sg13g2_nand2_2``          2     two-input NAND
``sg13g2_nor2_2``           2     two-input NOR
``sg13g2_a21oi_2``          1     three-input AND-OR-invert
``sg13g2_o21ai_1``          1     three-input OR-AND-invert
``sg13g2_mux2_2``           1     two-input multiplexer
``sg13g2_xor2_1``           1     XOR
``sg13g2_buf_2``            1     buffer
``sg13g2_tiehi``            1     tie high, itself spare
``sg13g2_tielo``            4     tie low for the group's 27 inputs
=========================== ===== =============================================

A group is 17 cells and 225 um2, packed in four rows of 16.80 by 15.12 um.
Every spare input is tied low through the group's tie-low cells, at most eight
inputs on each (the library's fanout limit), and every output is left
unloaded. The flip-flop's ``CLK`` and ``RESET_B`` are tied low too, so that it
adds no load or skew to the clock tree and holds a constant 0, and it has no
timing check. A fix that uses it connects ``CLK`` to a leaf net of the same
gated or free branch as the logic that it joins (the nearest leaf can be
behind another clock gate), ``RESET_B`` to that logic's reset through the
group's spare buffer where the reset's leaf already drives eight loads, ``D``
to its logic, and ``SCE`` and ``SCD`` to ``scan_en`` and the nearest chained
flop, so that the chains keep every flip-flop. Instance names begin with ``spare_`` and
the group's name. Spares are placed and fixed before the first global
placement and held ``dont_touch``, so repair never uses, sizes or moves them,
and they stay out of the scan chains until a change uses them.

Starting utilization is counted with the spares. In the partition the 54%
target with its 1-point tolerance allows 55.0% of 652,866 um2, or
359,076 um2. Up to release 2.0 the partition held release 1.1's 358,275 um2
of synthesized cells, so only three groups fit (675 um2, 54.98%), 51 cells or
0.2% of the partition. Release 2.1 recovers 6,204 um2 in synthesis (section
Partition area) and holds 20 groups of 340 cells and 4,500 um2, with 20
flip-flops and 220 gates, about 1% of the partition's placed cells without
its ties. Its starting utilization is then 54.62%, and 2,004 um2 stay free
below the 55.0% bound less the 500 um2 kept for a later change's logic.

The partition's groups lie beside the logic that a fix is likeliest to touch:

=================== ====== ====================================== ==========================================
logic               groups register names of the logic            reason
=================== ====== ====================================== ==========================================
pilot unit          7      ``u_pilot.*`` without the Gold         release 1.1's change lay there, in its
                           generator                              burst and snapshot control
equalizer           4      ``u_equalizer.*``                      the largest unit, with the marker and
                                                                  replay handling
area registers      3      ``u_registers.*``                      the register map, where a new field or
                                                                  flag lands, as release 1.3's did at the top
Gold generator      2      ``u_pilot.u_gold.*``                   the sequence's start and jump for each
                                                                  subframe and area
grid bank 0 control 2      ``u_grid.bank_address``,               the SRAM's select, write and address
                           ``bank_select`` and ``bank_write`` of  sequencing
                           bank 0
grid bank 1 control 2      the same of bank 1                     the same
=================== ====== ====================================== ==========================================

The groups' centres (um) and the logic beside them:

============ ============ ============ ============ ============ ============
group        centre       group        centre       group        centre
============ ============ ============ ============ ============ ============
pilot0       834, 456     equalizer0   311, 400     gold0        858, 593
pilot1       863, 181     equalizer1   1,028, 561   gold1        868, 711
pilot2       944, 77      equalizer2   1,335, 691   bank0_0      557, 435
pilot3       1,043, 325   equalizer3   1,383, 355   bank0_1      588, 437
pilot4       1,138, 118   registers0   696, 386     bank1_0      520, 363
pilot5       1,206, 313   registers1   811, 419     bank1_1      542, 369
pilot6       1,314, 92    registers2   838, 307
============ ============ ============ ============ ============ ============

Each unit's registers in a placed partition are split into as many clusters
as it has groups (k-means), and a group is centred on each cluster
(``flow/area_est/spare_plan.txt``, written into ``flow/area_est/spares.tcl``
by ``scripts/spares/centres.py``). The centres come from a layout of release
2.1's netlist, because the logic moves with the netlist: at release 2.0's
places the Gold generator's groups ended about 430 um from its registers.
In release 2.1's final layout every group's flip-flop lies within 22 um of a
register of its unit, with 14 to 247 of that unit's registers within 150 um
(run record of release 2.1). Seven groups near the pilot unit hold 7
flip-flops and 77 gates, so a change of release 1.1's full size (16 and 236)
stays a functional ECO.

The top has the room for its 1%:

========== ============ ====================== ==========================================
level      group        centre (um)            beside
========== ============ ====================== ==========================================
chest      intake       378, 1,236             intake, in its region
chest      replay       390, 1,650             replay control, west of its region
chest      crossbar     390, 2,065             area 2's crossbar outputs
chest      bridge       385, 3,150             APB bridge, north end of the strip
chest      grid_south   378, 420               strip, row 0
chest      grid_north   378, 2,450             strip, near the top of row 2
========== ============ ====================== ==========================================

The six groups of the top are 102 cells, 1,350 um2, which brings its starting
utilization from 51.5% to 52.1%.

Release 1.3 uses 18 of the top's spares for flag ``off`` and the new ``ID``
(section Flags and counters). Its event register and the two gates in
front of it are in the ``intake`` group. The flag, its set-and-clear logic and
the read data of ``STATUS`` bit 5 and ``ID`` bits 0 and 1 are in
``grid_south``, which lies 150 to 270 um from the global registers. The
write data bit 5 of the APB bridge runs 2.8 mm south, so it is repeated by the
spare buffers of ``bridge``, ``grid_north`` and ``replay``. The global
registers' read multiplexer is not rebuilt. The three read data bits are
changed at the D pins of their registers, with the multiplexer's own
``ID`` and ``STATUS`` selects.

The clock of a spare flip-flop cannot come from a leaf net, because every leaf
of the top's free-running clock already drives eight registers, the library's
fanout limit. The group's spare buffer therefore makes a one-register leaf off
the nearest level-6 net of the tree, whose buffers drive four or five leaves.
A buffer with one load is quicker than a leaf buffer with eight, so the two
flops are clocked about 0.07 ns before the median register and 0.04 ns before
the earliest one of release 1.2 (slow corner), and the top's clock skew grows
by as much. The reset then comes from the nearest reset-tree leaf that drives
fewer than eight loads, at 112 and 153 um. ``SCE`` comes from a scan-enable net with room, and
the flop follows the nearest chained flop of the ``clk`` domain in its chain.
A later change should plan on the same connections. After release 1.3 the
``intake`` group has no flip-flop or buffer left and ``grid_south`` only one
NOR gate, so a further change near the global registers would draw on the
``crossbar``, ``replay`` and ``grid_north`` groups, whose flip-flops are free.

Partition area
--------------

Release 2.1 keeps the partition's function, ports, pin order, outline,
SRAMs, macro placement and both grades, and recovers the area for its spare
groups (section Spare cells). Its bounds follow from the 652,866 um2 of
placeable area:

=================================================== ================ ===========================================
bound                                               figure           reason
=================================================== ================ ===========================================
synthesized cells and spares                        at most          55.0% less 500 um2 kept for a later
                                                    358,576 um2      change's logic
synthesized cells, with 4,500 um2 of spares         at most          at least 4,199 um2 below release 2.0's
                                                    354,076 um2      358,275 um2
synthesized cells and spares                        at least         53.0%, the tolerance's lower end
                                                    346,019 um2
placed cell area (sign-off's ``cell_area_um2``)     at most          release 2.0's 424,778 um2 and the
                                                    426,078 um2      1,300 um2 by which layouts of one netlist
                                                                     differ
worst setup slack, 8.333 ns, slow corner, routed    at least         room for a metal-only fix (below)
                                                    +0.50 ns
=================================================== ================ ===========================================

The placed-area bound makes the spares be paid for in placed area, so that
no area moves from synthesis into repair; what each stage of the layout adds
is compared by kind with release 2.0's. ``EST_BITS`` stays 10.

The slack floor is about half of release 2.0's +0.952 ns. A metal-only fix
takes its gates from a group up to 150 um from the logic that it changes,
and clocks a spare flip-flop through the group's buffer from a net of the
tree. Release 1.1's change, made in the netlist, cost the partition 0.064 ns
of setup and clocked its new flip-flops 0.07 ns late. The floor leaves
several such detours on a worst path, and it lies above the 0.4 ns by which
the synthesized slack moves with unrelated changes, so that a recovery is
judged on the laid-out partition and not on synthesis.

An RTL change for area names the report that calls for it, keeps every
port's cycle timing, full scan, clock gating and every reset that this
specification requires, and is proved equal to release 2.0's RTL at the
changed unit's outputs, sequentially where registers change. A change whose
proof does not finish is not taken, since the bench cannot see every one (a
power sum cut from 32 to 30 bits passes every case).

Release 2.1 changes no RTL. Synthesis maps the partition at its longest
search, which builds at three efforts and keeps the best by its estimate.
That gives 352,072 um2, 6,204 um2 (1.7%) below release 2.0, all in the
mapped gates: the flip-flops stay 3,076. The netlist is proved equal to the
unchanged RTL as every netlist is. The top is mapped as before, so its
netlist stays release 2.0's.

Workload power
--------------

Release 2.2 keeps release 2.1's function, ports, pin order, outline, SRAMs,
macro placement, spare groups and both grades, and lowers the power of the
locked bench's workload. The figure is sign-off's ``power_mw``, on the final
netlist with its extracted parasitics at the signed-off period, and the top
counts each partition by the partition's own run at the same grade.

=========================== ==================== ============== ===========================================
configuration               release 2.1 (mW)     bound (mW)     reason
=========================== ==================== ============== ===========================================
``area_est``, 9.6 ns        6.279                at most 5.336  15% of the partition's power
``area_est_120``, 8.333 ns  7.232                at most 6.146  the same; 6.147 would accept a cut of 14.996%
``chest``, 9.6 ns           36.442               at most 32.797 10% of the top's power
``chest_120``, 8.333 ns     41.934               at most 37.740 the same
=========================== ==================== ============== ===========================================

The area bounds of release 2.1 hold (section Partition area), and the slack
floor of +0.50 ns at 8.333 ns stays.

The timer weighs an SRAM access by the ``when`` condition of the macro's
clock power, with the probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN``
taken as independent. In this design a read or write enable implies
``A_MEN``, so sign-off's figure credits each access with the select's duty
(0.13 to 0.17) of its energy: 0.33 mW for release 2.1's grid reads, whose
46,800 accesses of 91.8 pJ take 2.39 mW. ``make power-report`` prints both
figures beside the accesses that the function needs.

A power change names the line of that report which calls for it, keeps every
port's cycle timing, the latency, full scan, every reset and the ordering
rules of the interface, and is proved equal to release 2.1's RTL,
sequentially where registers change, at a boundary that the proof names.
Ports are compared in every cycle (``comb_*`` zero while not valid,
``reg_rdata`` zero outside its read cycle). A value passed between units is
compared only under its qualifier:

======================================== ==========================================
value                                    defined while
======================================== ==========================================
``tone_data`` and the tone's fields      ``tone_valid``
``reg_addr``                             ``reg_sel``
``reg_wdata``                            ``reg_sel`` and ``reg_write``
grid write address and data              the grid write request
grid read address                        the grid read request of its bank
======================================== ==========================================

Top placement
-------------

The top's own logic is placed in regions of the west strip during the global
placement. The placer keeps other cells out of a region, so each region is
sized from its own cells' area at 50% density, and the regions are released
before repair, so that repair buffers, the reset tree and the strip's other
cells are placed freely and legalization moves the region's cells no further
than the nearest free sites.

============== ===================================================================
region         place
============== ===================================================================
core reset     the core reset synchronizer, the areas' release synchronizer and
               ``fft_ready``, in a 30 by 40 um box at the strip's west edge beside
               ``rst_n``
APB reset      the APB and request synchronizers and the core reset flag, in a 40
               by 40 um box at the north edge beside ``presetn``
intake         the strip west of a 25 um band on the corridor side, centred on the
               tone pins, round the core reset's box
============== ===================================================================

The strip's west edge in this table is the east side of the banks' 20 um
read-data band (section Read-data registers), so no region reaches into it.

Regions for the replay control across the middle channel and for each area's
crossbar outputs beside its partition's pins, both in the 25 um band on the
corridor side, were tried (run record Release 1.2) and are not used: they
drew the bank data and the replay select together at the middle boundary,
whose crossings rose from about 560 to 855, Metal4 there to 111% of its
tracks, and the routed setup slack fell to +0.38 ns. A region for area 3's
crossbar outputs alone, just below the upper boundary, raised that
boundary's crossings from 507 to 530, since the other areas' bit slices
stayed spread over the strip; with a second region for the global registers
beside the bridge the upper boundary fell to 471 but the lower one rose from
496 to 544 (tries 11 and 12). The replay control and the crossbar are left
to the placer, which spreads them over the strip's width: in release 1.2's
layout a third of the crossbar's cells and a quarter of the replay
control's lie in the 25 um band on the corridor side.

The synchronized core reset reaches the four partitions and 489 of the top's
own loads, among them the areas' release synchronizer, which only times
``fft_ready``. The second stage of the core synchronizer feeds the test-mode
multiplexer, whose output is the core reset. It is distributed as a planned
tree, built on the global placement before repair: a root buffer beside the
multiplexer, one tap for each partition row on the corridor side at
the row's middle, which drives that partition's ``rst_n``, and below each tap
the row's loads in groups of at most eight in order of height, with one more
level of groups where a tap would have more than seven. Repair may size these
buffers and add repeaters to the long wires between the root and the taps.

Read-data registers
-------------------

Every SRAM output is registered beside its pins (section Timing budgets).
Before the global placement, ``flow/read_registers.tcl`` puts the register of
each ``A_DOUT`` bit in use just outside the SRAM's halo, across from its pin,
and holds it there through the global placement. The registers are then freed
for legalization and repair. A bit in use that does not reach exactly one
register, directly or through buffers and inverters, stops the flow.

At the top the banks' pins face east, and their registers take a band 20 um
wide east of each bank's halo. In the partition the grid banks' pins face the
channel between the banks and lie 11.24 um apart, while a register is
16.8 um wide, so the registers of each bank take two rows in turn. Every
``A_DOUT`` bit in use (64 of each bank, and 4 x ``EST_BITS`` = 40 of each
grid bank) then drives its register alone, 16 to 38 um away.

Corridor layers
---------------

The long vertical runs west of the partitions crossed the middle boundary 612
times in release 1.1's route (446 and 543 at the other two). The usage report
counts, at each boundary, the nets whose route guide crosses it on each
vertical layer, against every track of that layer in the region: Metal2 and
Metal4 have 143 tracks each over the strip and 231 each in the corridor, and
TopMetal1 108 over the bank column, 20 over the strip and 33 in the corridor,
straps included. By these counts 80% of Metal2 and Metal4 in the strip and
the corridor is 598 nets. The outline's own sizing (section Top level) is
stricter, since it leaves half of the strip's tracks to the cells and takes
TopMetal1 net of its straps: 637 and 119 tracks, or 605 nets at 80%, so 612
crossings are 81% by that rule, and the outline was sized with 592 from an
earlier placement. Release 1.1's router put 21 of the middle boundary's nets
on TopMetal1 and Metal4 carried 93% of its tracks in the corridor.

Release 1.2 keeps the outline, so the crossings have to stay near release
1.1's, and their share of each layer is set in global routing. At each of the
three boundaries about 500 nets cross west of the partitions: the bank data
into the crossbar and its outputs (about 260 at the middle and upper
boundaries, which is the least that per-area multiplexers allow at the
middle), the register bus and the read data of the areas and the global
registers (150 to 190), and the intake's and the replay control's traffic to
the banks. That is about 70% of the 748 Metal2 and Metal4 tracks of the
strip and the corridor, so the plan is a balance between the two regions and
the two layers rather than more tracks.

The router fills Metal4 up to its capacity first and leaves Metal2 room.
Metal4 west of the partitions (the bank column, the strip and the corridor)
therefore keeps 0.9 x 0.85 of its tracks, 76.5%, and Metal2 keeps the top's
common 85% everywhere, the strip included. Metal2 over the strip was once cut
by a further 18% for the cells' pins; that moved the long runs from the strip
into the corridor, whose Metal4 then carried 81% of its tracks at the upper
boundary while the strip's Metal2 stayed near 60%. Without that cut the strip
takes its share, and the detailed route stayed clean. ``make usage-chest``
reports each layer at each boundary and fails above 80% on any layer of the
strip and the corridor and on TopMetal1 over the bank column.

TopMetal1 is left to the router, which keeps it at 30 to 40% in the strip and
the corridor and below 15% over the bank column. Runs that were given
TopMetal1 by name crowded it beyond its tracks in detailed routing, also with
the corridor's straps taken out (run record Release 1.2, tries 8 to 10).
Regions for area 3's crossbar outputs below the upper boundary and for the
global registers beside the bridge moved crossings from one boundary to
another rather than lowering them (tries 11 and 12). Neither is used. With
the Metal2 cut taken off, the largest use of any layer at any boundary is
75% (the corridor's Metal4 at the lower boundary).

Rows by the data flow (release 2.0)
-----------------------------------

With the read-data registers held beside the banks, the global placement left
734 nets across the upper boundary, and the strip's Metal2 and the
corridor's Metal4 above 80% of their tracks. Traced to their ends, the
crossings that the plan did not count were the top's registers at each
partition's pins lying in the next row, the read-back and write registers of
the register bus (150 to 200 nets at each boundary against the 71 of the
sizing), scan links that the placement had pulled apart after the chains
were stitched, and the short nets of the cells on either side of each
boundary. The top therefore places by the data flow across the rows, after
the global placement and before repair:

* the boundaries lie in the middle of the channels between partitions, and
  each partition's row reaches from one to the next;
* the top's registers at each partition's west pins (entry, tone and replay
  registers, and the register bus's row registers) go to that partition's
  row, and the banks' read-data registers stay beside their banks;
* every other cell goes, in passes, to the row where its nets cross the
  fewest boundaries, while each row's cells fill at most 80% of the strip in
  that row;
* every cell then lies at least 40 um from a boundary, so that only long nets
  cross it;
* the scan chains are stitched again by the new locations.

Scan pins and nets of more than 40 pins are left out of the count, and cells
keep their x. The detailed placement legalizes the moved cells, and repair
and the tree follow as before. ``make usage-chest`` judges the result from
the global route.

Timing budgets
==============

Every clock has a setup uncertainty of 0.3 ns and a hold uncertainty of
0.05 ns, and cell and net delays are derated by 5% early and late. Setup is
checked at the slow corner, and hold at the slow and the fast corner. The two
speed grades (section Speed grades) differ in the core period and in the
budgets that are taken from it.

=========================================== ================ ================
item                                        104 MHz grade    120 MHz grade
=========================================== ================ ================
``clk``                                     9.6 ns           8.333 ns
``pclk``                                    20 ns            20 ns
scan shift, both clocks                     40 ns            40 ns
``fft_*`` input delay                       3.8 ns           3.8 ns
``fft_ready`` output delay                  3.8 ns           3.8 ns
``comb*`` output delay                      4.8 ns           4.8 ns
``apb_*`` input and output delay (``pclk``) 9 ns             9 ns
partition boundary, top's side (40%)        3.84 ns          3.33 ns
scan ports on ``clk`` (40%)                 3.84 ns          3.33 ns
crossings and asynchronous resets           9.6 ns           8.333 ns
=========================================== ================ ================

Crossings and the asynchronous resets are bounded by a ``set_max_delay`` of
one core period, with the hold check removed.

A path from a port has the period less the port delay and the setup
uncertainty, and so does a path to a port:

=========================================== ================ ================
path                                        104 MHz grade    120 MHz grade
=========================================== ================ ================
``fft_*`` port to the intake's registers    5.5 ns           4.23 ns
partition's output register to ``comb*``    4.5 ns           3.23 ns
=========================================== ================ ================

The SRAM's clock-to-output at the slow corner is 7.27 to 7.58 ns in its
Liberty table, 7.63 to 7.96 ns with the late derate. With about 0.32 ns of
setup of the scan flip-flop that takes the data and the 0.3 ns uncertainty, a
read takes up to 8.58 ns. That leaves 1.02 ns at 9.6 ns. At 8.333 ns the SRAM
must be clocked at least 0.4 ns ahead of its data register after the derates
(section SRAM clock lead), which leaves about 0.15 ns for the wire from
``A_DOUT``. The data register must therefore lie within about 100 um of its
``A_DOUT`` pin, and ``A_DOUT`` drives that register alone (section Read-data
registers).

A bank's data register reaches its area's entry register in the crossbar
through up to about 2.5 mm of wire and the bank and bus select, about 2 ns
when repeated, which fits either period.

Partition ports
---------------

The top's side of a register-to-register path into or out of a partition takes
at most 40% of the period, 3.84 ns at 9.6 ns and 3.33 ns at 8.333 ns. The
partition's inputs and ``reg_rdata`` are constrained at that figure. A
``comb_`` output drives the top's ``comb*`` port through one buffer and about
1,400 um of wire, about 0.25 ns, so its partition budget is 4.8 + 0.3 = 5.1 ns
at both grades. The partition keeps the period less 5.1 ns and the 0.3 ns
uncertainty from its clock pin to the output pin. The 40% rule would have
allowed more there than the top can take:

=========================================== ================ ================
``comb_`` clock pin to output pin           104 MHz grade    120 MHz grade
=========================================== ================ ================
with the 5.1 ns output delay                4.2 ns           2.93 ns
by the 40% rule                             5.46 ns          4.70 ns
=========================================== ================ ================

Speed grades
============

Release 2.0 is the 120 MHz grade of release 1.3. It has the same function,
ports, pin order, outline, SRAMs and macro placement, with new base layers at
both levels that are laid out again and closed at 8.333 ns. Each level's
layout is signed off against the limits of both grades, ``chest`` and
``area_est`` at 104 MHz and ``chest_120`` and ``area_est_120`` at 120 MHz. The
two sets of limits differ only in the core period and the crossing bound that
follows from it. The constraints description (Hyrax-CHEST constraints,
section Speed grades) gives how each run selects its grade.

The ports keep their cycle timing. The first combined tone of area ``a``
still leaves in cycle ``B + 35 + a``, and the read-to-port latency stays
8 cycles (section Pipeline and latency).

Synthesis maps both levels against the 104 MHz constraints. In release 2.0
the partition's starting utilization was 54.98%, 126 um2 below the 55% that
its tolerance allows, which left no room for a larger netlist, so the
120 MHz grade is closed in placement, the clock tree and repair. Release 2.1
maps the partition at synthesis' longest search, still against the 104 MHz
constraints, to make room for its spare groups (section Partition area).

Size
====

The requirements estimate about 17,000 placed cells in each partition and 9,000
of the top's own. ``EST_BITS`` (10 to 14, planned 12) moves the partition size
most, through the eight 16 by ``EST_BITS`` multipliers and four squarers of the
equalizer, and is set from the first synthesis. The chosen value and the counts
are recorded with the runs.

RTL freeze
==========

The RTL was frozen at commit 7f746ea, and the outline above was fixed from its
synthesis. A later change to the RTL names, in its commit message, the report,
review finding or failing test that calls for it.

Release 1.1 engineering change
==============================

Release 1.1 changes the pilot unit's handling of ended bursts, as described in
the section Ended pilot bursts, and nothing else. It is made as a functional
ECO on the routed layout of release 1.0: the RTL of release 1.0 stayed as it
was, and the change was a patch that the build applied to a copy. Release 1.2
takes the changed RTL as its own and lays it out again.

In release 1.0 the pilot unit holds one ended burst at a time. It commits a
good burst once its pipeline drains, or, when the next burst has started, nine
cycles after that start, and then keeps further commits back until the
snapshot of a pilot 10 is taken. An end that arrives while another is held is
lost. A burst of fewer than 10 tones that directly follows a good one, or
three bursts within three cycles, can therefore lose the end of an earlier
burst, and with it a pilot-10 snapshot, which only the next ``tone_frame``
then takes. The link allows both, because a burst
may end after any tone and bursts may follow each other with no idle cycle. An
FFT that restarts (its own reset or a resynchronization) can cut a burst after
a few tones and start the next one at once.

Release 1.1 commits a good burst a fixed 10 cycles after its end, which is
when its sums are complete, whatever follows it. Because good bursts are
1,200 cycles apart, one counter serves the commit. Ends and frames that need
no sums are handled in their own cycle. Behind a good burst, they are summed
up in a bit that calls for the good burst's snapshot and a count of later
pilot-10 ends with the subframe of the last, and the snapshot counter steps by
that count. The change stays inside ``area_est``, adds no port and no memory,
and replaces 17 registers of the end control with 19, with 10 fewer cells in
the synthesized partition. A change that needs a port, a memory, or logic of
more than about 2% of the partition's cells is not made as an ECO.

On the layout, the changed logic is brought in from a synthesis of the patched
RTL: the fan-in cones of the changed registers down to the gates that match
release 1.0's netlist, with the registers matched by name. What is left dead is
removed. Only new and resized cells are placed, every other cell keeps its
place, the new registers hang on the existing clock tree, and the changed nets
are routed again. The partition's outline, pins and pin order stay those of
release 1.0. The top's own layout stays as released: it takes the new
partition's GDS, netlist and abstract, and is timed and merged again.

Two-area derivative
===================

Release 3.0 adds a second product for receivers that monitor at most two
MBSFN areas. Its top level ``chest2a`` holds two copies of release 2.2's
partition, ``u_area0`` in the south and ``u_area1`` in the north, both R0, a
symbol buffer of two 2048x64 SRAMs, and the intake, crossbar, APB bridge,
global registers and reset and test logic of ``chest``. The partition is
placed as it was signed off in release 2.2, with the same build, views and
GDS. The derivative is offered at 104 MHz only, and ``chest`` and
``area_est`` are not changed by it.

The requirements describe the four-area product alone, so the derivative is
the project's own decision. A receiver that monitors two areas needs half the
partitions and half the read ports of the symbol buffer. The partition's
abstract and timing views were written so that it can be placed as a hard
block, and one 2048x64 SRAM (491,634 um2) takes less area than the two
1024x64 SRAMs that hold the same words (527,892 um2). The targets of the
requirements bind ``chest`` and ``area_est`` alone. ``chest2a`` is judged
against limits of its own, which are those of ``chest`` at 104 MHz wherever
they apply (section Targets of the derivative), and no aspect ratio is
required of it.

Function
--------

Areas 0 and 1 behave as in ``chest``. For the same west traffic, APB accesses
and area registers, ``comb0_*`` and ``comb1_*`` carry the same values in the
same cycles as ``chest``'s, and every register reads as in ``chest`` but
``ID`` and the blocks of areas 2 and 3. The subframe and symbol rules, the
intake rules, the replay schedule, the flags and counters, the area
configuration and every rule of the interface where requests meet stay as
given in the sections above.

Ports
-----

========== ===== ============================================================
edge       pins  ports
========== ===== ============================================================
west       92    ``clk``, ``rst_n``, the FFT link (76), ``scan_en``,
                 ``test_mode`` and ``scan_in[11:0]``
east       120   ``comb0_valid``, ``comb0_sop``, ``comb0_symbol[3:0]``,
                 ``comb0_data[47:0]``, the same four of ``comb1_``, and
                 ``scan_out[11:0]``
north      83    ``pclk``, ``presetn`` and the APB port
========== ===== ============================================================

The west and north ports, and each of the two combined ports, are those of
``chest`` with the same timing and meaning (Hyrax-CHEST interface, section
Top level ``chest2a``).

Registers
---------

The register map is ``chest``'s. Area ``a`` occupies 0x100 bytes from
``0x100 (a + 1)`` for areas 0 and 1. The blocks of areas 2 and 3 (0x300 to
0x4FF) hold no register. They read zero and ignore writes, as every address
without a register does, and an access there ends without ``apb_pslverr``.
``ID`` reads 0x4348_2001.

Symbol buffer and crossbar
--------------------------

Tone ``k`` of buffer slot ``s`` is held in bank ``k mod 2`` at address
``600 s + floor(k / 2)``, so the three slots take 1,800 of the 2,048 words of
each bank. During a replay area ``a`` reads its global tone ``g = t - a``
from bank ``g mod 2`` at address ``floor(g / 2)``. At replay cycle ``t`` the
two areas read tones ``t`` and ``t - 1``, which lie in different banks, and
an intake write never meets a replay read, as in ``chest``.

The crossbar is ``chest``'s for two areas and two banks. A data register at
each bank's pins takes the word read, and each partition's entry register at
its west edge takes, through a 3-to-1 select, the word of either bank or the
live pilot stream of the intake bus.

Replays
-------

The replay controller counts a replay's cycles from its first marker. A
replay of ``n`` symbols issues area 0's reads at counts 6 to
``1200 n + 5`` and area ``a``'s ``a`` counts after them. It ends at count
``1200 n + 9`` (3,609 or 1,209), three counts after area 0's last read,
whatever the number of areas. In ``chest`` area 3's last read comes one
count before that end. Derived from two areas the trail would be one count,
and the replay would end two counts earlier.

``chest2a`` keeps the trail of three counts. A burst that starts in the last
two counts of ``chest``'s window, as one can after an FFT restart, abandons ``chest``'s replay, so the last tones of areas 0 and 1 are not sent
and flag ``abandon`` is set. With the shorter trail ``chest2a`` would send
those tones and count a completed replay. With the trail kept, a burst
abandons a replay of ``chest2a`` in exactly the cycles in which it abandons
one of ``chest``, and the ports, ``STATUS`` and ``REPLAYS`` agree.

Latency and throughput
----------------------

The pipeline is ``chest``'s (section Pipeline and latency). The latency from
a bank read to the combined tone at the east port is 8 cycles for both
areas, and the first combined tone of area ``a`` leaves in cycle
``B + 35 + a``. While a replay runs each area sends one combined tone a
cycle, so ``FIGURE tones_per_kcycle`` of the workload run, summed over the
two areas, is at least 2,000.

Test
----

Every flip-flop is a scan flip-flop, and the rules of section Test apply.
Each partition keeps its four chains, and the top has three chains on
``clk`` and one on ``pclk``, twelve in all. Chain ``4a + k`` is chain ``k``
of ``u_area<a>`` (chains 0 to 7), chains 8 to 10 are the top's ``clk``
chains and chain 11 its ``pclk`` chain. ``scan_in`` enters the west edge and
``scan_out`` leaves the east edge, with the same index for each chain.

Bank read and clock lead
------------------------

The 2048x64 reads about 1.7 ns later than the 1024x64. Its Liberty views
give, at ``A_CLK``'s rising edge:

==================================================== ==================
figure, ns                                           2048x64
==================================================== ==================
clock-to-output, slow corner, whole table            8.88 to 9.29
the same at clock slews up to 0.35 ns and loads up   8.88 to 9.13
to 0.01 pF
the same with the 5% late derate                     9.33 to 9.58
clock-to-output, fast corner, whole table            3.29 to 3.45
setup at the slow corner, ``A_MEN`` and ``A_WEN``    up to 0.97
hold at the slow corner, clock slews up to 0.35 ns   up to 1.16
(``A_ADDR``, ``A_DIN``, ``A_BM``)
hold at the fast corner, ``A_DIN`` and ``A_BM``      up to 0.48
==================================================== ==================

The input tables are the 1024x64's to within 0.02 ns. The bank's data
register is a ``sg13g2_sdfrbpq_1``, whose setup at the slow corner is 0.34
to 0.36 ns for the 0.07 ns slew of ``A_DOUT`` at that load. With the lead as
defined in section SRAM clock lead, the read needs a lead of at least the
derated clock-to-output, plus the setup and the 0.3 ns uncertainty, less
the period:

================================== ===================================== ========
clock slew at ``A_CLK``            arithmetic                            lead, ns
================================== ===================================== ========
0.11 ns                            9.50 + 0.36 + 0.3 - 9.6               0.56
0.35 ns                            9.58 + 0.36 + 0.3 - 9.6               0.64
0.35 ns, at 8.333 ns               9.58 + 0.36 + 0.3 - 8.333             1.91
================================== ===================================== ========

The 2048x64's window is 1.0 to 1.5 ns at the slow corner after the derates,
and each bank's early branch is tuned to 1.25 ns, the window's middle, within 0.05 ns. At the lower
end the read keeps 0.36 to 0.44 ns. That margin covers the registers that
are clocked before the mean, the wire from ``A_DOUT`` and the 0.03 to
0.15 ns by which the tuning estimate reads above the timer. The upper end is
set by the inputs. At a lead of 1.5 ns the driving register and its wire keep
9.6 - 1.5 - 0.97 - 0.3 = 6.83 ns, more than the 1.25 ns end of the 1024x64's
window leaves at 8.333 ns (5.93 ns), and enough for the intake bus and the
read addresses that run to the far bank. Input hold gains from the lead. At
1.0 ns the hold of up to 1.16 ns and the 0.05 ns uncertainty leave 0.21 ns
of minimum path, which a driving register's own clock-to-output (about
0.27 ns at the slow corner) covers. The fast corner is held by the hold
slack into every SRAM input, as for every SRAM. The data register's hold at
the fast corner is covered by the bank's clock-to-output of at least
3.29 ns, far above any lead.

The SRAM lead check takes the window of each SRAM's kind: 0.75 to 1.25 ns for
the 1024x64 (``chest``'s banks and every grid bank) and 1.0 to 1.5 ns for
the 2048x64. It expects two SRAMs at the top of ``chest2a``. The lead that a
120 MHz grade would need, 1.91 ns, is not offered in this release.

Outline
-------

The outline is derived as ``chest``'s, from the partition's outline, the
2048x64's size (784.48 by 626.70 um), the top's synthesized cells and spares
at 52%, and the nets that cross between the two partition rows. It is the
smallest rectangle that holds the bank column, the strip, the corridor, the
partition column with its channel and the pin edges, with the top at 52%
within one point. ``scripts/floorplan/outline_two_area.py`` derives every
size below.

============================ =================================================
region                        size
============================ =================================================
west bank column              626.70 um wide and a 15 um halo (x 4.80 to
                              646.50 um), banks rotated R90 with their pins
                              east, bank ``b`` beside partition row ``b``,
                              the gap between the banks blocked
west cell strip               90.30 um (x 646.50 to 736.80 um)
routing corridor              52.80 um (x 736.80 to 789.60 um), no cells and
                              no rows
partition column              1,508.16 um wide (x 789.60 to 2,297.76 um), two
                              rows of 801.36 um with one 30 um plain channel
east strip                    15.36 um, one buffer for each east port
die                           2,317.92 by 1,640.52 um, 3.80 mm2 (width to
                              height 1.413)
============================ =================================================

The column is 2 x 801.36 + 30 = 1,632.72 um. It sets the core height in
whole rows of 3.78 um (432 rows, 1,632.96 um), and with the core margins the
die height. The strip is the only area open to the top's cells, as in
``chest``. The first synthesis of ``chest2a`` gives 2,828 cells and
75,753 um2 of the top's own, and with the four spare groups (900 um2) the
strip is 76,653 / 0.52 / 1,632.96 = 90.27 um wide, 90.30 um in whole sites.

The one row boundary lies in the middle of the channel. The nets that cross
it are estimated from ``chest``'s measured classes:

=============================================== =========
class                                           nets
=============================================== =========
bank data to the other row's entry register     128
register bus and returned data                  71
intake bus                                      65
tone and replay control                         30
bank control                                    15
scan, clock, reset and test                     35
=============================================== =========

The corridor is sized for these 344 nets on Metal2 and Metal4 alone, at no
more than 80% of their tracks, which takes 430 tracks. The partitions block
every layer up to TopMetal1 and the banks Metal1 to Metal4, so the nets have
Metal2 and Metal4 in the corridor, in the banks' halo and over half of the
strip, less the tracks under the grid's TopMetal1 straps where there are rows
(section Top level). The halo and the strip give 212 tracks, so the corridor
needs 219. In whole sites it is 52.80 um wide and holds 220, and the nets
take 80% of the 432 tracks. TopMetal1 over the banks is not counted,
since ``chest``'s route put only 21 of its 612 crossing nets on it (section
Corridor layers). The bank column, strip, corridor, partition column, east
strip and margins then give the die width.

The west pins lie in partition row 0, from 80 to 700 um below the row
boundary, and the intake and the replay control lie beside them in the same
row, clear of the 40 um band at the boundary that no top cell of theirs
enters (section Rows by the data flow). The APB bridge is at the north end of
the strip, in row 1. Holding the intake and replay control in row 1 with the
bridge overfilled that row, and 729 to 886 nets crossed the boundary
(run record Release 3.0, section Layout tries). In ``chest``'s first
layout the intake lay at the middle boundary, where 658 nets crossed and the
global route overflowed on 8,554 edges (run record Outline, try 1). The east
pins of ``comb<a>_*`` and the scan outputs of ``u_area<a>`` lie at the height
of the partition's own pins, and the top's four scan outputs leave through
the channel. The APB pins are on the north edge from x 670.08 um, above the
strip. The die area, 3,802,594 um2, is carried as a goal of ``chest2a``'s
sign-off configuration from the first layout on (at most 3,802,595 um2).

Spare cells of the derivative
-----------------------------

The top holds four groups of section Spare cells (4 flip-flops and 44 gates,
68 cells with their ties, 900 um2), 1.03% of its 4,648 placed cells without
ties. They are placed before the first global placement, and starting
utilization is counted with them.

================== ====================== =====================================
group              centre (um)            beside
================== ====================== =====================================
``intake``         700, 230               intake, row 0
``replay``         700, 430               replay control, row 0
``crossbar``       700, 1,020             area 1's crossbar outputs, row 1
``bridge``         700, 1,400             APB bridge, north end of the strip
================== ====================== =====================================

Targets of the derivative
-------------------------

The limits of ``chest2a`` are ``chest``'s at 104 MHz wherever they apply.
Sign-off measures the rows down to the die area, and the project's own
checks measure the rest.

=============================== ============================================== ==============================
target                          ``chest2a``                                    measured by
=============================== ============================================== ==============================
``clk``                         9.6 ns, setup uncertainty 0.3 ns, hold         sign-off, setup at the slow
                                0.05 ns, 5% derates                            corner, hold at slow and fast
``pclk``, scan shift            20 ns, and 40 ns on both clocks in shift       sign-off
port budgets                    ``fft_*`` 3.8 ns in and on ``fft_ready``,      sign-off
                                ``comb*`` 4.8 ns, ``apb_*`` 9 ns on ``pclk``
crossings                       ``set_max_delay`` 9.6 ns, hold check removed   sign-off
static IR drop                  1.5% per rail at the top                       sign-off
layers                          signals up to TopMetal1, supply on TopMetal2   sign-off
cells                           13,000, against which sign-off judges the      sign-off
                                synthesized cells
throughput                      at least 2,000 tones per 1,000 cycles          sign-off, from the bench
die area                        at most 3,802,595 um2                          sign-off goal
starting utilization            52% within one point, spares included          outline check
channel between partitions      at most 30 um                                  outline check
corridor use                    at most 80% of the tracks at the boundary, on  corridor use check on the
                                every layer of the strip and the corridor and  top's global route
                                on TopMetal1 over the banks
bank clock lead                 1.0 to 1.5 ns at the slow corner, no           SRAM lead check after the tree
                                negative slack at a bank, each data register   and after routing
                                within about 100 um, alone on ``A_DOUT``
read-to-port latency            8 cycles, equal for both areas (limit 10)      bench assertion
hold buffers                    under 8% of cell area                          hold-buffer check
cell list                       zero off-list instances                        cell-list report
spare cells                     five groups, none partly connected, every      spare report
                                spare fixed
flat timing                     no negative slack across ``chest2a`` and its   flat timing check
                                two partitions
reset                           no control output unknown after reset          four-state reset simulation
scan                            every chain of the twelve shifts its pattern   scan shift simulation
core reset tree                 a root beside the test-mode multiplexer and    reset tree report
                                one tap for each of the two partition rows
port clocks                     clock arrivals at the port registers reported  port clock check
hand-off                        every view written and read back               hand-off check
=============================== ============================================== ==============================

Shared sources
--------------

``chest2a`` is built from ``chest``'s sources. The top units ``crossbar``,
``replay_control``, ``intake`` and ``register_bus`` take the number of areas
(``AREAS``), the number of banks (``BANKS``) and the bank address width
(``ADDRESS_BITS``) as parameters, and ``global_registers`` takes ``CHIP_ID``.
Each default is ``chest``'s value (4, 4, 10 and 0x4348_0002), and
``chest2a`` sets 2, 2, 11 and 0x4348_2001. The symbol buffer is not shared.
``chest2a``'s is a unit of its own, ``symbol_buffer_2048``, behind the
wrapper ``sram_2048x64``, so that ``chest``'s ``symbol_buffer`` keeps its four
named banks.

``make signoff`` rebuilds ``chest`` from the shared sources, so its
synthesized netlist must stay release 2.2's byte for byte, and the release
build compares the two (``make compare-netlist-chest``). If they differ,
``chest`` is a changed product. Its top RTL is then proved equal to release
2.2's with the partitions cut out, and it is laid out and signed off again at
both grades, with its figures recorded against release 2.2's.
