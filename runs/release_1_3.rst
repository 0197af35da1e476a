===========
Release 1.3
===========

Release 1.3 adds flag ``off`` (``STATUS`` bit 5) and reads ``ID`` as
0x4348_0002, in metal alone, on release 1.2's routed top and from its spare
cells (Hyrax-CHEST specification, sections Flags and counters and Spare
cells). The partition ``area_est`` and its views are release 1.2's. The RTL,
model, testbench and case changes are patches in ``eco/`` on a copy of the
sources, and their runs are recorded in ``release_1_3_cases.rst``. The builds
ran on a machine of 15 cores and 47 GB, the layout steps on 8 threads.

The change
==========

The patched RTL adds one event register in the intake (``u_intake.flag_off``,
set by ``rule_start`` while ``CTRL.enable`` is clear) and one flag register
(``u_registers.flags[5]``), widens the W1C clear to bit 5 and changes the
``STATUS`` and ``ID`` read words. No tool computes a metal patch, so the
patch is given as connections on the routed netlist of release 1.2
(``flow/eco/release_1_3.tcl``) and proved against the synthesized patched RTL.

==================================== ================================================ ==========================
function                             cells                                            group
==================================== ================================================ ==========================
event: ``rule_start`` and not        inverter, NOR, flip-flop, buffer for its clock   ``intake``
``enable``, registered
write data bit 5 from the bridge     three buffers, 2.8 mm                            ``bridge``, ``grid_north``,
                                                                                      ``replay``
flag: set wins over the W1C clear    NAND (clear of bit 5), AND-OR-invert, inverter,  ``grid_south``
                                     flip-flop, buffer for its clock
``STATUS`` bit 5 read                NAND with the multiplexer's ``STATUS`` select,   ``grid_south``
                                     inverter, OR-AND-invert at the D pin of
                                     ``read_data[5]``
``ID`` bit 0 read as 0               multiplexer at the D pin of ``read_data[0]``,    ``grid_south``
                                     its select the read of ``ID``
``ID`` bit 1 read as 1               XOR and NOR at the D pin of ``read_data[1]``     ``grid_south``
==================================== ================================================ ==========================

The changes of bits 1 and 5 rely on the read multiplexer's old output being 0
whenever ``ID`` or ``STATUS`` is read, which the equivalence proof covers. The
numbered nets that the patch names are checked against their drivers in
release 1.2 before the edit, so a rebuilt database with other names stops it.

The flops' connections follow the specification, section Spare cells, except
for the clock. Every leaf of the top's free-running clock drives eight
registers, the library's fanout limit, so each flop is clocked through its
group's spare buffer from the nearest level-6 net of the tree
(``clknet_6_18__f_clk`` and ``clknet_6_11__f_clk``, four and five leaves
before). The resets come from reset-tree leaves with room
(``reset_tree_leaf1_10_out``, ``reset_tree_leaf0_26_out``), ``SCE`` from
scan-enable nets with room (``net4782``, ``net4164``, each two inverters
from ``scan_en``, checked by the edit), and ``SCD`` from the flop before the
splice: ``spare_intake_flop_0`` follows ``u_intake.rule_data[26]`` in chain
18 and ``spare_grid_south_flop_0`` follows ``u_replay.stream_address[6]`` in
chain 16. The spare report of the hand-off lists every used spare's pins.

Spares used and left
--------------------

The spare report of release 1.3's hand-off (``spares.rpt``, release build
``release-7``) counts what each group keeps. A used tie-low cell counts as
left while it drives only spare inputs.

============ ====== ===== ===== ===== ===== ===== ===== ===== ====== ======== ======
group        a21oi  buf   flop  inv   mux2  nand2 nor2  o21ai xor2   ties     used
============ ====== ===== ===== ===== ===== ===== ===== ===== ====== ======== ======
bridge       1      0     1     2     1     2     2     1     1      4 + 1    1
crossbar     1      1     1     2     1     2     2     1     1      4 + 1    0
grid_north   1      0     1     2     1     2     2     1     1      4 + 1    1
grid_south   0      0     0     0     0     0     1     0     0      4 + 1    11
intake       1      0     0     1     1     2     1     1     1      4 + 1    4
replay       1      0     1     2     1     2     2     1     1      4 + 1    1
============ ====== ===== ===== ===== ===== ===== ===== ===== ====== ======== ======

Of the 102 spares 18 are used (296 um2) and 84 are left (1,054 um2), four of
the six flip-flops among them. The unused inputs of the used cells stay on
their ties (``o21ai`` A2, ``mux2`` A0, ``nor2`` B).

Routing the touched nets
========================

The edit touches 45 nets, 18 new and 27 that gain or lose a pin. The first
tries used the stock flow's incremental global route and a detailed route of
the whole database. The router then also moved 68 to 75 neighbouring nets
(jogs of a track to give way) and rewrote TopMetal1 wires of two of them, so
that 113 to 123 nets were routed again in all. Holding the neighbours
``dont_touch`` and the touched nets to Metal2 to Metal5 kept TopMetal1 but
still moved 68 nets.

The touched nets are therefore routed in a session of their own
(``flow/eco/route.tcl``). Every other net's wires and vias become
obstructions and the net is taken out, so the router can neither move nor
route it. The first detailed route left 10 markers, all at spare pins whose
only way in crossed a neighbour's Metal2. The nets that own obstructions on
the marker's layer within 0.25 um are put back and routed again with the
change, which cleared them in one round:

.. code-block:: text

   [INFO FLW-0991] eco: 18 spare cells used, 45 nets to route
   [INFO FLW-0995] eco: 10150 nets held, 45 nets to route
   [INFO DRT-0199]   Number of violations = 10.
   [INFO FLW-0997] eco: round 1, 7 nets that block pins are routed again: _00416_ _02977_
      net3328 net3516 net4039 {u_bridge.hold_address\[2\]} u_intake.flag_stray
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1004] eco: 52 nets spliced
   [INFO DRT-9905] check_wiring: 0 faults.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1006] eco: 0 nets break the antenna rule

The routed nets' entries then replace theirs in the edited DEF, which is read
as the new database (``flow/eco/splice.tcl``). The router's rule check of the
whole layout, the wiring check and the antenna check found nothing, so no
antenna needed a route of its own. Hold was met at every corner and mode
without a fix, so no spare buffer or inverter pair was spent on it. The edit
reuses the chain reader and the pin reconnection of release 1.1's
database-edit script (``flow/eco/edit.tcl`` of commit a12fba8).

A first patch drove the write data bit 5 straight from the bridge's register
to ``grid_south``. Its 2.8 mm of wire loaded the register's output with
0.66 pF against the library's 0.3 pF, with a slew of 3.9 ns against 2.5 ns,
in the router's timing of the development build, so the spare buffers of three
groups on the way were added to the patch.

Masks
=====

The spliced wires use Metal1 (pin access) to Metal5 and the vias between
them. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, as are all
base layers, which sign-off's ``frozen`` check confirms.

========== ================ =======
layer      spliced shapes   mask
========== ================ =======
Metal1     187              changed
Via1       187              changed
Metal2     2,481            changed
Via2       991              changed
Metal3     2,076            changed
Via3       267              changed
Metal4     500              changed
Via4       44               changed
Metal5     92               changed
TopVia1    0                kept
TopMetal1  0                kept
TopVia2    0                kept
TopMetal2  0                kept
========== ================ =======

The shapes are those of all 52 routed nets, the seven that were routed again
included, so a mask is listed as changed where any of them has a shape on it.
Metal1 is used only to reach cell pins. The route itself adds 8.4 mm of wire
(2,172,922 to 2,181,359 um by sign-off).

Frozen figures against the goals
================================

The goals were written into ``signoff/chest_eco.toml`` before its first
sign-off run, after the edit had been tried in development runs. The bound on
rerouted nets is the patch's 45 nets and a third as many more for nets that
must give way at a spare's pin.

``signoff run signoff/chest_eco.toml --release`` in ``release-7``:

================= ===== ========= ======
figure            goal  measured  result
================= ===== ========= ======
cells_added       0     0         pass
cells_removed     0     0         pass
cells_resized     0     0         pass
cells_moved       0     0         pass
nets_rerouted     60    52        pass
================= ===== ========= ======

The ``frozen`` check found no change to ``base_layers``, ``pins``,
``pin_order``, ``outline`` or the layers TopVia1, TopMetal1, TopVia2 and
TopMetal2 against release 1.2's routed DEF of the same run. No check objected
to a used spare, so ``[frozen]`` has no ``except`` entry.

Release build
=============

``release-6`` and ``release-7`` each ran ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone, with an empty ``HOME`` and an
empty build folder. ``release-6`` (commit 40bb26c, 2,816 s) gave SIGNOFF PASS
at all three configurations and passed every own check, but its target
``handoff-1_2`` failed: release 1.2's east pin order was written into its
views' folder, where the manifest found it without a source. 268ae22 moves
that file beside the folder, and ``release-7`` of 268ae22 exited 0 after
2,975 s:

.. code-block:: text

   SIGNOFF PASS area_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chest: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS chest_eco: 32 passed; not applicable: rebuilt, faults
   manifest: 48 views in build/handoff_1_2/MANIFEST.csv, commit 268ae22...
   manifest: 48 views in build/handoff/MANIFEST.csv, commit 268ae22...
   chest: 421 and 421 pins, outline 2064.82 by 3303.72: equal
   area_est: 226 and 226 pins, outline 1508.16 by 801.36: equal

In the same clone ``make handoff`` and ``make check-handoff`` then ran again
and passed (70 s: the read-back of the pins, of the timing at three corners
and of the 12 constraint files). ``chest_eco``'s ``record`` check held its figures to
``signoff.csv`` of the development run. The change's own checks passed on its
layout: scan shift through chains of 507, 503, 504 and 86 flops, the spare
report (18 used), the reset tree (126 buffers, recovery +5.57 and +7.68 ns,
removal +1.54 and +0.61 ns at the slow and fast corners), hold buffers,
outline, flat timing, the port clocks and the four-state reset check on both
levels' netlists, and the equivalence of the changed netlist with the
patched RTL. The change's DEF is byte for byte that of ``release-6`` and of
the development build, and release 1.2's top DEF is that of release 1.2's own
release build (``release-5``).

``make test`` ran through ``.ci/run`` on a clean clone of 268ae22 in 1,133 s,
side by side with ``release-7``. The kit's extra DRC rules, which a release
run leaves out above 10,000 cells, passed on the change's top in a
development run (``signoff run signoff/chest_eco.toml --only drc``, 956 s).

.. image:: pictures/chest_eco_strip.png
   :alt: the west strip of the top, with the change's nets and the spare groups highlighted
   :height: 600

.. image:: pictures/chest_eco_grid_south.png
   :alt: the grid_south group with its used spares and their nets
   :width: 600

Before and after
================

Sign-off figures of ``release-7``, release 1.2's top (``chest``) against
release 1.3's (``chest_eco``). Slack is in ns.

=================================== ============ ============
figure                              release 1.2  release 1.3
=================================== ============ ============
setup, functional, slow             +0.414       +0.428
setup, functional, fast             +3.943       +3.944
setup, shift, slow                  +1.950       +1.993
setup, shift, fast                  +6.676       +6.698
hold, functional, slow              +0.243       +0.247
hold, functional, fast              +0.088       +0.089
hold, shift, slow                   +0.243       +0.247
hold, shift, fast                   +0.065       +0.065
flat setup, slow                    +0.414       +0.428
flat hold, fast                     +0.088       +0.088
flat comb ports, setup / hold       +2.878 /     +2.879 /
                                    +0.143       +0.134
hold buffers                        818,         818,
                                    6,144 um2    6,144 um2
clock skew                          0.211        0.258
port register skew                  0.031        0.070
static IR drop                      0.1034%      0.1035%
power, workload                     36.93 mW     36.96 mW
wire length                         2,172,922 um 2,181,359 um
=================================== ============ ============

The worst setup path is the same in both, bank 2's read data into the
crossbar, and its slack rises by 14 ps. The capturing flop's gated branch
(``_00393_``) arrives 19 ps later, because two of its tree nets, which the
change did not route again, carry 7 and 16 fF more in the extraction from the
change's wires near them. The launch is 5 ps later.

The clock skew rises because the two spare flops are clocked early
(specification, section Spare cells). The port registers' skew is that of
shift mode, where both spare flops count as port registers of their chains.
``spare_grid_south_flop_0`` lies 0.070 ns below the mean at the slow corner,
against a limit of 1.2 ns. In functional mode the skew is 0.026 ns.

Hold buffers are the same cells. The change's hold-buffer check reads the
final netlist with its 938 antenna diodes, so it gives 3.28% of cell area
against 3.37% in release 1.2's check, which reads the flow's netlist without
them.

The output slacks of the hand-off constraints against sign-off's, by ``make
compare-slacks`` in ``release-7``'s folder, are those of release 1.2: at the
slow corner the top's outputs lie 0.5 to 207 ps below sign-off's and the
partition's 22 to 147 ps, none more than 0.4 ps above.

Hand-off findings
=================

The hand-off constraints' lower output slacks are traced in
``handoff_slacks.rst``. The two timers read ``set_output_delay
-reference_pin`` on opposite sides of the reference register's clock arrival
window, so each output's hand-off slack is lower by that window less its
shared-clock credit, within 2.5 ps for every output of both levels. The
views are unchanged.

The Metal3 minimum-area markers of the kit's maximal deck are traced in
``drc_m3d.rst``. They lie in the cut-down GDS that sign-off's top-level DRC
checks, which keeps a 0.104 um2 patch without the via pads that complete it.
In the top's real GDS the merged shape measures 0.1449 um2 in every copy
against the 0.144 um2 limit, so no metal change is needed. Its margin rests
on the Via3 pad alone, which a later route of that net must keep.

What was not run
================

Not run: the kit's extra DRC rules in the release builds (development run
only), the stricter antenna deck of the specification's closing notes on the
change's GDS, gate-level runs of the new cases outside sign-off, ``make
usage-chest`` on the change (it judges release 1.2's global route, which the
change does not redo), the Murphi models (the link and the bridge are
unchanged), and a typical-corner timing report of the change outside
sign-off. The used spares were placed in release 1.2 and never moved, so no
placement check beyond sign-off's ``placement`` and ``frozen`` was run.
