=============
Design review
=============

The plan was reviewed for faults that can be shown with a concrete case. Each
row gives the failing case as it stood in the plan, its severity, what was
changed, and the test or run that covers it. R1 to R10 come from the first
review of the architecture. R11 to R13 come from a second reading of the plan
and the requirements, R14 to R18 from the revision of the floorplan, and R19 to R25 from a review
of the revised floorplan's derivation, which was made after its layout and
not before. R26 to R35 come from a review of release 1.1's change to the
pilot unit, made on the requirements and the changed specification before
the change was written. R36 to R46 come from a review of release 1.2's
floorplan (spare cells, top placement, core reset tree, corridor layers),
made on the requirements and the changed floorplan section before the
release's layout. R47 concerns release 1.3's flag ``off``. R48 to R50 come
from a review of the 120 MHz grade's plan made in the same way, on the
requirements, the rest of the plan and the SRAM's timing views. R51 to R55
come from a review of release 2.1's partition area recovery, made on the
requirements, the rest of the plan, the specification's figures and the
kit's cell sizes, which recomputed the placeable area, the 55% and 53%
bounds, a spare group's 225 um2 and the spare mix. R56 to R59 come from a
review of release 2.2's workload power recovery, made on the requirements,
the rest of the plan, the specification, the grid read logic, the bench's
workload and the SRAM's views, which recomputed the SRAM energies, the
workload's access counts and the saving of reading each grid word once. R60
to R63 come from a review of release 3.0's two-area derivative ``chest2a``,
made on the requirements and the derivative's plan, with the specification,
the top's RTL and flow settings, release 2.2's run record and the 2048x64's
views for facts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the crossbar gated outside replays, pilot bursts never reached a
       partition, so no grid word was written. The equalizer's gate closed at the
       last bank read and froze up to eight tones with ``comb_valid`` high, and
       the pilot unit's gate closed at the last pilot tone and lost pilots 598
       and 599 and the snapshot.
     - high
     - Each gate's window covers the unit's lead and drain. Crossbar and tone
       input registers run during pilot bursts and replays. Valid bits and the
       east output registers are on the free clock and are cleared on abandon.
     - Bench runs ``workload`` and ``abandon`` with the gates in; the abandon
       run checks that no tone leaks after the abandoning ``fft_sop``.
   * - R2
     - The pin-side rule put the partition's register read data on its east
       edge, 1,500 um and a channel away from the bridge at the north end of the
       west strip.
     - medium
     - ``reg_rdata`` is a west-edge output, the one exception to the rule.
     - The floorplan check, which holds every partition pin to its side with
       that exception.
   * - R3
     - Tone 1,199 of the even pattern interpolated pilots 599 and 600, and
       tone 0 of the odd pattern pilots 1,023 and 0. Neither 600 nor 1,023 is
       ever written, so every data symbol carried unknown values at its edges.
     - medium
     - Grid addresses stay within 0 to 599 and a tone outside the outermost
       pilots takes the edge pilot, in the specification and the model.
     - Bench run ``edges`` (tones 0, 1, 1,198 and 1,199 in both patterns) and
       the four-state reset simulation.
   * - R4
     - A cut between partition rows 1 and 2 carried about 490 long nets against
       about 330 tracks left in a 120 um strip beside its cells, with no detour
       over the banks or partitions.
     - high
     - A cell-free routing corridor of about 130 um beside the strip, one intake
       bus for write data and pilots, and a narrow register bus with read data
       ORed at each row. The outline grew to about 2,070 by 3,310 um.
     - The top's trial placement and global route, with the corridor's overflow
       recorded in the run records.
   * - R5
     - The banks need 0.85 to 1.05 ns of input hold at the slow corner against
       about 0.32 ns of launch delay. Without delay cells that is about 2,600
       buffers at the top, over the hold-buffer limit.
     - high
     - Every SRAM is clocked about 0.8 ns ahead of its registers, which costs
       nothing on the input setup (over 5 ns spare) and gains the read path the
       same time.
     - The hold-buffer area script at each level, and the SRAM clock arrivals
       in the clock-tree run record.
   * - R6
     - The top's side of a ``comb_`` path is the 4.8 ns output delay plus about
       0.25 ns, 53% of the period, so a partition budget from the 40% rule
       would pass clock-to-pin paths 1.2 ns longer than the top can take.
     - low
     - ``comb_`` budgets come from the port budget plus the top's buffer and
       wire (5.1 ns). The 40% rule stays for register-to-register crossings.
     - Flat timing across the hierarchy at the ``comb*`` ports.
   * - R7
     - A 19.2 ns core reset fits between two ``pclk`` edges, so the APB side
       missed it and the core ran the pending access again on reset registers.
       If the APB side did see it and raised a new request before the
       acknowledge fell, every later access completed one handshake early with
       the previous read data.
     - high
     - ``rst_n`` sets a flag on the APB side asynchronously, which clears the
       request at once. No new request is raised before the acknowledge is
       seen low. A write takes effect exactly when the core samples it. Each
       reset's minimum length is derived in the specification.
     - The bridge's Murphi model with either reset at any time, and bench runs
       with each reset at its minimum length in each cycle of a transfer, with
       read-back.
   * - R8
     - Pilot 6 at cycle 0 and an early symbol 7 at cycle 1,000: the replay
       started at about 1,215 while the intake wrote tone 213 into the banks,
       and slot 0, already holding tones 0 to 212 of symbol 7, was replayed as
       symbol 3 with no flag.
     - medium
     - A replay starts only while the intake is idle and counts as running from
       its first marker. A burst in progress when a replay is due, or arriving
       during one, abandons it and discards its symbols.
     - The ownership Murphi model with bursts at any time, and bench run
       ``order`` with this spacing.
   * - R9
     - A new area ID written after pilot 2 changed the seed of pilot 6, so
       7,200 tones blended two areas' channels with no flag. A mask bit cleared
       at tone 600 sent a ``sop`` and 600 tones.
     - medium
     - Area ID, enable and mask are shadowed and loaded at the first burst of
       the next subframe, with a pending bit.
     - Bench run ``config``, which writes each of them mid-subframe and checks
       that the change lands on the next subframe exactly.
   * - R10
     - A 700-tone pilot 6 wrote pilots 0 to 349 into the other bank before it
       was dropped, after which the top and the partitions disagreed on which
       bank held pilot 10, and symbol 11 was combined with a half-written
       bank. A long data burst in slot 2 reached address 1,024 at tone 1,696
       and wrapped into slot 0.
     - medium
     - The top sends the grid bank with each pilot burst and moves ownership
       only on a good burst. Writes stop at tone 1,199.
     - Bench run ``length`` with short and long pilot and data bursts, followed
       by good subframes whose outputs must match the model.
   * - R11
     - A write raised the request and the core's first synchronizer stage took
       it, then ``presetn`` cleared the address and data before the core
       sampled them, so the core wrote zero or a mix of bits to another
       register. In the mirror case ``rst_n`` cleared the read data after the
       APB side had taken the acknowledge, and the read ended without an error
       and with wrong data.
     - high
     - Address, direction, write data and read data are held in registers
       without reset, loaded only while the handshake is idle and kept until
       it is idle again.
     - The bridge's Murphi model, and the bench's reset runs, which check that
       a write lands whole on its own register or not at all and that a read
       returns its own register's value.
   * - R12
     - Pilot 2 and symbol 3 good, symbol 4 dropped at 700 tones, symbol 5 and
       pilot 6 good. Slot 1 held 700 tones of symbol 4 and 500 of an older
       symbol, and all 1,200 left as symbol 4. Skipping the slot instead would
       have made symbol 5 the second symbol after the marker and given it the
       weight of symbol 4.
     - medium
     - Each slot has a valid bit, set only by a good burst. The replay keeps
       its three-symbol timing, and a symbol whose slot is not valid is sent
       with ``replay_keep`` low and leaves no port.
     - The ownership Murphi model, and bench runs ``order`` and ``length``
       with a missing and a short data symbol.
   * - R13
     - Pilot 6 stopped after 700 tones. Its 350 pilots were already in the
       partition's power and noise sums when the top found the wrong length,
       and nothing told the partition, so the snapshot covered 1,550 pilots
       and read about 29% high while the combined tones stayed right.
     - medium
     - Each pilot symbol is summed apart and added to the subframe totals only
       on ``tone_end`` with ``tone_good``. The snapshot records the subframe
       and the number of good pilot symbols, and is also taken when pilot 10
       is missing.
     - Bench run ``length``, which reads the snapshot registers after a short
       pilot burst.
   * - R14
     - The first outline was bound by its width. 336 + 15 + 110 + 130 + 1,545
       + 17 um set a width of 2,163 um, 1:1.6 then a height of 3,461 um, and
       the partition column needed only 3,250 um of it, so the top's
       117,751 um2 of cells had about 787,000 um2 (15.0%).
     - high
     - The column sets the height in whole rows and 1:1.6 the width. The strip
       is sized for 52% and the corridor for its nets, and the partition
       changes shape at the same cell area to fill the height.
     - The outline check at 52% and 54% within 1 point, and sign-off of both
       levels on the new outline.
   * - R15
     - A 52 um strip counted the 17 um east strip as open to cells. It lies
       inside the partitions' halo and holds only port buffers, and the gaps
       between banks are blocked, so the check gave 59% where the cells had
       70% of the area they can use, and the final cells would not fit.
     - medium
     - A strip of 68.70 um, 52% of the area that cells can use. The outline
       check leaves out every placement blockage, the gaps between banks
       among them.
     - The outline check (``tests/cases/outline/blocked.def`` fails it), and
       the placed density of the strip in the run record.
   * - R16
     - A 60 um corridor cannot carry the long nets. Several hundred nets cross
       each boundary between partition rows, and the partition's abstract
       blocks every layer to TopMetal1, so only the tracks west of the
       partitions remain.
     - high
     - The corridor is sized from the crossing nets counted on a placement
       and the vertical tracks at 80% use at most. It has no rows, so the
       grid's via stacks block none of its tracks.
     - The top's global route with the use of each layer at every boundary
       (``make usage-chest``) and no more than a few gcell edges of overflow.
   * - R17
     - The first die-area ceiling ruled out the plan's own corridor.
       6,750,000 um2 held a 90 um corridor only if the column fitted the
       core with 6 um to spare, but the core margins take 7.56 um and rows
       are whole.
     - medium
     - With a 69 um strip and a 111 um corridor the die is 2,064.82 by
       3,303.72 um (6,821,587 um2), under the ceiling of 6,850,000 um2.
     - The ``die_area_um2`` goal at sign-off of both levels.
   * - R18
     - At 2,036 by 3,257.6 um the core holds 859 rows (3,247.5 um) against a
       3,250 um column, and the macro script placed ``u_area0`` and bank 0
       below the first row.
     - medium
     - The die height is rounded up to the rows that the column and margins
       need, and both levels' macro scripts stop with an error when a
       partition or bank lies outside the core rows.
     - The floorplan stage of each level, which stops on such a placement.
   * - R19
     - The corridor's derivation counts 119 TopMetal1 tracks to reach 78%, but
       in the final route 612 nets cross the middle boundary and 21 of them use
       TopMetal1 alone, so Metal2 and Metal4 carry the rest at about 93% of
       their tracks (82% in the corridor and 83% in the strip by the route
       guide).
     - medium
     - The specification says so plainly. A corridor sized on Metal2 and
       Metal4 alone would need about 142 um and break the die-area ceiling.
       The use report fails above 85% of Metal2 or Metal4 in the strip or
       the corridor.
     - ``make usage-chest`` in ``make signoff``; the detailed route of the top
       with 0 violations.
   * - R20
     - The use report behind R16's cover always exited 0, so no global route
       could fail it.
     - medium
     - ``scripts/floorplan/corridor_usage.py`` takes a limit and exits 1 above
       it.
     - ``make check-usage-bad`` (a generated guide that fills the corridor's
       Metal4) in ``make test``.
   * - R21
     - ``make route-chest`` did not pass the strip's Metal2 adjustment to the
       trial route, which then held the strip at 15% instead of 30%.
     - low
     - The target passes the top's layer settings west of the partitions from
       its configuration: the strip's Metal2 cut while the top had one, and
       the Metal4 cut west of the partitions since release 1.2 took the
       Metal2 cut off (the Metal4 cut was not passed before that).
     - The trial route's resources, 185,976 on Metal2 and 195,081 on Metal4
       over gcell edges, equal the flow's global route of release 1.2's
       layout (runs/release_1_2.rst).
   * - R22
     - The floorplan check passed a top with rows in its corridor, because it
       counted only the cells there.
     - low
     - The check fails on any row that crosses the corridor.
     - ``make check-floorplan-bad-chest`` (the corridor moved over the strip)
       in ``make signoff``.
   * - R23
     - The specification gave the partition's bank channel as 128 um, but the
       core margins take 7.56 um of it (120.88 um, 112.88 um inside the
       halos), and did not say that 54.8% leaves 0.2 points of the tolerance.
     - low
     - Both figures are corrected in the specification.
     - The floorplan check's height of the west pins, which reads the banks'
       positions.
   * - R24
     - The pins were moved beside partition row 1 so that the intake and
       replay logic would sit there, but in the final placement most of their
       registers lie in row 0 and the reset synchronizers near the north end,
       1.7 mm from ``rst_n``, behind a chain of about 45 repair buffers.
     - low
     - The specification states what the move did and did not do. Fencing
       the logic beside the pins and building the reset as a tree are left
       open.
     - The functional reset recovery at sign-off (+1.71 ns at the slow
       corner).
   * - R25
     - Neither level is filled with metal or active shapes, and sign-off
       notes that density was not checked. The corridor, 111.2 by 3,296 um,
       has no Activ, GatPoly or Metal1, against the kit's density rules.
     - low
     - The integration notes and the release record say that fill and density
       are left to chip integration.
     - None in the project.

   * - R26
     - Release 1.1's first text said that a burst starting in the cycle of a
       good burst's end clears the sums one cycle later, while the good burst
       commits them ten cycles after its end. Read so, a good pilot 2 ended by
       the ``tone_sop`` of pilot 6 would lose its sums.
     - high
     - The specification states that a burst whose ``tone_sop`` is in cycle
       ``s`` clears the sums at the edge that ends cycle ``s + 10``, the edge at
       which a good burst that ended in cycle ``s`` commits.
     - Bench run ``back_to_back`` (good pilot 2 ended by pilot 6's
       ``tone_sop``) and the release 1.1 runs of short bursts after good ones.
   * - R27
     - The pilot unit's clock window was given as the pilot's ``tone_sop`` to
       its last grid write and snapshot, so a ``tone_frame`` snapshot between
       bursts (a subframe whose pilot 10 was dropped) and the snapshots at
       ``e + 15`` fell outside it.
     - high
     - The window also covers the commit, every due snapshot and the cycle of
       every snapshot. The unit's gate is open in every cycle of a snapshot.
     - The release 1.1 runs, and the watchers of ``make bench-watch``, which
       allow the unit 15 cycles after a frame.
   * - R28
     - The specification gave a 5,000-cycle spacing of all bursts, while the
       change handles single-tone bursts in consecutive cycles, so a bench
       written from it could not tell whether to send them.
     - medium
     - The spacing is given for full bursts, and an FFT restart may cut a
       burst after any tone and start the next at once.
     - The release 1.1 runs of single-tone bursts.
   * - R29
     - The partition's sequence allowed ``tone_end`` in any later cycle, while
       every cycle figure of the change counts from ``tone_end`` one cycle
       after the last tone, and the cycle of ``tone_frame`` was not given.
     - medium
     - The interface gives ``tone_end`` in the cycle after the last tone (after
       the last tone on the link for a long burst) and ``tone_frame`` in the
       cycle of the first forwarded ``tone_sop`` of a subframe.
     - Bench runs ``length`` and ``back_to_back`` (1,000- and 1,300-tone
       pilots) and the release 1.1 runs.
   * - R30
     - The specification said that a disabled area takes no snapshot, and
       did not say which enable governs a good pilot whose ``tone_frame`` of
       the next subframe disables the area while it is still being committed.
     - medium
     - A pilot that started while the area was enabled is committed and
       snapshot whatever the enable is when it ends, and a frame's snapshot
       depends on the totals alone, as the RTL of both releases does.
     - Bench case ``disable_commit`` (run ``config +disable``): areas
       disabled by frames 1, 6 and 13 cycles after a good pilot and by one
       long after it. It passes, and it fails when a commit needs the enable.
   * - R31
     - The CTRL register said that every burst is dropped while its enable is
       clear, and the intake rules classify a burst only at ``fft_sop``, so a
       burst open when software clears it was described both ways.
     - medium
     - CTRL now says that a burst whose ``fft_sop`` comes while the enable is
       clear is dropped. A burst already open completes.
     - Bench case ``disable_burst`` (run ``config +disable``): the enable
       cleared inside a pilot 6 and a symbol 11 and set inside a pilot 2. It
       passes, and it fails when the intake drops the tones of an open burst.
   * - R32
     - A short pilot followed at once by the next pilot on the same grid bank
       (the short one does not move ``late_bank``) writes the bank twice within
       12 cycles, and no row said which words remain.
     - low
     - A row in Where requests meet gives the order: the later pilot's words
       come after the short one's last word.
     - The release 1.1 run of a short pilot followed by a good one and its
       replay.
   * - R33
     - The row on ``tone_frame`` with an ended burst still draining suggested
       a second snapshot after a good pilot 10 and gave 15 cycles, where the
       frame's snapshot comes at most 14 cycles after it.
     - low
     - The row takes the frame's snapshot only if the totals still hold a good
       pilot, up to 14 cycles after ``tone_frame``.
     - The release 1.1 run of a good pilot 10 ended by the next subframe.
   * - R34
     - ``tone_good`` was set when a burst had 1,200 tones, which a 1,201-tone
       burst also has.
     - low
     - Exactly 1,200 tones, in the specification and the interface.
     - Bench run ``length`` (1,300-tone pilots).
   * - R35
     - The intake rules spoke of a burst that starts in the cycle after
       another ends, while a burst ends in the cycle of the next ``fft_sop``.
     - low
     - A burst that starts in the cycle in which another ends.
     - Bench run ``back_to_back``.
   * - R36
     - By the outline's own sizing (half of the strip's tracks to the cells,
       TopMetal1 net of its straps) 80% of the middle boundary's tracks is 605
       nets, and release 1.1's route crossed it 612 times, so the 80% rule
       cannot hold there on every layer with the outline kept.
     - high
     - The specification states both counts: the usage report's (every track
       of a layer in the region), by which the rule is judged, and the
       stricter sizing, by which 612 crossings are 81%. The outline is kept
       as the release asks, and the layers are balanced in global routing.
     - ``make usage-chest`` on release 1.2's route (runs/release_1_2.rst).
   * - R37
     - The corridor section counted every strip track and TopMetal1 with its
       straps (727 nets at 80%), while the outline's sizing counted 605, so
       the two derivations disagreed.
     - medium
     - One derivation, with the usage report's denominators named.
     - The specification, section Corridor layers.
   * - R38
     - Each reset tap sits on the corridor side at its row's middle, where the
       crossbar-output region lay, and the intake region with the 25 um band
       took the whole strip width beside row 1's pins.
     - medium
     - The regions hold for the global placement only and are released
       before the tree is built, and the crossbar-output regions are not used.
     - The top's placement and routed layout, DRC clean (runs/release_1_2.rst).
   * - R39
     - Repair buffers join their driver's region, so every repeater of a long
       net out of a region would be held inside it.
     - medium
     - The regions are released before repair.
     - The top's repair and detailed placement (runs/release_1_2.rst).
   * - R40
     - A fix that uses a spare flip-flop with only ``CLK``, ``RESET_B`` and
       ``D`` connected leaves it out of every chain, capturing during shift.
     - medium
     - The specification's recipe also connects ``SCE`` and ``SCD`` and
       splices the flop into the nearest chain.
     - None until a metal fix is made; the spare report lists each flop.
   * - R41
     - The nearest clock leaf can be behind another clock gate, and a spare's
       ``RESET_B`` on a reset leaf group of eight loads breaks the fanout
       limit.
     - medium
     - The recipe takes a leaf of the same gated or free branch, and the
       group's spare buffer for the reset where the leaf is full.
     - None until a metal fix is made.
   * - R42
     - The partition's three groups (3 flip-flops, 33 gates, one group beside
       the pilot unit) cannot carry a fix of release 1.1's size (16 and 236).
     - medium
     - The specification states that a metal-only fix in the partition is
       limited to one flip-flop and eleven gates at each of three places. A
       larger change needs a new outline or a functional ECO.
     - Listed among the weaknesses.
   * - R43
     - The partition's starting utilization with spares is 54.98% and leaves
       126 um2 to the tolerance, where the specification still gave 1,300.
     - medium
     - The figure is corrected. The tolerance is the specification's.
     - The outline check with spares (runs/release_1_2.rst).
   * - R44
     - Spare flip-flops with a tied clock are endpoints without a clock, which
       the flow's check of unconstrained endpoints could flag.
     - low
     - None needed: a flip-flop whose clock and inputs are constant starts
       and ends no path, so no exception is written.
     - ``ci-checks-area_est`` (no unconstrained endpoint) and the timing
       checks of sign-off at both levels.
   * - R45
     - The group ``grid_north`` at y 2,450 um lies in row 2, not between rows
       2 and 3 as the table said.
     - low
     - The table is corrected.
     - The spare report's boxes.
   * - R46
     - The plan put the areas' release stage in the core reset's box and had
       the taps drive each partition's ``rst_n`` without saying which comes
       first.
     - low
     - The specification gives the order: second stage, test-mode
       multiplexer, root, taps. The release synchronizer is one load of the
       tree and times ``fft_ready`` only.
     - The reset tree report (runs/release_1_2.rst).
   * - R47
     - A ``CTRL`` write that takes effect between the edge that samples
       ``fft_sop`` and the cycle in which the intake classifies the burst.
       A flag ``off`` taken from the enable at the link register would then
       flag a burst that is accepted, or miss one that is dropped as
       disabled, and a clear in the cycle of its set would lose it.
     - medium
     - The intake registers ``off`` in its event register from the cycle and
       enable value of the drop rule, and set wins over clear as for every
       flag. The interface gives the edges.
     - Bench run ``off_sweep`` (in ``config +disable +off``) and its bad
       inputs ``off_enable_early``, ``off_late`` and ``off_clear_wins``.
   * - R48
     - The partition's starting utilization is 54.98%, 126 um2 below the 55%
       that its tolerance allows, so a 16-bit register stage (about 780 um2
       of scan flip-flops) gives 55.10% and a 48-bit one about 55.3%. At the
       top, a second corridor stage for the four areas (about 256 flip-flops,
       12,500 um2) gives about 57.5% against 53%.
     - medium
     - The partition closes at 120 MHz in placement, the clock tree and
       repair, with its netlist synthesized against the 104 MHz constraints
       and so no larger than release 1.3's. A register stage at the top is
       weighed against its headroom of about 2,000 um2 before it is added.
     - The outline check of starting utilization at both levels on release
       2.0's layouts (``make check-area_est check-chest`` and the outline
       check of ``make checks``), and synthesis at the 104 MHz constraints.
   * - R49
     - The grade's plan moved its open items to ``tb/pending``, so a miss such
       as bank 2's read into its data register at 8.333 ns (about -0.84 ns on
       release 1.3's layout) would have stood outside ``signoff/pending``,
       where the requirements keep every miss.
     - medium
     - ``signoff/pending`` holds every miss with its figure, and the project
       keeps no ``tb/pending``. The release bars allow no open item.
     - ``signoff run --release`` of the four configurations (``chest``,
       ``chest_120``, ``area_est`` and ``area_est_120``).
   * - R50
     - A lead of 0.4 ns meets the read at 8.333 ns, but input hold of up to
       1.05 ns at the slow corner, with 0.05 ns of uncertainty, then leaves
       about 0.7 ns of minimum path on each of about 140 input pins of a SRAM,
       built in buffers without delay cells, against the 8% hold-buffer
       limit. At the fast corner the lead shrinks to about 0.35 ns against an
       ``A_DIN`` hold of 0.41 to 0.48 ns.
     - low
     - The lead is a window of 0.75 to 1.25 ns at the slow corner after the
       derates, and every early clock branch is tuned to 0.95 ns. The fast
       corner is held by the hold slack into every SRAM input.
     - The SRAM lead check at both corners after the tree
       (``make sram-lead-cts``) and after routing (``make sram-lead``), its
       bad case ``make sram-lead-bad``, and the hold-buffer check at each
       level.
   * - R51
     - Fourteen spare groups were counted with their tie cells: 238 cells, of
       which 70 are ties, so they hold 14 flip-flops and 154 gates against
       release 1.1's change of 16 and 236, and over seven places only about
       two groups lie by the pilot unit.
     - high
     - The 1% is counted in flip-flops and gates: 20 groups (20 flip-flops,
       220 gates), the pilot unit with the most (seven). A change of release
       1.1's full size stays a functional ECO, since only part of the spares
       lies within reach of one unit.
     - The spare report by group and place (``make spares``) and the
       groups' distances to their units' registers in the run record.
   * - R52
     - The minimum recovery met neither bound. From 358,270 um2, recovering
       2,345 um2 and adding 3,150 um2 of spares gives 359,080 um2 (55.0005%),
       and the placed area 130 um2 over its ceiling. Synthesis moves by about
       500 um2 on small changes.
     - medium
     - 20 groups and a margin of 500 um2 below 55.0%, so at least 4,199 um2
       is recovered (synthesized area at most 354,076 um2).
     - The outline check of release 2.1's synthesis with ``-margin 500``
       (``make check-outline``), and its bad case with a margin that the
       layout leaves no room for.
   * - R53
     - The placed-area ceiling was tighter than the layout's own spread. One
       netlist gained 67,111 um2 in release 1.2's layout and 65,828 um2 in
       release 2.0's, so an honest recovery could miss a ceiling of
       424,778 um2 by 1,283 um2 with nothing moved into repair.
     - high
     - The ceiling is release 2.0's placed area plus 1,300 um2, 426,078 um2.
       A move into repair is judged from the layout's additions by stage and
       kind against release 2.0's.
     - The ``cell_area_um2`` goal in ``signoff/area_est.toml`` and
       ``signoff/area_est_120.toml``, and the stage table of ``make
       area-report`` in the run record.
   * - R54
     - An area change could escape both proof and bench. Cutting the pilot
       unit's 32-bit power and noise sums to 30 bits saves 12 flip-flops and
       breaks the specification once a subframe's sum passes 2^30, but no
       bench case goes beyond 0.78 x 2^30.
     - medium
     - Every area change is proved equal to release 2.0's RTL at the changed
       unit's outputs, sequentially where registers change, and a change
       whose proof does not finish is not taken.
     - Release 2.1 changes no RTL. Its one recovery, the mapping effort, is
       proved by the equivalence of the netlist with the unchanged RTL
       (``make equivalence-area_est``, in the test target on the placed
       netlist).
   * - R55
     - A step's slack cost from synthesis is noise. The partition's
       synthesized slack moves by up to 0.4 ns with unrelated register
       changes, 42% of release 2.0's +0.952 ns at 8.333 ns.
     - low
     - Each step's cost is read on the paths through the logic that it
       changes, and the worst slack at 8.333 ns is judged on the laid-out
       partition against a floor that the specification states (+0.50 ns,
       section Partition area).
     - The unit slack table at placement and after routing (``make
       unit-slack``) in the run record, and the partition's
       sign-off at 8.333 ns.
   * - R56
     - The proof rule rejected the main change. Reading each grid word once
       changes the equalizer's read request and address in half of the
       replay cycles, so they differ at the unit's outputs, and with the grid
       and equalizer proved together and the SRAM reduced to "a read returns
       the last word written", ``A_DOUT`` is free at tone 2 and ``F(2)``
       differs at ``comb_data``. A hold multiplexer at ``A_DOUT`` would load
       the SRAM output twice and cost 0.2 to 0.33 ns against +0.854 ns.
     - high
     - The proof takes the grid and the equalizer together with the kit's
       behaviour in each SRAM's place, whose output holds while ``A_MEN`` is
       low. The read-data register keeps loading ``A_DOUT`` in every cycle of
       the window, and nothing is added on ``A_DOUT``.
     - ``make prove-grid-read``, which compares the grid's read data and the
       equalizer's control outputs in every cycle, with ``make
       prove-equalizer`` from the read data to the ports, and its bad case
       without the first tone's read. The SRAM lead and read placement after
       the tree and after routing (``make sram-lead-cts``, ``make
       sram-lead``) in the release build.
   * - R57
     - The equalizer's window closes before its last tone leaves. It ends
       with the sum stage, so after tone 1,199 of symbol 5 the gate closes
       for the edge that loads the output register and the one that clears
       it. With the output and valid registers on that clock the last tone is
       held until the next replay and then sent stale, and an abort in those
       cycles clears nothing.
     - medium
     - Every register moved onto a gated clock sees each edge on which it
       changed before, clears included. The valid and scaling registers stay
       where they were. The output register has a gate of its own, open while
       the scaling register holds a valid tone or ``comb_valid`` is high, and
       the area registers' gate is open in the cycle after a read, which
       returns ``reg_rdata`` to zero.
     - ``make prove-equalizer`` and ``make prove-registers`` at the ports in
       every cycle, with bad cases that close the output gate with the
       scaling register and drop the cycle after a read. The bench's abort
       and back-to-back runs.
   * - R58
     - Equality in every cycle ruled out data gating. Holding the crossbar's
       ``tone_data`` or the grid write data while its qualifier is low
       changes those outputs in idle cycles, to values that nothing reads, so
       an every-cycle proof fails and the change is dropped.
     - medium
     - Ports are compared in every cycle. A value passed between units is
       compared under the qualifier that the specification states for it
       (section Workload power), and each proof names its boundary.
     - The proofs of the run record, each with its boundary and what it
       compares.
   * - R59
     - One target was rounded up. 85% of the partition's 7.2316 mW at
       8.333 ns is 6.1469 mW, so a bound of 6.147 mW accepts a cut of
       14.996%.
     - low
     - 6.146 mW, and 5.336 mW at 9.6 ns by the same rule.
     - The ``power_mw`` goals of ``signoff/area_est.toml`` and
       ``signoff/area_est_120.toml`` at sign-off.
   * - R60
     - The corridor was sized on capacity that ``chest``'s route never used.
       Without a corridor the die is about 2,275 um wide, so a die of about
       2,300 um left a corridor of about 25 um, which passed only with
       TopMetal1 over the banks counted, where ``chest``'s route put 21 of
       612 crossing nets. About 345 nets cross the one row boundary against
       about 333 tracks of Metal2 and Metal4 there (104% against the 80%
       bar). The intake and replay control at mid-height sat on that
       boundary, as in ``chest``'s first layout (658 crossing nets, 8,554
       overflowing edges).
     - high
     - The west pins, the intake and the replay control lie inside
       partition row 0, clear of the 40 um band at the boundary. The
       corridor is sized on Metal2 and Metal4 alone at 80% of their tracks,
       52.80 um, for a die of 2,317.92 by 1,640.52 um. The outline is
       derived in the specification and is a die-area goal of ``chest2a``
       from the first layout on.
     - The corridor use check (``make usage-chest2a``) and the global
       route's overflow on ``chest2a``'s first placement, in its run
       record, the floorplan check (``make check-chest2a``) and the outline
       check on ``chest2a``'s placed layout.
   * - R61
     - A replay ends three cycles after area 0's last read (count 3,609 for
       three symbols). Derived from two areas the trail is one cycle, so a
       burst that starts in either of the last two cycles of ``chest``'s
       window, as after an FFT restart, abandons ``chest``'s replay, drops
       the last tones of areas 0 and 1 and sets flag ``abandon``, while
       ``chest2a`` sends them and counts a completed replay.
     - medium
     - ``chest2a`` keeps the trail of three cycles, so a burst abandons its
       replays in exactly the cycles in which it abandons ``chest``'s.
     - Bench run ``abandon`` on ``chest`` and on ``chest2a``, whose case has
       an ``fft_sop`` in each of the last two cycles of the window, for a
       replay of three symbols and for one of one symbol.
   * - R62
     - Giving ``symbol_buffer``, ``crossbar``, ``replay_control``,
       ``intake`` and ``register_bus`` the number of areas and the bank
       geometry changes their sources, and ``make signoff`` rebuilds
       ``chest`` from them. A proof of equal function does not give an equal
       netlist, and a new placement must close again at 8.333 ns, where
       release 2.2 has +0.554 ns of setup and +0.082 ns of hold, while the
       records still describe release 2.2's layout.
     - high
     - ``chest``'s symbol buffer keeps its source, and ``chest2a`` has
       ``symbol_buffer_2048`` of its own. The release build compares
       ``chest``'s synthesized netlist with release 2.2's, cell for cell
       with their names. If the two differ, ``chest`` is a changed product.
       Its top RTL is then proved equal to release 2.2's with the partitions
       cut out, and it is laid out and signed off again at both grades, with
       its figures against release 2.2's.
     - ``make compare-netlist-chest`` in release 3.0's build (``release-15``
       of 2c9ad2d). Release 3.1 changes ``chest``'s bridge on purpose, and
       ``chest`` and ``chest_120`` are laid out and signed off again.
   * - R63
     - The requirements describe one four-area product with a 1:1.6
       outline. A two-area product of about 1.41:1 at 104 MHz could be read
       as a relaxed version of it.
     - low
     - The specification records the derivative as the project's own
       decision with its reason, keeps every target of the requirements on
       ``chest`` and ``area_est``, and judges ``chest2a`` against
       ``chest``'s limits at 104 MHz wherever they apply.
     - The specification's section Two-area derivative and the README,
       which give the decision and the derivative's targets apart from the
       product's.
