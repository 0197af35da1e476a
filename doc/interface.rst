========================
Hyrax-CHEST interface
========================

All ports are active high unless their name ends in ``_n``. Buses are numbered
from bit 0 up. A signal marked "with sop" is sampled only in the cycle in which
its ``sop`` is high.

Top level ``chest``
===================

West edge
---------

==================== ===== ====== ===============================================
port                 width dir    function
==================== ===== ====== ===============================================
``clk``              1     in     core clock, 104 MHz
``rst_n``            1     in     core reset, asynchronous assertion
``fft_valid``        1     in     a tone is on ``fft_data``
``fft_ready``        1     out    low while the core domain or a partition is in
                                  reset, high otherwise; the FFT never sees
                                  backpressure beyond that
``fft_sop``          1     in     tone 0 of a burst; sampled only with
                                  ``fft_valid``
``fft_data``         64    in     antenna 0 I, antenna 0 Q, antenna 1 I,
                                  antenna 1 Q, 16 bits each, two's complement
``fft_symbol``       4     in     symbol number 0 to 11, with sop
``fft_subframe``     4     in     subframe number 0 to 9, with sop
``fft_mbsfn``        1     in     the subframe is an MBSFN subframe, with sop
``scan_en``          1     in     scan shift enable; opens every clock gate
``test_mode``        1     in     bypasses the reset synchronizers
``scan_in``          20    in     scan chain inputs: 0 to 15 the partitions
                                  (four each, area 0 first), 16 to 18 the top's
                                  ``clk`` chains, 19 its ``pclk`` chain
==================== ===== ====== ===============================================

The intake samples the link only while ``fft_ready`` is high. Tones after tone
1,199 of a burst are counted for the length check and otherwise ignored.

East edge
---------

For each area ``a`` from 0 to 3:

==================== ===== ====== ===============================================
port                 width dir    function
==================== ===== ====== ===============================================
``comb<a>_valid``    1     out    a combined tone is on ``comb<a>_data``
``comb<a>_sop``      1     out    tone 0 of a combined symbol
``comb<a>_symbol``   4     out    data symbol number (3 to 5, 7 to 9, 11)
``comb<a>_data``     48    out    I (15:0), Q (31:16), gain word (47:32)
==================== ===== ====== ===============================================

``comb<a>_sop``, ``comb<a>_symbol`` and ``comb<a>_data`` are zero in every cycle
in which ``comb<a>_valid`` is low. A combined symbol is 1,200 tones on
consecutive cycles, tone 0 first, unless its replay is abandoned. The symbols
of one replay follow each other with no gap; a symbol whose slot is not valid
leaves its 1,200 cycles empty. Area ``a`` trails area 0 by ``a`` cycles.

``scan_out`` (20 bits) leaves the east edge in the order of ``scan_in``.

North edge
----------

==================== ===== ====== ===============================================
port                 width dir    function
==================== ===== ====== ===============================================
``pclk``             1     in     APB clock, 50 MHz, asynchronous to ``clk``
``presetn``          1     in     APB reset, asynchronous assertion
``apb_psel``         1     in     APB3 select
``apb_penable``      1     in     APB3 access phase
``apb_pwrite``       1     in     write access
``apb_paddr``        12    in     byte address; bits 1 and 0 are ignored
``apb_pwdata``       32    in     write data
``apb_prdata``       32    out    read data, valid with ``apb_pready``; zero
                                  otherwise
``apb_pready``       1     out    ends the access phase
``apb_pslverr``      1     out    error response, only with ``apb_pready``
==================== ===== ====== ===============================================

The bridge samples address, direction and write data in the setup phase and
holds ``apb_pready`` low in the access phase until the core side has answered.
An access takes a few ``pclk`` cycles, depending on the phase of the clocks.
``apb_pslverr`` is returned only while the core domain is in reset, as the
plan's section on resets describes, and ``apb_prdata`` is zero with it and
with every write. Every address of the 4 KB space can be
accessed; addresses that hold no register read as zero and ignore writes.

Registers
=========

Registers are 32 bits wide. Bits not listed read as zero and ignore writes.
RW registers read back what was written, W1C bits are cleared by writing one,
and RO registers ignore writes. All registers are in the core domain and are
reset by ``rst_n``, to zero unless a reset value is given.

Global registers
----------------

====== ========== ====== ========= ==========================================
offset name       bits   access    function
====== ========== ====== ========= ==========================================
0x000  ID         31:0   RO        0x4348_0002 (release 1.2: 0x4348_0001)
0x004  CTRL       0      RW        intake enable, reset 0; a burst whose
                                   ``fft_sop`` comes while it is clear is
                                   dropped and counted, and sets ``off``
0x008  STATUS     0      W1C       flag ``length``
                  1      W1C       flag ``order``
                  2      W1C       flag ``missing``
                  3      W1C       flag ``abandon``
                  4      W1C       flag ``stray``
                  5      W1C       flag ``off``
                  8      RO        a burst is open
                  9      RO        a replay is due or running
0x00C  BURSTS     15:0   RO        bursts started (every ``fft_sop`` sampled)
                  31:16  RO        bursts dropped, for any reason
0x010  REPLAYS    15:0   RO        replays run to their end
                  31:16  RO        replays abandoned
0x014  GRID       0      RO        ``late_bank``
                  7:4    RO        last pilot symbol seen in this subframe,
                                   0 if none
                  10:8   RO        slot valid bits, slot 0 in bit 8
                  13:11  RO        pilots 2, 6 and 10 ended good in this
                                   subframe (bit 11 for pilot 2)
                  19:16  RO        current subframe
====== ========== ====== ========= ==========================================

The events that set each flag are given in the Hyrax-CHEST specification,
section Flags and counters. Release 1.3 adds flag ``off`` and its ID. In
release 1.2's layout ``ID`` reads 0x4348_0001 and ``STATUS`` bit 5 reads 0
and ignores writes.

The intake judges a burst by ``CTRL.enable`` as it stands after the ``clk``
edge that follows the edge sampling ``fft_sop``. Flag ``off`` is set, and
``BURSTS`` counts the burst, at the second edge after that one. A write takes
effect at the edge that ends the cycle in which the core side samples it.

Area registers
--------------

Area ``a`` (0 to 3) occupies 0x100 bytes from ``0x100 (a + 1)``. Its registers
are inside the partition and are reached over the register bus.

====== ========== ====== ========= ==========================================
offset name       bits   access    function
====== ========== ====== ========= ==========================================
0x00   AREA_ID    7:0    RW        MBSFN area ID, shadowed, reset 0
0x04   AREA_CTRL  0      RW        area enable, shadowed, reset 0
0x08   SF_MASK    9:0    RW        subframe mask, shadowed, reset 0x3FF
0x0C   STATE      0      RO        a shadow write is pending
                  1      RO        active enable
                  15:8   RO        active area ID
                  25:16  RO        active subframe mask, reset 0x3FF
0x10   POWER      31:0   RO        pilot power of the last snapshot
0x14   NOISE      31:0   RO        pilot noise of the last snapshot
0x18   SNAPSHOT   3:0    RO        subframe of the last snapshot
                  5:4    RO        good pilot symbols in it
                  31:16  RO        snapshots taken
0x1C   SYMBOLS    15:0   RO        combined symbols sent (``comb_sop``)
                  31:16  RO        pilot symbols added to the totals
====== ========== ====== ========= ==========================================

Reading AREA_ID, AREA_CTRL or SF_MASK returns the shadow value. STATE shows the
active one.

Fields whose cycle is not given above change within these bounds. Every other
flag, counter and ``GRID`` or ``STATUS`` field shows its event within 20 core
cycles of the link cycle that causes it. An area's ``POWER``, ``NOISE``,
``SNAPSHOT`` and pilot count (``SYMBOLS`` 31:16) change within 45 cycles of
the pilot's last tone on ``fft_data``, and its count of combined symbols
(``SYMBOLS`` 15:0) from 4 cycles before to 6 cycles after the ``comb<a>_sop``
that it counts. ``REPLAYS``, the slot valid bits and ``STATUS`` bit 9 change
within 12 cycles of cycle B + 30 + 1,200 n at the end of a replay of n
symbols, where B is the cycle of the last tone of the burst that made the
replay due.

Top level ``chest2a``
=====================

``chest2a`` is the two-area derivative (Hyrax-CHEST specification, section
Two-area derivative). Its ports, registers and sequences are ``chest``'s,
with the differences below, and every outcome in the section Where requests
meet holds for it too. For the same traffic and accesses, ``comb0_*`` and
``comb1_*`` carry the same values in the same cycles as on ``chest``, and
area 1 trails area 0 by one cycle.

============================ ================================================
item                         ``chest2a``
============================ ================================================
east edge                    ``comb0_*`` and ``comb1_*``, each as
                             ``comb<a>_*`` of ``chest``
``scan_in``, ``scan_out``    12 bits each: 0 to 7 the partitions (four each,
                             area 0 first), 8 to 10 the top's ``clk``
                             chains, 11 its ``pclk`` chain
``ID``                       0x4348_2001
area registers               area 0 at 0x100 and area 1 at 0x200, as in
                             ``chest``
0x300 to 0x4FF               hold no register. Reads return zero, writes
                             are ignored, and the access ends without
                             ``apb_pslverr``
============================ ================================================

Partition ``area_est``
======================

All partition ports are synchronous to ``clk`` except ``rst_n``, ``scan_en`` and
``test_mode``. The top drives every input from a register and samples
``reg_rdata`` into a register.

West edge
---------

==================== ===== ====== ===============================================
port                 width dir    function
==================== ===== ====== ===============================================
``clk``              1     in     core clock
``rst_n``            1     in     the top's synchronized core reset; the
                                  partition synchronizes it again
``scan_en``          1     in     scan shift enable
``test_mode``        1     in     bypasses the reset synchronizer
``scan_in``          4     in     scan chain inputs
``tone_valid``       1     in     a tone is on ``tone_data``
``tone_sop``         1     in     tone 0 of a pilot burst or of a replayed
                                  symbol; sampled only with ``tone_valid``
``tone_pilot``       1     in     the tone belongs to a pilot burst
``tone_data``        64    in     tone, as ``fft_data``
``tone_symbol``      4     in     pilot symbol number, with a pilot's sop
``tone_subframe``    4     in     subframe number, with a pilot's sop and with
                                  ``tone_frame``
``tone_bank``        1     in     grid bank to write, with a pilot's sop
``tone_end``         1     in     one-cycle pulse: the pilot burst has ended
``tone_good``        1     in     with ``tone_end``: the burst had exactly 1,200
                                   tones
``tone_frame``       1     in     one-cycle pulse: the first burst of a new
                                  subframe has started
``replay_start``     1     in     one-cycle marker, 8 cycles before the
                                  ``tone_sop`` of a replayed symbol
``replay_symbol``    4     in     the symbol's number, with ``replay_start``
``replay_keep``      1     in     with ``replay_start``: the symbol's slot is
                                  valid; when low the symbol sends nothing
``replay_bank``      1     in     with ``replay_start``: the bank of the later
                                  pilot
``replay_abort``     1     in     one-cycle pulse: the replay is abandoned
``reg_sel``          1     in     a register access to this area in each
                                  cycle in which it is high (accesses may
                                  follow each other in consecutive cycles);
                                  a write takes effect at the edge that ends
                                  the cycle after its ``reg_sel``, so a write
                                  whose ``reg_sel`` is in the cycle before
                                  ``tone_frame`` meets that load
``reg_write``        1     in     with ``reg_sel``: write
``reg_addr``         5     in     with ``reg_sel``: word offset (byte offset / 4)
``reg_wdata``        32    in     with ``reg_sel``: write data
``reg_rdata``        32    out    read data, two cycles after the ``reg_sel``
                                  of a read; zero in every other cycle, also
                                  two cycles after a write
==================== ===== ====== ===============================================

East edge
---------

==================== ===== ====== ===============================================
port                 width dir    function
==================== ===== ====== ===============================================
``comb_valid``       1     out    as ``comb<a>_valid``
``comb_sop``         1     out    as ``comb<a>_sop``
``comb_symbol``      4     out    as ``comb<a>_symbol``
``comb_data``        48    out    as ``comb<a>_data``
``scan_out``         4     out    scan chain outputs
==================== ===== ====== ===============================================

Sequences
---------

A pilot burst is ``tone_sop`` with ``tone_pilot`` on tone 0, then one tone per
cycle up to tone 1,199 at most, then ``tone_end`` in the cycle after its last
tone. A burst longer than 1,200 tones ends in the cycle after its last tone on
the link, and its tones from 1,200 on are not forwarded. The next burst's
``tone_sop`` can come in the cycle of ``tone_end``. ``tone_frame`` comes with the
first burst of a subframe, in the cycle of its ``tone_sop`` if that burst is
forwarded. Pilot tones reach all four partitions in the same cycle.

A replay of ``n`` symbols gives, for each symbol ``j``, ``replay_start`` exactly
8 cycles before that symbol's ``tone_sop``, and then 1,200 tones with
``tone_pilot`` low on consecutive cycles. The symbols follow each other with no
gap, so the marker of symbol ``j + 1`` arrives during the last tones of symbol
``j``. The first marker comes at least 16 cycles after the ``tone_end`` of the
pilot that made the replay due. ``replay_abort`` may come at any time during a
replay, and no tone of that replay follows it.

Where requests meet
===================

=============================================== ================================================
case                                            outcome
=============================================== ================================================
APB access while the core domain is in reset    ends with ``apb_pslverr``; a write has no effect
``rst_n`` falls during an APB access            the access ends with ``apb_pslverr``, which
                                                rises with ``apb_pready`` by the second
                                                ``pclk`` edge after the fall, or at the first
                                                edge of the access phase if that is later; a
                                                write took effect if the core side had
                                                sampled the request, else not; a read returns
                                                no data. An access whose ``apb_pready`` is
                                                already high when ``rst_n`` falls ends
                                                normally, with its data
``presetn`` falls during an APB access          the access is lost; a write took effect if the
                                                core side had sampled the request; the next
                                                access waits until that handshake is idle
first access after either reset ends            completes normally once the acknowledge is seen
                                                low; its address and data are its own; after
                                                ``rst_n`` an access whose setup phase comes
                                                within 4 ``pclk`` cycles of the release can
                                                still end with ``apb_pslverr``, without effect
a burst starts while a replay is due or runs    the burst wins, whether it is then dropped or
                                                not; the replay is abandoned, its remaining
                                                tones are not sent, and its slots are
                                                discarded. A burst whose ``fft_sop`` is in
                                                cycle B + 27 + 1,200 n or earlier abandons
                                                the replay of n symbols made due by the
                                                burst whose last tone is in cycle B; a later
                                                one finds it complete
intake write and replay read on one bank        never in the same cycle: the last read is
                                                sampled no later than the edge after the one
                                                that samples the new ``fft_sop``, and the
                                                burst's first write after that
pilot grid write and equalizer read on one      never in the same cycle: the first replay
grid bank                                       marker comes after the last grid write, and
                                                ``replay_abort`` reaches the partition before
                                                the first pilot tone of the burst that abandons
                                                a replay
shadow register write during a subframe         the value becomes active at the next
                                                ``tone_frame``
shadow register write in the cycle of a load    the load takes the old shadow value; pending
                                                stays set for the next subframe
flag set and W1C clear in one cycle             the flag stays set
``CTRL`` write and a burst start                a write that takes effect at the edge after
                                                the one that samples ``fft_sop``, or earlier,
                                                applies to the burst, a later one from the
                                                next burst; ``off`` and the drop always
                                                follow the same value
``tone_frame`` with an ended pilot burst still  the ended burst is committed first, then the
draining                                        frame's snapshot is taken if the totals
                                                still hold a good pilot, up to 14 cycles
                                                after ``tone_frame``
pilot bursts that end in quick succession: a    every end is committed, in order; ends and
short burst right after a good one, bursts      frames behind a good burst wait up to 14
with no idle cycle between them, several in a   cycles for its commit and snapshot, and the
row, across a subframe boundary                 empty snapshots of later pilot-10 ends behind
                                                it are taken together in the next cycle, each
                                                counted in SNAPSHOT
grid writes of two pilot bursts to one bank     in tone order: a pilot that follows a short
(a short pilot followed at once by the next)    one on the same bank writes its words after
                                                the short one's last word, which is at most
                                                12 cycles after its last tone
snapshot and a read of the snapshot registers   the order is free; software reads SNAPSHOT
                                                before and after POWER and NOISE, and reads
                                                again if its count changed
=============================================== ================================================
