=================
Integration notes
=================

Hyrax-CHEST is delivered as the routed top level ``chest`` with the hardened
partition ``area_est`` merged into its GDS four times. This page lists what
chip integration receives and what it has to keep.

Hand-off views
==============

Every view is rebuilt from the repository by ``make signoff`` and collected
into ``build/handoff/`` by ``make handoff``; only the east pin order is
committed.

========================== ====================================================
view                       file
========================== ====================================================
GDS                        ``build/chest/final/chest.gds`` (partitions merged)
DEF                        ``build/chest/final/chest.def``
netlist                    ``build/chest/final/chest.v``, with
                           ``build/area_est/final/area_est.v``
parasitics                 ``build/signoff/chest/parasitics/*.spef`` from the
                           sign-off run, one file per corner
constraints                ``constraints/chest.sdc`` (``func``) and
                           ``constraints/chest_shift.sdc`` (``shift``)
partition abstract         ``build/area_est/abstract/area_est.lef`` and
                           ``area_est_{slow,typ,fast}.lib``, each corner
                           written in a session of its own
cell-list report           ``build/chest/final/cell_list.rpt`` and
                           ``build/area_est/final/cell_list.rpt``
east pin order             ``doc/east_pin_order.txt``
========================== ====================================================

Ports and pin order
===================

The ports are described in the Hyrax-CHEST interface description. The FFT
link, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` are on the
west edge at mid-height, the APB port with ``pclk`` and ``presetn`` on the north
edge above the west strip, and the combined ports on the east edge. On the
east edge each area's port lies beside its own partition row, area 0 at the
south, in the order that pin placement chose for the shortest wires from the
partition's output registers. The east pin order, with each pin's layer and
position, is in ``doc/east_pin_order.txt``, written by ``make handoff`` from the
final DEF.

Each east output is driven by one buffer in the east strip from the
partition's output register, and the combined tones of all four areas leave 8
cycles after their symbol-buffer read. Area ``a`` trails area 0 by ``a``
cycles.

Clocks and resets
=================

``clk`` and ``pclk`` are asynchronous. The only crossings are in the APB
bridge, where they are synchronized, and the constraints bound them with
``set_max_delay`` and no hold check. Both resets assert asynchronously; their
minimum lengths are in the specification (section Resets). ``test_mode``
bypasses the reset synchronizers and must be held at 0 in functional use, and
``scan_en`` at 0 outside scan shift.

Every SRAM is clocked about 0.8 ns ahead of the registers around it at the slow
corner. The clock tree delivers this by separate early branches, so the SRAM
clock pins must not be rebalanced at chip level.

Power
=====

The top's grid uses TopMetal1 and TopMetal2, and its supply pins are on
TopMetal2. The partition's grid reaches TopMetal1, where the top joins it. The
static IR-drop limit of 3% per rail is shared 1.5% to the partition and 1.5%
to the top, so chip level has to feed the top's TopMetal2 straps with no more
drop than the top's sign-off assumed at its pins.
