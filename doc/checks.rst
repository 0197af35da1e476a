==============
Project checks
==============

Sign-off measures most of the targets of ``chest`` and ``area_est``. Eleven
short checks of the project's own cover the rest: a four-state reset
simulation, the hold-buffer share of cell area, a scan shift through every
chain, the outline of each placed level, the spare cells of each level, flat
timing across the hierarchy, the SRAMs' clock lead, the corridor's use at each
partition boundary, the pins against an earlier release, the core reset's
crossings into the APB side, and the clock-gate and reset watchers of the
testbench. Each one exits with 1
on a miss and also when it cannot run, so a missing file, tool or report
section, a line it cannot read, a crash or a time-out is never a pass. The
scripts are in ``scripts/checks/``, the testbench of the reset check is
``tb/reset_x_tb.sv``, and the make targets are in ``tools/checks.mk``. Results
and logs go to ``build/checks/``. The watchers stand in ``tb/watch.sv``
instead, with their targets in ``tools/sim.mk`` and their logs in
``build/watch/``. The read-back of the hand-off views (``make
check-handoff``) and the clock arrivals at the port registers (``make
check-port_clocks``) are described in the integration notes.

============== ================================ ======================== ==========================
check          inputs                           limit                    levels
============== ================================ ======================== ==========================
reset_x        RTL, or the synthesized or final no control output X or Z ``chest``
               netlists of both levels          after reset
hold_buffers   final netlist, restricted slow   hold buffers under 8 %   both
               Liberty                          of cell area
scan_shift     netlist with stitched chains,    every chain delivers the both
               chain list                       pattern after exactly
                                                its length in shifts
outline        placed DEF, cell and macro LEF,  ratio, utilization,      ratio, channels and
               the level's flow settings        channels, corridor       corridor at ``chest``
spares         final DEF, cell LEF              no spare partly          both
                                                connected, floating or
                                                shorted, ties within 8
                                                loads, every spare fixed
flat_timing    final netlists and SPEF of both  no negative setup or     ``chest`` with its four
               levels, Liberty, functional and  hold slack, recovery or  partitions
               shift constraints                removal in shift mode
sram_lead      database after the clock tree or lead 0.75 to 1.25 ns at  both
               after routing, wire estimates or the slow corner, no
               extraction, Liberty, functional  negative slack at an
               constraints                      SRAM, ``A_DOUT`` within
                                                100 um of its one
                                                register
corridor_usage the top's route guide and        no layer of the strip or ``chest``
               global route DEF                 corridor, nor TopMetal1
                                                over the banks, above
                                                80% of its tracks at a
                                                boundary
compare_pins   two LEF views of a level         equal outline, pin       both
                                                names, directions,
                                                layers and shapes
reset_crossing synthesized or final netlist of  no ``pclk`` register     ``chest``, ``chest2a``
               a top, cell Liberty              reads the core reset's
                                                domain as data, named
                                                samplers aside
watchers       RTL, the testbench and its       every gated clock edge   ``chest`` with its four
               twelve runs                      in its window, every     partitions
                                                reset synchronizer
                                                released at the second
                                                clock edge
============== ================================ ======================== ==========================

Reset simulation
================

The testbench instantiates ``chest``, drives every input to a known value and
runs ``clk`` at 9.6 ns and ``pclk`` at 20 ns out of phase. Both resets are
asserted together and each is released after its minimum length from the
specification (Hyrax-CHEST specification, section Resets): ``rst_n`` after 2
``clk`` periods and ``presetn`` after 8 ``pclk`` periods. From each release on,
the outputs of that domain are sampled between clock edges:

* ``fft_ready``, ``comb<a>_valid`` and ``comb<a>_sop`` must be 0 or 1, and with
  no burst sent every ``comb<a>_valid`` must stay low.
* ``comb<a>_sop``, ``comb<a>_symbol`` and ``comb<a>_data`` must be zero while
  ``comb<a>_valid`` is low (Hyrax-CHEST interface, section East edge).
* ``apb_pready`` and ``apb_pslverr`` must be 0 or 1, ``apb_pslverr`` and
  ``apb_prdata`` must be zero while ``apb_pready`` is low, and ``apb_prdata``
  must be known with ``apb_pready`` (Hyrax-CHEST interface, section North edge).

One read of ``ID`` follows once both sides run. The run fails when
``fft_ready`` never rises or the read gets no ``apb_pready`` within 64 ``pclk``
cycles, because a design held in reset would otherwise pass unseen. The
simulator runs in four states from an unknown start. On the RTL it takes the
files of the design description with the PDK's SRAM model and its clock-gate
cell model. On netlists it takes the same models with specify blocks off, the
top's netlist first and the partition's after it.

The check was seen to fail on ``tests/cases/reset_x/response_no_reset.patch``,
which takes the reset off the bridge's response register in a copy of the RTL:
``apb_pready`` is X from the release of ``presetn`` on, and the read never ends.

The two-area derivative ``chest2a`` has the same check in
``tb/reset_x_chest2a_tb.sv``, on its two areas and its 12 scan chains, which
also fails when the read of ``ID`` gives anything but 0x4348_2001. It was seen
to fail on the same patch of the bridge.

Not checked: ``scan_out``, outputs during reset, and state that stays unknown
inside the design without reaching a port. At the RTL an ``if`` on an unknown
condition takes its ``else`` branch, so a register without reset can be hidden
there that a netlist run shows, and a register that the running clock clears
while reset is held does not show at all.

Hold buffers
============

The check reads the level's netlist and the restricted slow-corner Liberty,
and sums the Liberty area of every standard cell of the top module. Fill and
decap cells are left out, and so are the SRAMs and, at ``chest``, the four
partitions, which are named as macros. A cell that has no area in the Liberty
and is not named as a macro fails the check, as does a netlist without any
cell area. Hold buffers are found by name, because the router's hold repair
(``repair_timing -hold``) names each buffer it inserts ``hold`` and a number
(``hold1``, ``hold2`` and so on), as a small repair in the build folder showed.
The report gives the count and area of all cells and of the hold buffers, by
cell. The limit is under 8 % of the cell area at each level, from the
requirements' targets.

``tests/cases/hold_buffers/hold_heavy.v`` has two hold buffers between two
flops (11.1 %) and must fail.

Not checked: buffers that other repairs insert to fix hold under another name,
buffers of a partition counted at the top, and whether hold is met.

Scan shift
==========

The layout flow writes a chain list beside each level's results
(``scan_chains.txt``). Each chain starts with the line
``chain <index> <scan_in> <scan_out> <length>``, for example
``chain 16 scan_in[16] scan_out[16] 505``, followed by its flop instances in
order from the scan input, one name a line. Blank lines and lines starting
with ``#`` are ignored. The top's list holds its own four chains only, since
the partitions' chains are checked in ``area_est``.

The script first holds the list to the netlist. Every listed name must be a
scan flop of the top module, no flop may be in two chains, each chain must
list exactly its length, and no scan flop of the module may be outside the
list. Spare flops (instances named ``spare_*``) have their clock, reset and
scan pins tied low and belong to no chain, so they are left out of these
rules, and their number is printed with the count of scan flops. A spare flop
that the chain list names has been used by a change and spliced into that
chain, and it is held to the rules like any other scan flop. It then
writes a testbench that runs every clock at 40 ns with
``scan_en``, ``test_mode`` and the resets held high and every other input
low, and shifts a pseudo-random pattern of the longest length plus 64 bits
into every chain at once. A chain passes when its scan output delivers the
pattern, known and in order, after exactly its length in shifts. A failing
chain is reported with the number of shifts after which the pattern did
arrive, or as inverted or never arriving. The netlist runs in the simulator
with the PDK's cell and SRAM models and specify blocks off.

``tests/cases/scan_shift/chains.v`` is a small stitched netlist with two chains,
one of them behind a clock gate and the reset bypass of test mode, and must
pass with ``chains.txt``. ``broken.v`` takes the scan data of the last flop of
chain 1 from the scan input, and must fail with that chain one shift short.
Both netlists also hold a spare flop tied low outside the chains, which the
check must skip for ``chains.v`` to pass.

Not checked: capture, the functional path of a flop, timing of the shift, and
chains of a partition seen through the top.

Outline
=======

The script reads the placed DEF with the LEF of the cells and macros. The core
is the box around the rows. Utilization is standard-cell area over the area
that standard cells may use (Hyrax-CHEST specification, section Floorplan):
the core less the SRAMs and partitions with their halos, the DEF's hard
placement blockages (the gaps between the top's banks among them), the plain
channels between partitions and the routing corridor. Soft and partial
blockages count as open. The starting utilization counts
the synthesized standard-cell area (``-synthesized``, the level's
``cell_count.txt``), before scan, tie cells, the clock tree and repair. The
spare cells of the DEF (``spare_*``) are added to it, because they are
placed before the first global placement and take their rows from then on.
Both areas are printed, and the utilization of the DEF's own cells beside
them. Fill and decap cells
are not counted. Halos and the corridor are taken from the level's flow settings
(``MACRO_HALO`` and ``CORRIDOR``), and a channel is the area between two
partitions of the column over the width they share.

============ ========= ========================================================
item         level     limit
============ ========= ========================================================
ratio        chest     die height over width 1.6, within 1 %
utilization  area_est  54 % within 1 point, and 500 um2 free below 55 %
utilization  chest     52 % within 1 point
channels     chest     every channel between partitions at most 30 um
corridor     chest     no cell overlaps the corridor, and every cell is placed
============ ========= ========================================================

The ratio, the starting utilizations and the channel width are the
requirements' targets. The partition's 500 um2 (``-margin``) is kept below
the upper bound for a later change's logic (specification, section Partition
area). The partition's outline follows from the top's and has
no ratio of its own.

``tests/cases/outline/good.def`` is a small top-level layout with three
partitions (``case_partition.lef``) that must pass. ``bad.def`` is the same
layout with a wider die, a 33 um channel, a cell in the corridor and fewer
cells, and must fail all four items. ``blocked.def`` adds a hard placement
blockage of 300 um2 and a soft one of the same size to ``good.def``, and must
fail on utilization (56.5 %), which it passes only if the hard blockage is
not counted. ``spares.def`` adds two fixed spare cells (74 um2) to
``good.def`` and is checked with ``spares_count.txt``, which gives the area of
``good.def``'s cells as the synthesized area. It must fail on utilization
(53.7 %), which it passes only if the spares are not counted. ``good.def``
checked with ``-margin 100000`` must fail on utilization, since the margin
is more than the room that it leaves.

Not checked: pin sides, keep-outs inside the halos, macro orientation, chains
and routing layers, which the floorplan check covers, and the width of the
corridor, which the top's global route judges (``make usage-chest``).

The macro scripts of both levels stop the floorplan with an error when a
partition or bank lies outside the core rows. ``make check-macros-bad`` runs
the top's floorplan with a core 13 um shorter than the partition column,
which must stop there. The macro placer itself refuses the placement first.

Spare cells
===========

Each level carries groups of spare cells for metal-only changes, placed
fixed before the first global placement (``scripts/spares/place.tcl``, with
the groups of each level in ``flow/<level>/spares.tcl``). Every spare
instance is named ``spare_<group>_<kind>_<index>``, for example
``spare_pilot_nand2_0``, and the tie-low cells ``spare_<group>_tie_<index>``
drive the nets ``spare_<group>_tie<index>``. The report reads a DEF with the
cell LEF, which gives the direction of every cell pin.

A spare is unused while every input is on a tie net of its own group and no
output drives a load. It is used once an input is on any other net or an
output drives a load, and a used spare may keep its other inputs on their
ties (``B1`` of an AND-OR-invert used as a NAND, for example). A tie-low cell
is counted as a spare of its group while its net reaches only spare inputs,
and as used once that net also reaches the logic or a port. The tie-high cell
of each group is a spare itself, used once its output drives a load. The
report gives:

* each group with its box, the count of each kind left unused and the count
  of spares used
* each kind with its cell, and the count and area placed, used and left
* each used spare with its group and cell, and every signal pin with its net,
  the driver of an input's net and the other pins of an output's net, which
  names the cells that a change takes and where a spare flip-flop's clock,
  reset, scan enable and scan input come from

A pin of a macro, or of a cell that the LEF does not hold, has no known
direction. It counts as a possible driver of its net but never as a second
one, and an input port counts as a driver. The report fails when:

* a spare input is on no net
* a spare has an input off its ties but no output that drives a load, which
  leaves it partly connected
* a spare with inputs drives a load while none of them is off its ties, so its
  output is a constant
* a used spare leaves on a tie an input that holds its output constant
  (``CLK`` or ``RESET_B`` of the flip-flop, ``A`` or ``B`` of the NAND, ``B1``
  of the OR-AND-invert)
* an input of a used spare is on a net that nothing drives
* a net on a spare output has more than one driver
* a tie net has more than 8 loads, the Liberty's default fanout limit
* a spare is not FIXED
* the DEF holds no spare cell, or a spare has a name or cell that the report
  cannot read

The supplies are not checked here, since the flow's checks and sign-off cover
every cell's supply pins.

``tests/cases/spares/good.def`` holds one small group beside a cell of the
logic and must pass. ``bad.def`` is the same layout with the spare NAND
driving the logic's inverter from its tied inputs, nine loads on the first
tie, the spare inverter's input on no net and the tie-high cell only placed,
and must fail all four (``bad.def FAILED (4)``). ``used.def`` is the layout
after a change that takes three spares. A NAND of the first flip-flop's
output and ``in_b`` feeds the spare flip-flop, which shares the first
flip-flop's clock, reset and scan enable and follows it in the chain, and the
AND-OR-invert drives ``out_z`` with ``B1`` left on its tie. It must pass with
three spares used. ``partly.def`` leaves the spare flip-flop's reset on its
tie, the NAND's ``B`` on no net, the NOR on ``in_b`` with no load and the
inverter driving from its tie, and must fail four times. ``drivers.def``
joins the AND-OR-invert's output to ``out_y``, which the logic's inverter
drives, and puts the NAND's ``B`` on a net without a driver, and must fail
twice.

Not checked: the place of each group against its list, the kinds and counts
of a group against the plan, and whether a spare's cell is on the approved
list, which the cell-list report covers. The report does not compare a DEF
with an earlier release, so a spare or a cell of the logic that a change
moves, adds or removes is not seen here. The function and timing of the used
spares are left to the equivalence check and sign-off, and a tie that holds
an output constant is only found on the inputs listed above.

Flat timing
===========

Sign-off times each level alone, and the top against the partition's Liberty
view, so it never sees a path across a partition boundary with the partition's
own cells and wires. The flat timing check links ``chest`` with the netlist of
``area_est`` under each of its four instances and reads the top's SPEF and
each copy's SPEF under its instance name (``u_area0`` to ``u_area3``). The
inputs are the final netlist (``layout/final.v``) and the extracted parasitics
(``parasitics/<corner>.spef``) that sign-off writes for each level under
``build/signoff/area_est`` and ``build/signoff/chest``, the restricted cell
views and the SRAM's Liberty, and ``constraints/chest.sdc`` at the grade in
``GRADE`` with ``clock_tree_built`` set, so that the clocks are propagated.
Each corner is timed in a session of its own, in functional mode and then in
shift mode from ``constraints/chest_shift.sdc``, into logs and reports named
``<corner>`` and ``shift_<corner>``. ``make signoff`` runs the check
at both grades, at 120 MHz into ``build/checks/flat/`` and with ``GRADE=104``
into ``build/checks/grade_104/flat/``.

=================== ===================================== ============
corner              Liberty                               checks
=================== ===================================== ============
``slow_1p08V_125C`` cells and SRAM at ``slow_1p08V_125C`` setup, hold
``fast_1p32V_m40C`` cells at ``fast_1p32V_m40C``, SRAM at hold
                    ``fast_1p32V_m55C``
=================== ===================================== ============

The worst slack and the number of failing endpoints are reported for four
groups of paths, and two more in shift mode:

==================== =========================================================
group                paths
==================== =========================================================
all paths            every constrained endpoint of the flat design
top to partition     from a register of the top to a register input in a
                     partition, the reset and clock-gate inputs included
partition to top     from a register in a partition to a register input of
                     the top
comb ports           every path to a ``comb*`` port, from the partition's
                     output register through the top's buffer, against the
                     4.8 ns output delay (Hyrax-CHEST specification, section
                     Partition ports)
reset release        shift mode: every path from ``rst_n`` and ``presetn``,
                     recovery as setup and removal as hold
partition reset      shift mode: the paths from ``rst_n`` that pass a
                     partition's ``rst_n`` pin, through the bypassed
                     synchronizers of both levels to every resettable
                     flip-flop of the partitions
==================== =========================================================

The partition's timing views are written from its functional constraints, in
which ``rst_n`` reaches only its synchronizer, so the top's sign-off in shift
mode sees no removal arc at a partition's ``rst_n``. The shift groups time
that release flat.

The check fails on negative slack in any group and on a group without a path.
It also fails when an input is missing, when a SPEF names another design or
a pin or net that the netlists lack, when a driver with loads has no
parasitics or only part of them, when linking finds a cell in no Liberty or
a missing module, and when the constraints print a warning or leave a clock
ideal. An off-list cell is therefore a link error, since the restricted views
do not hold it. Drivers that have neither loads nor parasitics, such as the
unused data outputs of the grid banks and unused input ports, are counted and
left out.

The summary in ``build/checks/flat/<corner>.log`` gives the table, the worst
path of each group in one line, and the register from whose clock arrival
the port delays count. The full reports of those paths are in
``<corner>.rpt``. Note that the constraints take that register nearest the
mean clock arrival of all registers, and in the flat design these include
the partitions' registers, while the top's sign-off counts only its own. The
port budgets here can therefore differ slightly from those of the top's
sign-off.

``FLAT_AREA_EST`` and ``FLAT_CHEST`` name another sign-off folder, such as
one written with ``--out``. For work before sign-off has run,
``FLAT_NETLIST_AREA_EST``, ``FLAT_NETLIST_CHEST``, ``FLAT_SPEF_AREA_EST`` and
``FLAT_SPEF_CHEST`` take other files, where ``CORNER`` in a SPEF name stands
for the corner. The layout flow's final netlists leave out the antenna cells
that its SPEF holds, so that pairing fails on the mismatch.

``tests/cases/flat_timing/late_comb.sdc`` reads the functional constraints
and raises the output delay of the ``comb*`` ports to 9.0 ns. On the same
layouts the check must fail at the slow corner with negative setup slack at
the ``comb*`` ports. ``tests/cases/flat_timing/early_reset.sdc`` reads the
shift constraints and releases ``rst_n`` 5 ns before the clock edge; the
check must fail at the fast corner with negative hold slack in the partition
reset group. ``chest2a`` is checked the same way (``make
check-flat_timing-chest2a``), with its own bad case of the ``comb*`` ports.

Not checked: the typical corner, setup at the fast corner,
slew, capacitance and fanout limits, and coupling, which counts as
capacitance to ground.

SRAM clock lead
===============

Every SRAM is clocked ahead of the registers on its pins by an early branch
of the clock tree (Hyrax-CHEST specification, section SRAM clock lead).
``scripts/checks/sram_lead.tcl`` times one level at one corner in a session
of its own and reports, for each SRAM:

* the lead, the mean early clock arrival at the registers wired to its pins
  less the late arrival at ``A_CLK``, and the same for the earliest of those
  registers
* the worst setup and hold slack out of ``A_DOUT`` and into the inputs, and
  the worst hold slack into ``A_DIN``
* the largest Manhattan distance from an ``A_DOUT`` pin to a register that it
  reaches, and the fewest and most loads of an ``A_DOUT`` bit in use

The registers are the start points of the paths into the SRAM's inputs and
the end points of those out of its outputs. Inputs tied to a constant and
unused outputs are left out, and an antenna diode is no load. The top reads
the partition's timing view of the same corner. The check fails on:

* a lead outside 0.75 to 1.25 ns at the slow corner (the fast corner has no
  window)
* a negative slack at either corner, or an input or output in use without one
* a register more than 100 um from its ``A_DOUT`` pin, an ``A_DOUT`` bit with
  other than one load, or a load that is not a register's data input

It cannot run, and fails, when a file is missing, the SPEF names another
design or parts that the layout lacks, the constraints print a warning or
leave a clock ideal, a loaded driver has no parasitics or only part of them,
a line of the timer's annotation report cannot be read, the level holds no
SRAM or other than four at the top and two in the partition, an ``A_CLK`` or
a register has no clock arrival, or the corner is neither slow nor fast.
The ``SRAM_LEAD_*`` variables can change the bars, and
``SRAM_LEAD_PLACEMENT=0`` reports the distance and fanout without judging
them.

The check runs at the slow and the fast corner at two stages, with the
functional constraints at the grade in ``GRADE``:

=============== =========================================== ===========
stage           layout and parasitics                       tool
=============== =========================================== ===========
clock tree      the flow's ``4_cts`` database of each       the router
                level, with the flow's wire estimates
routing         the databases and extraction of the         OpenROAD
                120 MHz sign-off runs (``area_est_120``,
                ``chest_120``)
=============== =========================================== ===========

The routed stage runs in OpenROAD because the sign-off database is written in
an older schema than the router reads. ``make signoff`` runs the first stage
once the top is laid out, and the second with its bad case after the sign-off
runs. The tables go to ``build/checks/sram_lead_cts/`` and
``build/checks/sram_lead/``, one ``<level>_<corner>.rpt`` each.

In release 2.0's release build (``release-11``) the leads after routing are,
in ns:

============ =================================== ======= =======
level        SRAM                                slow    fast
============ =================================== ======= =======
``chest``    ``u_buffer.u_bank0.u_macro``        0.962   0.382
``chest``    ``u_buffer.u_bank1.u_macro``        0.923   0.369
``chest``    ``u_buffer.u_bank2.u_macro``        0.892   0.340
``chest``    ``u_buffer.u_bank3.u_macro``        0.909   0.362
``area_est`` ``u_grid.g_bank[0].u_sram.u_macro`` 0.971   0.425
``area_est`` ``u_grid.g_bank[1].u_sram.u_macro`` 0.970   0.425
============ =================================== ======= =======

After the tree they are 0.847 to 0.921 ns at the top and 0.951 ns in the
partition at the slow corner. Every ``A_DOUT`` bit in use drives one
register, at most 53.0 um away at the top and 18.4 um in the partition. The
worst hold slack into ``A_DIN`` is +0.122 ns, into bank 2 at the fast
corner.

``make sram-lead-bad`` times the routed top at the slow corner with
``tests/cases/sram_lead/late_bank.sdc``, which reads the functional
constraints and gives every repeater from bank 2's ``A_CLK`` back to the
clock port a late derate of 2.0. Bank 2's lead falls to 0.130 ns
(``release-11``), and the
check must fail with ``lead ... outside`` on that bank.

Not checked: the lead at the typical corner, the shift mode, and the branch
structure itself (repeater spacing and sharing), which the flow builds.

Watchers
========

The testbench ``chest_tb`` runs its twelve runs once more with the two
watchers of ``tb/watch.sv`` bound into the design, in the simulator's
verilated model. Sign-off's bench may not reach into the design and its
mutants run on a flattened one, so the watchers cannot be part of it. The gate
watcher checks every edge of the twenty gated clocks (the tone input, pilot
unit and equalizer gates of each partition and the crossbar's eight gates)
against a window that it computes from the bursts on the west link and the
specification's figures (Hyrax-CHEST specification, sections Clocking and
Pipeline and latency). The reset watcher checks that, with ``test_mode`` low,
the output of each of the nine reset synchronizers, five at the top and one in
each partition, is low while its input is low and rises exactly at the second
clock edge after its input rises. The windows, their sources and the two
figures that the specification does not give (``SNAPSHOT_DRAIN`` and
``CROSSBAR_MARGIN``) are listed in the testbench description (``tb/README.rst``,
section Watchers).

A run passes when the bench prints ``BENCH PASS``, no watcher error is printed
and the watchers' ``WATCH PASS`` summary ends the log. A run fails when the
model cannot be built, when it times out after 600 s, when the summary is
missing, and when fewer than nine synchronizers are found or one of them never
leaves reset.

``tests/cases/watch/`` holds five patches, each applied to a copy of the RTL
for one ``workload`` run that must fail with the watcher's own message. Four
hold a gate open (``pilot_gate_open``, ``tone_gate_open``,
``equalizer_gate_open``, ``crossbar_gate_open``) and one inverts the test-mode
bypass of ``u_area0``'s synchronizer (``area0_reset_bypass``).
``pilot_gate_open`` and ``area0_reset_bypass`` make the changes of mutants 8
and 10, which survive sign-off (``tb/README.rst``, section Surviving mutants).
The bench passes on all five.

Not checked: a gate that stays closed when it should run, a gate opened for a
dropped pilot or an abandoned replay (the windows assume that every pilot is
forwarded and every replay runs to its end), the synchronizers in test mode,
``scan_en`` high, and unknown values, since the verilated model has two
states.

Targets
=======

========================== ===================================================
target                     runs
========================== ===================================================
``check-reset_x``          the reset simulation on the RTL, or on the netlists
                           in ``RESET_X_NETLIST`` (top first)
``check-reset_x-chest2a``  the same for ``chest2a``, on the netlists in
                           ``RESET_X_CHEST2A_NETLIST`` (top first); with
                           ``-bad`` added, on the patch of the bridge, which
                           must fail
``check-hold_buffers``     hold buffers of both levels' final netlists
                           (``HOLD_NETLIST_AREA_EST``, ``HOLD_NETLIST_CHEST``)
``check-scan_shift``       the scan shift of both levels (``SCAN_NETLIST_*``
                           and ``SCAN_CHAINS_*``)
``check-outline``          the outline of both placed levels
                           (``OUTLINE_DEF_*``)
``checks``                 the four above
``spares-<level>``         the spare report of a level from its final DEF
                           (``SPARES_DEF_AREA_EST``, ``SPARES_DEF_CHEST``),
                           written to ``build/<level>/reports/spares.rpt``
``check-cases``            every check on its cases in ``tests/cases``, where
                           the good cases must pass and the bad ones must fail
                           with their expected message
``check-flat_timing``      flat timing at both corners in both modes, from
                           the sign-off folders (``FLAT_AREA_EST``,
                           ``FLAT_CHEST``) or the files given
``check-flat_timing-bad``  the flat timing check on ``late_comb.sdc`` and on
                           ``early_reset.sdc``, which must each fail
``check-reset_crossing``   the reset crossing check of ``chest`` and
                           ``chest2a``, on their synthesized netlists or on
                           those in ``RESET_CROSSING_NETLIST_<top>``
``check-reset_crossing``   with ``-bad`` added, the same on release 2.2's
                           netlist of ``chest``, which must fail with 77
                           registers
``sram-lead``              the SRAM lead check of both levels at both corners
                           after routing (``SRAM_LEAD_AREA_EST``,
                           ``SRAM_LEAD_CHEST``), or of one level
                           (``sram-lead-<level>``)
``sram-lead-cts``          the same after the clock tree, on the flow's
                           databases (``sram-lead-cts-<level>``)
``sram-lead-bad``          the SRAM lead check on ``late_bank.sdc``, which
                           must fail
``bench-watch``            the twelve testbench runs with the watchers
``bench-watch-bad``        the watchers on each patch in ``tests/cases/watch``,
                           which must fail with their expected message
========================== ===================================================

Reset crossings
===============

Sign-off's crossing check takes the output of a reset synchronizer as a
signal of that synchronizer's clock, and it does not judge reset-domain
crossings. It therefore cannot see a register of the APB side that reads the
core-reset flag as data, although ``rst_n`` clears that flag at once, at any
time in a ``pclk`` cycle. ``scripts/checks/reset_crossing.tcl`` reads a
top's netlist with the cell Liberty, holds ``test_mode`` and ``scan_en`` at 0
and grows the reset's domain from ``rst_n``: a register whose asynchronous
clear or preset is reached from the port, or from the output of a register
already in the domain, joins it. Every ``pclk`` register outside the domain
that reads the port or a domain register's output at a data pin is a
crossing, unless it is named as a sampler: the bridge's copy of the flag
(``u_bridge.core_up``) and the first stage of its acknowledge synchronizer.
A scan input counts as unread while its scan enable is held at 0. The check
fails on a crossing, on a sampler that matches no ``pclk`` register or reads
nothing of the domain, and on anything it cannot read. Hardened partitions
stay empty boxes; they hold no ``pclk`` register.

``make test`` runs it on the synthesized netlists of ``chest`` and
``chest2a``, and ``make signoff`` on their final netlists. On release 2.2's
netlist of ``chest`` (built from 889936a), whose bridge read the flag and the
request in its response and launch, it must fail with 77 registers: the 34
response registers and the 43 hold registers.

Corridor use
============

``make usage-chest`` reads the top's global route guide and counts, at the
middle of each channel between partition rows, the nets whose guide on a
vertical layer crosses it, for each region (bank column with its halo, strip,
corridor) and layer, against every track of that layer in the region. It
fails above 80% on any layer of the strip and the corridor and on TopMetal1
over the bank column; Metal2 and Metal4 over the banks are printed only,
since the banks block them. ``make check-usage-bad`` must see it fail on a
generated guide that fills the corridor's Metal4.

Pins against an earlier release
===============================

``make compare-pins PINS_PREVIOUS=DIR`` compares each level's LEF view in the
hand-off folder with the one in ``DIR``: the macro's size and origin, and each
pin's direction, layers and shapes, supply pins included. It fails on any
difference and on a pin that only one view has. ``make check-pins-bad`` must
see it fail on a copy of the partition's view with ``clk`` moved by 0.42 um.

Output slacks of the hand-off constraints
=========================================

``make compare-slacks`` is a report, not a check with a bar. For each level,
mode and the slow and fast corners it reads sign-off's timing table and the
port slacks of the hand-off read-back at the grade in ``SLACKS_GRADE`` (120
unless it is given, against the runs ``chest_120`` and ``area_est_120``), and
prints each output's setup and hold slack from both with their difference,
then the range of the differences. It fails when a file is missing or a line
is not understood, or when an output has a slack in one file and not in the
other. Run by hand on release 1.2's release build with ``comb_data[5]`` taken
out of the partition's hand-off table, it failed on that port with exit 1.

The hand-off slacks are expected to lie below sign-off's by the reference
register's arrival window less each output's credit, as the integration
notes derive in section Output slacks against sign-off. A hand-off slack
more than a few picoseconds above sign-off's therefore points to a fault in
the hand-off constraints.

Workload power report
=====================

``make power-report POWER_CONFIG=<configuration>`` is a report, not a check
with a bar. It reads a sign-off run's power folder (``POWER_SIGNOFF``,
``build/signoff/<configuration>`` unless given), its activity and the level's
final netlist, and prints the workload power by group (SRAM reads, writes and
idle, the clock network up to the gates and after them, registers,
combinational logic, leakage, and at the top the partitions) and by unit,
with each unit's registers split by a free or gated clock. A gate counts in
the unit of the registers that it feeds, and a clock buffer in the units of
the sinks that it drives, in proportion. Each SRAM's power is recomputed from
the activity and the macro's Liberty as the timer weighs it, and its reads
and writes from the enable duties are printed beside the accesses that the
function needs and the energy that they take at the Liberty's figures.

It fails when the groups do not add up to sign-off's ``power_mw`` within
0.1%, when an instance of the netlist has no line of power or the reverse, and
when a file is missing or a line cannot be read. ``make power-report-bad``
must see it fail on ``instances.tsv`` cut after 20,000 lines, or after 5,000
lines for ``chest2a``, whose list is shorter. ``POWER_CONFIG=chest2a`` reads
the partition's run at 104 MHz (``build/signoff/area_est``) and takes each
bank's read and write energies from the 2048x64's typical Liberty.

Proofs of the power changes
===========================

``make prove-changes`` proves each of release 2.2's RTL changes equal to
release 2.1's RTL, in every cycle at the outputs of a named boundary, and
runs three bad cases that must differ. Release 2.1's RTL is this tree's with
``tests/cases/power_proofs/release_2_1.patch`` taken back, and equals commit
c9432bd's file by file where the checkout's history holds it (``make
release-2-1-patch`` writes the patch from the history). Both sides are read
from the RTL, each clock gate by its latch and each SRAM by the kit's
behaviour: its output changes only on a read, a read of the address read
last with no write to it since returns the word held, and the two sides read
one word from one address in one cycle, while their writes are compared in
every cycle. Every clock and latch is sampled on one global clock from a
state of zeros, with the clock low at the start, and the miter is proved by
register correspondence, induction and interpolation within
``CHANGE_SECONDS`` (1,800 s). An undecided proof fails.

======================= ================================================ ============================================
target                  boundary                                         compared in every cycle
======================= ================================================ ============================================
``prove-registers``     the area registers with their clock gate         ``reg_rdata``, ``area_enable``,
                                                                         ``area_id``, ``area_send``
``prove-grid-read``     the grid and the equalizer with their gates,     the grid's read data, ``comb_valid``,
                        grid writes kept off release 2.1's read          ``comb_sop``, ``comb_symbol``
                        requests (the interface's ordering rule)
``prove-equalizer``     the equalizer with its gates, the grid's read    ``comb_valid``, ``comb_sop``,
                        data an input                                    ``comb_symbol``, ``comb_data``
``prove-changes-bad``   each boundary above with a patch from            must differ: ``reg_rdata`` not cleared
                        ``tests/cases/power_proofs``                     after a read, the first tone not read, the
                                                                         output register's gate closed with the
                                                                         scaling register
======================= ================================================ ============================================

The grid read proof leaves ``comb_data`` out, so that the multipliers drop
from the miter, and the equalizer proof takes the read data as an input. The
two make one proof of the grid and equalizer together, since the equalizer's
inputs are the same on both sides whenever the grid's read data is. Scan is
held off (``scan_en`` low), and the pilot unit, tone input and Gold generator,
whose RTL is unchanged, are outside every boundary.

The change to the area registers is also proved by the equivalence checker
from reset, against release 2.1's boundary (``make equivalence-changes``,
with its bad case, in ``make test``; tools README, section Equivalence of
release 2.2's changes). The checker compares the SRAMs at their pins, where
reading each word once differs by design, and found no relation for the
equalizer's boundary within its budget, so those two rest on the proofs
above.

Derivative ``chest2a``
======================

The two-area top ``chest2a`` is held to the same checks at 104 MHz alone,
with ``GRADE=104`` set for every timing check. They read its final layout
under ``build/chest2a/``, its sign-off run ``build/signoff/chest2a`` and the
partition's 104 MHz run ``build/signoff/area_est``, and write their results
to ``build/checks/chest2a/``. Every input can be given as a make variable
(``HOLD_NETLIST_CHEST2A``, ``SCAN_NETLIST_CHEST2A``, ``FLAT_NETLIST_CHEST2A``
and so on), and ``CHECKS_CHEST2A_CONFIG`` names the layout settings that the
outline takes its halo and corridor from. ``make signoff`` runs them after
``chest``'s: the corridor use, the reset tree and the SRAM lead after the
tree once the layout is routed, then sign-off, then the rest with every bad
case.

============== ============================================ ==============================================
check          ``chest2a``                                  bad case that must fail
============== ============================================ ==============================================
hold_buffers   final netlist, the 2048x64 banks and the     ``every_buffer.awk`` names every buffer of the
               partitions left out as macros                final netlist as hold repair names its own
scan_shift     all twelve chains through the top            ``swap_outputs.awk`` swaps the scan outputs of
                                                            the first two chains of the list
outline        52% within one point with the spares, one    the same DEF with the corridor moved 60 um
               channel of at most 30 um, no cell in the     west, over the cell strip
               corridor, no ratio
spares         the report of the final DEF, and spares      ``tests/cases/spares/good.def``, whose 7 spares
               between 0.5 and 1.5% of the placed cells     are 87.5% of its cells
flat_timing    ``chest2a`` with both partitions             ``late_comb_chest2a.sdc``, 9.0 ns of output
                                                            delay on the ``comb*`` ports
port_clocks    the three corners                            ``no_pclk_chest2a.sed`` removes ``pclk``
sram_lead      both 2048x64 banks, 1.0 to 1.5 ns at the     ``late_bank_chest2a.sdc`` derates bank 1's
               slow corner, after the tree and after        early branch by 2.0
               routing
corridor use   ``make usage-chest2a`` on the one row        a generated guide of two partitions that fills
               boundary, at most 80%                        the corridor's Metal4
reset tree     the core reset reaches both partitions and   ``slow_reset_chest2a.sdc`` makes every cell
               no recovery or removal check fails, slow     after the core synchronizer four times slower
               and fast corner                              on late paths
cell list      every netlist the flow writes, with the      ``chest2a_offlist.sed`` puts one
               2048x64 as a macro                           ``sg13g2_nand2_1`` in the final netlist
reset_x        the final netlists with the derivative's     ``response_no_reset.patch`` on a copy of the
               testbench ``tb/reset_x_chest2a_tb.sv``       RTL
============== ============================================ ==============================================

The scan shift check reads the top's own chains (8 to 11) from the layout's
chain list and takes the partitions' chains from ``area_est``'s list with
``-partition_chains``. Chain ``k`` of ``u_area<a>`` is the top's chain
``4a + k`` (Hyrax-CHEST specification, section Two-area derivative), from
``scan_in[4a + k]`` to ``scan_out[4a + k]``, and must deliver its pattern
after exactly the partition chain's length. Its flops are held to the
partition's netlist by the partition's own check, so here only the ports and
the length count.

The SRAM lead check takes a window for each SRAM kind from
``SRAM_LEAD_WINDOWS``, a list of cell, least and most lead. Without it the
1024x64's window of ``SRAM_LEAD_MIN`` and ``SRAM_LEAD_MAX`` applies, as in
``chest`` and ``area_est``. ``chest2a`` gives 0.75 to 1.25 ns for the
1024x64 and 1.0 to 1.5 ns for the 2048x64, and expects two SRAMs at its top,
since the partitions' banks lie inside their timing views.

The spare share counts every placed standard cell of the DEF but fill and
decap, as sign-off's ``placed_cells`` does: in release 3.1's release build
``release-16``, 102 spares of 9,954 placed cells (1.02%) in ``chest`` and
68 of 5,273 (1.29%) in ``chest2a``'s four groups.

The reset tree check runs the flow's reset report on the routed database
with its own extraction, and fails when the report cannot run, when a
partition's reset pin is not among the tree's loads, and on any violated
recovery or removal check that the report lists.

On release 3.0's routed layout of ``chest2a`` with four spare groups and
its sign-off run, in the release build ``release-15``, the checks give the
figures below, and every bad case fails with its expected message. A first
layout with five groups failed the spare check with 85 spares in 5,228
placed cells (1.63%).

=============== =========================================================== ======
check           figure                                                      result
=============== =========================================================== ======
hold_buffers    1.36% of cell area in hold buffers                          pass
scan_shift      chains 0 to 7 of 769 or 770 flops, 8 to 11 of 337, 337, 341 pass
                and 86, in 834 shifts
outline         51.66% at the start with 68 spare cells, channel 30.00 um,  pass
                no cell in the corridor (x 736.80 to 789.60 um)
spares          68 spares in four groups, 1.31% of 5,185 placed cells       pass
flat_timing     setup +0.736 ns, +5.452 and +6.775 ns across the boundary   pass
                and +3.063 ns at ``comb*``, hold +0.194 ns slow and +0.100
                ns fast
port_clocks     ``clk`` port registers 2.020 to 2.149 ns at the slow corner pass
                (skew 0.128 ns), ``pclk`` 0.354 to 0.367 ns
sram_lead       lead 1.232 and 1.245 ns after routing, 1.229 and 1.222 ns   pass
                after the tree, ``A_DOUT`` within 31.2 um, hold into
                ``A_DIN`` at least +0.173 ns
corridor use    Metal2 41% and Metal4 42% in the corridor, 58% and 60% in   pass
                the strip
reset tree      ``u_area0`` at depth 6, ``u_area1`` at 3, recovery +6.48    pass
                ns, removal +0.54 ns at the fast corner
cell list       nine netlists, the final one of 11,112 instances, none off  pass
                the list
power report    16.107 mW, of which 8.919 mW in the two partitions and      report
                1.370 mW in the banks, with 25,200 reads and 12,600 writes
                a bank
=============== =========================================================== ======

======================================== =====================================================
target                                   runs
======================================== =====================================================
``checks-chest2a``                       hold buffers, scan shift, outline, spares, flat
                                         timing, port clocks and SRAM lead after routing
``checks-chest2a-bad``                   their bad cases, with the corridor use's and the
                                         reset tree's
``check-reset_tree-chest2a``             the reset tree at the slow and fast corner
``sram-lead-cts-chest2a``                the SRAM lead on the flow's ``4_cts`` database
``cell-list-chest2a``,                   the cell-list reports of ``chest2a`` and their bad
``cell-list-chest2a-bad``                case
``check-reset_x-chest2a``,               the reset simulation of the derivative's testbench,
``check-reset_x-chest2a-bad``            on the final netlists in ``make signoff``
======================================== =====================================================
