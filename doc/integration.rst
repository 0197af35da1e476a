=================
Integration notes
=================

Hyrax-CHEST is delivered as the routed top level ``chest``, with the hardened
partition ``area_est`` merged into its GDS four times (``u_area0`` to
``u_area3``). Chip integration places ``chest`` as one hard block. Its
behaviour at the ports is given in the Hyrax-CHEST interface description and
its port budgets in the Hyrax-CHEST constraints, section Port budgets.

Views
=====

``make signoff`` rebuilds every view from the repository, and ``make handoff``
collects them into ``build/handoff/chest/`` and ``build/handoff/area_est/``.
Only the east pin order is committed. The views are those of release 2.1,
whose partition holds 20 spare groups in the area that its synthesis
recovered, with release 2.0's RTL, outlines, pins and pin order; release 2.0
laid both levels out again from release 1.3's RTL and closed them at
120 MHz, with release 1.3's outlines, pins and pin order. ``make compare-pins
PINS_PREVIOUS=runs/views_1_3`` shows both LEF views equal to release 1.3's in
outline and pins (421 pins of ``chest`` and 226 of ``area_est``, supply pins
included). Release 1.3 and the earlier releases are rebuilt from their release
commits (README, sections Release 1.3 to Release 1.0): 1.3 from 268ae22, 1.2
from 1fcf8f9 (268ae22 also builds 1.2's top), 1.1 from b28849f and 1.0 from
d8e3dc9. The views of ``chest`` describe the whole block, and those of
``area_est`` are needed only to time or verify across the partition boundary.

=========================== ============================================ ============================================
view                        files                                        made by
=========================== ============================================ ============================================
layout                      ``chest.gds``                                the layout flow's GDS of ``chest`` with the
                                                                         partition's GDS merged in
placed design               ``chest.def``                                the same layout, with the partitions as
                                                                         blocks
netlists                    ``chest.v``, ``area_est.v``                  the final netlist of each level, written
                                                                         from its routed database with the antenna
                                                                         diodes
block LEF                   ``chest.lef``                                the routed database of ``chest``, with the
                                                                         signal pins on their edges and layers,
                                                                         the supply pins on TopMetal2 and
                                                                         obstructions on Metal1 to TopMetal1
block timing                ``chest_slow.lib``, ``chest_typ.lib``,       the routed database and its extraction,
                            ``chest_fast.lib``                           one corner a session, with the partitions
                                                                         by their own timing views
parasitics                  ``slow_1p08V_125C.spef``,                    sign-off's extraction of each level, slow
                            ``typ_1p20V_25C.spef``,                      with maximum RC, typical with nominal RC
                            ``fast_1p32V_m40C.spef``                     and fast with minimum RC
constraints                 ``chest_GRADE_MODE_CORNER.sdc`` for the      the committed constraints of each grade
                            grades ``104`` and ``120``, the modes        and mode, resolved on the routed database
                            ``func`` and ``shift`` and the corners       and its extraction, one level, grade, mode
                            ``slow``, ``typ`` and ``fast``               and corner a session
                            (``chest_120_func_slow.sdc``, for example),
                            and the same for ``area_est``, twelve a
                            level
partition abstract          ``area_est.lef``, ``area_est_slow.lib``,     the routed database of ``area_est``, one
                            ``area_est_typ.lib``, ``area_est_fast.lib``  corner a session
east pin order              ``east_pin_order.txt``                       the final DEF of ``chest``, also committed
                                                                         as ``doc/east_pin_order.txt``
spare cells                 ``spares.rpt`` of each level                 the spare report on the final DEF: each
                                                                         group's box and the cells left by kind,
                                                                         the count and area placed, used and left
                                                                         of each kind, and each used spare's pins
                                                                         with their nets
cell-list reports           ``cell_list.rpt`` of each level, and         the cell-list script on the final netlist
                            ``cell_list_STAGE.rpt`` for each stage       and on every netlist that the flow writes,
                                                                         hold repair included
manifest                    ``MANIFEST.csv``                             ``make handoff``, which lists every file
                                                                         with its source, SHA-256 checksum and
                                                                         the commit it was built from
=========================== ============================================ ============================================

The Liberty views of both levels and the partition abstract are written at
the 120 MHz grade. Their arcs do not depend on the period, so they serve both
grades. They are written from the level's functional constraints without the
``set_driving_cell`` lines, because those name the slow library, which the
other corners lack. Each corner is written in a
session of its own, since with several corners loaded the fast view would
take the slow clock-to-output. Both are timed with propagated clocks and no
source latency, so the clock insertion delay given under Clocks is inside
their arcs.

Each partition copy is read with the partition's SPEF under its instance name
(``read_spef -path u_area0``). The SPEF files include the antenna diodes, and
so do the hand-off netlists, which are written from the routed databases.

Both LEF views give the gate area behind each input once and without a
layer, so that a router counts it under a wire on any layer that reaches the
pin, as sign-off's antenna check does. The abstract writer states the area
only on the layer at which the block's own wiring reaches the gate, and a
router that reads it that way counts no gate under a wire on a lower layer.
Most pins were affected:

============ ============= ===================================================
view         gated inputs  layer of the written gate area
============ ============= ===================================================
``area_est`` 112 of 134    Metal5 (79), Metal3 (31), Metal4 (4)
``chest``    146 of 148    TopMetal1 (89), Metal4 (33), Metal5 (17), Metal3
                           (4), Metal2 (3)
============ ============= ===================================================

``scan_en`` and ``clk`` of ``area_est`` have two written areas, of which the
smaller is kept, since it is the gate reached from the lower layer. The
inputs without a gate area reach no gate (``reg_wdata[10]`` to
``reg_wdata[31]`` of ``area_est``, ``apb_paddr[0]`` and ``apb_paddr[1]`` of
``chest``). The top's router reads the partition abstract as it is handed
off. Release 2.1's first top layout was routed with the areas as written and
failed sign-off's antenna check on one net into a partition pin, with a ratio
of 279.78 against 200.

The committed constraints source ``/opt/signoff/sdc.tcl`` of the sign-off tool
and count every port delay from the clock's arrival at one register, the one
nearest the mean arrival of its clock (``at_mean_arrival``). That register and
its arrival exist only on the built tree, so the hand-off constraints are
written without them (``scripts/handoff/write_sdc.tcl``). For each level,
grade, mode and corner, one session loads the routed database with its
sign-off parasitics, the top with the partition's Liberty view as for the
block timing. It reads the committed constraints at that grade with the clock
tree marked as built and writes what the timer then holds: clocks,
uncertainty, propagated clocks, derates, case analysis, drivers and loads,
design rules and exceptions. No file sources anything or tests a flow
variable.

Every port delay is written as a number against the ideal clock edge. It is
the committed delay plus the reference register's clock arrival, late for an
input's setup and early for its hold, and subtracted, early for an output's
setup and late for its hold. The router's timer also credits a path to an
output with the clock path that its launching register shares with the
reference register, which a plain delay cannot express. Each output's delay
therefore includes the credit of its worst path (0.059 ns on the partition's
``comb_*`` ports at the slow corner in release 1.2's release build), and the
delays of an interface can differ by port.
Inputs receive no such credit. The worst slack of every port is reproduced,
but a less critical path to the same port that shares less of the tree can be
timed optimistic by the difference in credit. The arrivals differ by corner,
so each corner has a file of its own, whose header names the reference
registers.

Changes at 120 MHz
==================

Release 2.0 has one layout of each level, signed off at 104 MHz (``clk`` at
9.6 ns) and at 120 MHz (``clk`` at 8.333 ns). A chip that runs ``chest`` at
120 MHz takes the constraints of that grade (``chest_120_*.sdc`` and
``area_est_120_*.sdc``). In them the crossings and the asynchronous resets
are bounded at 8.333 ns, and the partition boundary and the top's scan ports
on ``clk`` have 3.33 ns (40% of the period). The port budgets given in ns,
``pclk``, the shift clocks, the uncertainties and the derates are the same at
both grades (Hyrax-CHEST constraints, section Speed grades).

The layout is the same at both grades, so the clock insertion delay
(section Insertion delay and skew) and the SRAMs' clock lead (section Clocks)
inside the views hold at either. Power rises with the clock. In release
2.1's release build ``release-12``, the sign-off runs of each grade give the
power of the testbench's workload, with each partition copy counted at its
own run's figure of the same grade, and the static IR drop:

============ ========================= ============ ============
level        figure                    9.6 ns       8.333 ns
============ ========================= ============ ============
``chest``    workload power            36.44 mW     41.93 mW
``chest``    static IR drop            0.078%       0.090%
``area_est`` workload power            6.28 mW      7.23 mW
``area_est`` static IR drop            0.028%       0.032%
============ ========================= ============ ============

Every drop is within its level's 1.5% share (section Power). Release 2.0's
top took 37.02 mW at 9.6 ns and 42.60 mW at 8.333 ns, and release 1.3's
36.96 mW and, run for comparison, 42.52 mW (run records Release 2.0 and
Release 2.1).

Reading the views back
======================

``make check-handoff`` reads the views back in the router's timer, one
corner a session. The pin part compares the LEF's pins with the final DEF and
the netlist's ports: every port must be in all three, on the same edge (from
its position against the outline) and layer, with the supply pins on
TopMetal2 and full-block obstructions on Metal1 to TopMetal1 only. The timing
part loads the Liberty view as a block and the final layout with its
sign-off parasitics, and compares, for each port, the view's setup and hold
against its clock and its clock-to-output delay with full timing of the
layout at the same corner.

Full timing is set up as the view was written: propagated clocks without
source latency or uncertainty, ideal port drivers, and every port delay 0
against the clock under test. The ``set_max_delay`` bound of ``rst_n`` and
``presetn`` is left out, because a Liberty view cannot carry it, and the view
times these inputs as recovery checks instead. Setup and hold are read from
the first index of each table, where clock and data slew are 0. That is a
point of the characterization, so no interpolation enters.

The view's setup and hold arcs equal full timing in which every other input
has the largest slew of the view's constrained-pin axis (2.51 ns), so the
view's writer evidently times each input that way. Where a gate joins the
input with another one, the timer keeps the worse of the two slews at the
gate's output on the latest paths, so the view's setup arcs come out later
than with ideal inputs. In release 2.0's release build ``release-10``,
``apb_penable``'s setup against ``pclk`` was 6.9 ps later in the view than in
full timing with ideal inputs, since its path shares a ``nand4`` with
``apb_psel`` and the address; the read-back failed there, by 0.3 ps over its
tolerance. Timed with the other inputs at that slew, full timing gave the
view's value within 0.03 ps. The check therefore times each input with the
other inputs at that slew and compares the view with it, within the
tolerance below. It also times every input ideal, against which the view may
be later (pessimistic) but not earlier than the tolerance. In ``release-10``
the view's setup arcs equal the first reading to 0.05 ps at all three
corners and lie 0 to 6.9 ps (slow), 5.1 ps (typical) and 3.2 ps (fast)
above the second; hold is equal in both. In release 2.1's ``release-12``
they lie 0 to 4.2, 3.9 and 2.9 ps above it. ``make check-handoff-bad`` makes the
setup of ``fft_valid`` 0.25 ns later, and once 0.25 ns earlier, in a copy of
the slow view, and the check must fail on each.

The clock-to-output tables are indexed by the
total load, which includes the pin's own capacitance (3.9 fF on
``comb0_data[0]``), so the sign-off load of 10 fF is read at about 14 fF,
between the first two table points of about 4 and 39 fF. The error of linear
interpolation there is bounded by the product of the distances to the two
points and the table's second divided difference, 0.1 to 0.4 ps per arc. The
view's clock-to-output values are nominal, so the check applies the 5% cell
derate of the constraints to them, as an integrating timer does. At the table
points the view was up to 3.3 ps later on maximum paths and earlier on
minimum paths than full timing, which is pessimistic on both sides. On the
revised outline the longest arcs, the scan outputs' 4 to 5.3 ns at the slow
corner, differed by up to 5.7 ps, about 0.11% of the arc, and by up to 5.0
ps on release 1.2's layout, where the flow, sign-off and the hand-off read
one Liberty revision, so the revision is not its cause. The cause of this
part was not found. The tolerance is therefore 4 ps, plus 0.2% of the arc,
plus each arc's interpolation bound. A wrong derate (about 125 ps on a 2.5 ns
arc) or a wrong arc lies far outside it.

The comparison leaves out the port drivers (sign-off drives every port with
``sg13g2_buf_4``; a chip's own driver moves each constraint along the table's
slew axis and adds its delay at the clock port), the latency, pulse-width and
period arcs of the clock pins, the transition tables, and table points away
from zero slew and the sign-off load.

The constraints part takes two sessions for each level, grade, mode and
corner, on the routed database and its sign-off parasitics, both at the file's
grade. The first reads the committed constraints with
``/opt/signoff/sdc.tcl``, as sign-off does, and records the worst setup and
hold slack of every input and output port. The second is a fresh session that
never loads that file. It fails on any line of the hand-off file that is not a
plain constraint or that names ``source``, the file's procs,
``::clock_tree_built``, an environment variable or a reference pin. It then
reads the file, fails on any warning and when the procs are defined
afterwards, and compares the slacks port by port. A missing file, a port
missing on either side or constrained on one side only also fails. The delays
are written to 1 fs, and the tolerance is 0.1 ps, the fourth decimal of a
timing report in ns. On the release 1.0 layouts the largest difference was 4
fs.

``make check-handoff-bad`` derives three wrong views from the real ones: one
east pin moved to the north edge and one setup arc 0.25 ns late
(``tests/cases/handoff/make_bad_views.tcl``), and the maximum input delay of
``fft_valid`` 0.25 ns late in ``chest_120_func_slow.sdc``
(``tests/cases/handoff/shift_port_delay.tcl``). It also gives the committed
``constraints/chest.sdc`` to the constraints part as the hand-off file. The
read-back must fail on each with its own message.

Output slacks against sign-off
==============================

``make compare-slacks`` sets each output's slack with the hand-off constraints
against sign-off's own timing of the same level, grade, mode and corner. Most
hand-off slacks are below sign-off's, because sign-off's timer (OpenSTA) and
the router's timer, in which the hand-off constraints are resolved, time an
output delay with a reference pin differently. Both take an input's reference
arrival late for setup and early for hold, without a credit.

For an output, OpenSTA also takes the reference register's arrival on the
data path's own side, late for setup and early for hold. Both clock paths
are then on one side, so it removes no reconvergence pessimism. The router's
timer treats the reference register as the capturing clock. It takes the
early arrival for setup and the late one for hold, and credits the clock
path that the launching register shares with the reference register. The
hand-off files hold the router's reading as plain delays, and OpenSTA reads
them to the same slack (within 1.5 ps on ``comb0_data[10]``). The
difference therefore lies in how the committed constraints' reference pins
are timed, not in the files.

Each output's hand-off slack is below sign-off's by the reference register's
arrival window (late less early arrival at sign-off's reference register)
less the credit of the output's worst path. On release 1.2's release build
(``release-5``) this predicts the difference of every output to within
2.5 ps, which is what the two timers' delay calculation leaves on the launch
path. The table and the path below are that build's. Its shift mode gave the
same figures as the functional one (ps, hand-off less sign-off):

============ ====== ======== ====== ============= ================ ================
level        corner clock    window credit        setup            hold
============ ====== ======== ====== ============= ================ ================
``chest``    slow   ``clk``  267.6  62.4 to 138.9 -207.8 to -130.4 -203.9 to -125.2
``chest``    slow   ``pclk`` 61.7   24.6 to 61.8  -37.6 to -0.3    -37.2 to +0.4
``chest``    fast   ``clk``  123.8  25.1 to 114.4 -100.5 to -11.4  -98.4 to -8.6
``chest``    fast   ``pclk`` 28.1   10.6 to 18.3  -17.7 to -9.8    -17.6 to -9.8
``area_est`` slow   ``clk``  205.5  59.5 to 183.6 -146.7 to -22.1  -146.0 to -20.9
``area_est`` fast   ``clk``  101.7  28.8          -72.3 to -71.6   -71.5 to -71.2
============ ====== ======== ====== ============= ================ ================

The largest difference is on the top's outputs that leave the partition
``u_area0`` (``comb0_*`` and ``scan_out[0]`` to ``scan_out[3]``) at the slow
corner, whose clock path shares only the clock port and the root buffer with
the reference register. The setup path to
``comb0_data[10]`` in the functional mode reads in the two timers (ns):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - line
     - OpenSTA (sign-off)
     - router's timer
   * - reference register
     - ``u_register_bus.reg_wdata[121]$_DFFE_PP_``
     - ``u_crossbar.gen_area[2].data[41]$_DFF_P_``
   * - clock edge, source latency
     - 9.6000, 0.0000
     - 9.6000, 0.0000
   * - clock at the reference ``CLK``
     - +2.3542 (late)
     - +2.0856 (early)
   * - clock uncertainty
     - -0.3000
     - -0.3000
   * - clock reconvergence pessimism
     - 0.0000
     - +0.0624
   * - output external delay
     - -4.8000
     - -4.8000
   * - data required time
     - 6.8542
     - 6.6479
   * - data arrival time
     - 3.4823
     - 3.4838
   * - slack
     - 3.3719
     - 3.1641

The launch path through ``u_area0/clk`` is late in both, with the same 5%
derates on cells and nets, and the two reference registers' arrivals differ
by about 2 ps in either timer. The credit of 0.0624 ns is the clock port and
``clkbuf_0_clk``, late less early. The hand-off file gives the port
``set_output_delay 2.652077 -clock clk -max``, which is 4.8 ns less the early
arrival and the credit, so both timers find the router's required time of
6.6479 ns with the file. Against the top's mean arrival of 2.2204 ns,
OpenSTA counts this output's setup from 0.134 ns after the mean and the
router's timer from 0.072 ns before it, and about the reverse for hold.

In release 2.1's release build ``release-12``, ``make compare-slacks`` at
the 120 MHz grade, against the sign-off runs ``chest_120`` and
``area_est_120``, gives the ranges below (ps, hand-off less sign-off). The
shift mode gives the same to 0.1 ps, and no hand-off slack is above
sign-off's (in release 2.0 up to 1.4 ps was, for hold at the slow corner).

============ ====== ================= =================
level        corner setup             hold
============ ====== ================= =================
``chest``    slow   -199.4 to -21.0   -192.9 to -20.9
``chest``    fast   -98.3 to -0.2     -95.6 to -0.1
``area_est`` slow   -152.9 to -60.9   -150.9 to -59.5
``area_est`` fast   -67.8 to -35.7    -67.2 to -35.3
============ ====== ================= =================

The hand-off constraints are kept as the router resolves them. They are the
more pessimistic reading and give a path to an output the on-chip variation
margin that both timers give a capturing register. In release 1.2 the
hand-off slacks of the outputs are at least +2.385 ns for setup and
+0.091 ns for hold.

Ports and pins
==============

================ ===== =============================================== ============== =====================================
edge             pins  ports                                           layers         position
================ ===== =============================================== ============== =====================================
west             100   ``clk``, ``rst_n``, the FFT link (76),          Metal5         within 360 um of the middle
                                                                                      of partition row 1
                       ``scan_en``, ``test_mode``, ``scan_in``
north            83    ``pclk``, ``presetn``, the APB port             Metal2, Metal4 between the bank column and the
                                                                                      corridor's east side
east             236   ``comb0_*`` to ``comb3_*`` (54 each),           Metal5         each area and its four scan outputs
                       ``scan_out``                                                   beside its own partition row, area 0
                                                                                      at the south
================ ===== =============================================== ============== =====================================

Every east output is driven by one buffer in the east strip from the
partition's output register, and the combined tones of the four areas leave 8
cycles after their symbol-buffer read, area ``a`` trailing area 0 by ``a``
cycles. ``scan_out[16]`` to ``scan_out[19]`` may lie anywhere on the east
edge.

East pin order
--------------

``east_pin_order.txt`` lists the 236 east pins from south to north, one a
line, with the order, pin name, layer and the pin's centre in um. Pin
placement chose the order for the shortest wires from the partitions' output
registers, so the bits of a bus are not in sequence. ``make handoff`` writes
the file from the final DEF and fails when the DEF has no die area or no east
pin. A layout change can move every pin, so the file has to be taken from the
same run as the GDS.

Clocks
======

``clk`` enters the west edge beside partition row 1 and ``pclk`` the north
edge. The
two are asynchronous. They meet only in the APB bridge, where the request and
the acknowledge are synchronized and the constraints bound each crossing with
``set_max_delay`` and no hold check. Each clock has its own tree from its
port. The partitions' clock pins are balanced by the top's tree against the
insertion delay in their timing views.

Every SRAM is clocked ahead of the registers wired to its pins, on an early
branch of its own, because the banks' input hold time would otherwise need
hundreds of hold buffers and at 120 MHz the read would not fit the period.
This lead, the registers' mean early clock arrival less the late arrival at
the SRAM's ``A_CLK``, must lie between 0.75 and 1.25 ns at the slow corner
(Hyrax-CHEST specification, section SRAM clock lead). In release 2.1's
release build, by the timer's early arrival (``make sram-lead``), the twelve
SRAMs lead by 0.88 to 0.97 ns on the routed top (the four banks) and by
0.89 ns in the partition (its two grid banks). These branches must not be rebalanced at chip level.

Insertion delay and skew
------------------------

``make check-port_clocks`` times the top with the netlist of ``area_est``
linked under each of its four instances and each level's sign-off SPEF, in
the functional mode with propagated clocks, one corner a session
(``scripts/handoff/port_clocks.tcl``). The latency of a register is taken
from the clock port to its clock pin, midway between the early and the late
arrival as the port budgets take it. SRAMs and clock gates are left out. The
port registers are those that the timer finds on a path from an input port
to a setup check or on a path to an output port, so the first and last flop
of each scan chain count too. The table of each corner, with the port
registers also split by interface, is written to
``build/checks/port_clocks/<corner>.txt``. The script fails on an input that
it cannot read, link or annotate in full, on a warning from the constraints
and on a clock without a port register. ``make check-port_clocks-bad`` runs
it on a copy of the top's netlist without ``pclk``
(``tests/cases/port_clocks/no_pclk.sed``), where it must fail.

The figures below were measured by ``make check-port_clocks`` in release
2.1's release build (``release-12``, run record Release 2.1), on the final
netlists with their antenna diodes and the parasitics of their sign-off
extraction. Latency is in ns, and skew is the maximum less the minimum. The
rows are the check's ``port registers``, ``registers of chest`` and ``all
registers``.

=================== ====== ================ ====== ====== ====== ====== ======
corner              clock  registers        count  min    mean   max    skew
=================== ====== ================ ====== ====== ====== ====== ======
``slow_1p08V_125C`` clk    port registers   330    2.212  2.279  2.371  0.160
``slow_1p08V_125C`` clk    top's own        1514   2.210  2.263  2.381  0.171
``slow_1p08V_125C`` clk    all              13818  2.210  2.271  2.381  0.171
``slow_1p08V_125C`` pclk   port registers   78     0.372  0.378  0.383  0.010
``slow_1p08V_125C`` pclk   all (top's own)  86     0.372  0.378  0.383  0.010
``typ_1p20V_25C``   clk    port registers   330    1.391  1.446  1.497  0.106
``typ_1p20V_25C``   clk    top's own        1514   1.385  1.421  1.505  0.120
``typ_1p20V_25C``   clk    all              13818  1.385  1.449  1.505  0.120
``typ_1p20V_25C``   pclk   port registers   78     0.234  0.237  0.241  0.006
``typ_1p20V_25C``   pclk   all (top's own)  86     0.234  0.238  0.241  0.006
``fast_1p32V_m40C`` clk    port registers   330    0.915  0.965  1.017  0.102
``fast_1p32V_m40C`` clk    top's own        1514   0.904  0.937  1.001  0.097
``fast_1p32V_m40C`` clk    all              13818  0.904  0.971  1.022  0.118
``fast_1p32V_m40C`` pclk   port registers   78     0.156  0.158  0.160  0.004
``fast_1p32V_m40C`` pclk   all (top's own)  86     0.156  0.158  0.160  0.004
=================== ====== ================ ====== ====== ====== ====== ======

At the slow corner the 76 registers of the FFT link lie at 2.212 to 2.318 ns
and the 216 output registers of the ``comb*`` ports, which are inside the
partitions, at 2.259 to 2.304 ns. The top's own registers spread over
0.171 ns there, which is also sign-off's clock skew of ``chest`` (its port
skew is 0.108 ns, against 0.068 ns in release 2.0), against 0.258 ns in
release 1.3.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB side of the bridge.
Both assert asynchronously and are released through two-stage synchronizers
in their own domains. Either can be asserted and released alone, and the two
need no order between them.

=========== ================================= ==============================================
reset       minimum low time                  release
=========== ================================= ==============================================
``rst_n``   2 ``clk`` periods (19.2 ns at     The top's core domain runs after 2 ``clk``
            104 MHz, 16.7 ns at 120 MHz)      edges and the partitions after 2 more, and
                                              ``fft_ready`` rises at the fifth edge. The core
                                              reset flag of the APB side clears after 2
                                              ``pclk`` edges, and the APB side reads it
                                              cleared from the third.
``presetn`` 8 ``pclk`` periods (160 ns),      The APB side runs after 2 ``pclk`` edges.
            with ``clk`` running
=========== ================================= ==============================================

The FFT must not send a tone while ``fft_ready`` is low. An APB access while
the core domain is in reset ends with ``apb_pslverr``. ``test_mode`` bypasses
the synchronizers, so it must be held at 0 in functional use, and ``scan_en``
must be held at 0 outside scan shift.

Scan
====

Every flip-flop is a scan flip-flop on one of 20 chains, and no chain changes
clock. In shift both clocks run at 40 ns (25 MHz), ``scan_en`` and
``test_mode`` are held at 1, and every clock gate is open. ``scan_in`` enters
the west edge and ``scan_out`` leaves the east edge, with the same index for
each chain. Chains 0 to 15 are the four chains of each partition copy, chain
``4a + k`` being chain ``k`` of ``u_area<a>``, and every copy has the same
lengths. The spare flip-flops are in no chain until a change uses them. No
spare is used in release 2.1, and no spare flip-flop is in a chain.

============== ================== ============ ============ ============ ============ ============ ============ =====
index          flops of           length, 1.0  length, 1.1  length, 1.2  length, 1.3  length, 2.0  length, 2.1  clock
============== ================== ============ ============ ============ ============ ============ ============ =====
``4a``         ``u_area<a>``      769          769          769          769          768          769          clk
``4a + 1``     ``u_area<a>``      768          770          769          769          769          769          clk
``4a + 2``     ``u_area<a>``      768          768          769          769          769          769          clk
``4a + 3``     ``u_area<a>``      769          769          769          769          770          769          clk
16             ``chest``          506          506          506          507          505          503          clk
17             ``chest``          503          503          503          503          505          506          clk
18             ``chest``          503          503          503          504          504          505          clk
19             ``chest``          86           86           86           86           86           86           pclk
============== ================== ============ ============ ============ ============ ============ ============ =====

The order of the flops in each chain, from its scan input, is in the chain
list that the layout flow writes beside each level's results
(``scan_chains.txt``), whose format is given in Project checks, section Scan
shift. No chain ends on a synchronizer's first stage.

Power
=====

The static IR-drop limit of 3% per rail is split 1.5% to the partition and
1.5% to the top, because their drops add. The top's grid has Metal1 rails
under the cells, vertical TopMetal1 straps 3.2 um wide and horizontal TopMetal2
straps 5.0 um wide, with a VDD and a VSS strap every 50 um on each layer. The TopMetal2 straps
are the supply pins ``VDD`` and ``VSS`` and run across the whole block. The
partitions' TopMetal1 supply pins join the TopMetal2 straps above them, and
the banks' Metal4 supply pins are reached by stacked vias from the TopMetal1
straps that cross them.

Sign-off feeds the top's drop at every TopMetal2 strap, because the chip's
bumps are not known to the block. Chip level must therefore connect its supply to
every TopMetal2 strap, and any drop between the chip's supply and these straps
comes on top of the block's 3%.

Cell list
=========

Each level's report lists every instance of its final netlist by cell, with
its count, and whether the cell is on the restricted list. The list is the
set of cells in the restricted Liberty views that the build writes from the
kit, plus the SRAM and, at the top, ``area_est`` as macros. The report ends
with the number of off-list instances and ``result: PASS`` when there are
none. Together the two reports show that no instance of either netlist is
outside the list, since the top's report counts each partition once as a
macro and the partition's report covers its contents. They do not read the
GDS, which sign-off's LVS holds to the netlists.

Two-area derivative ``chest2a``
===============================

``chest2a`` is delivered as a block of its own beside ``chest``, at 104 MHz
alone, with two copies of the same partition (``u_area0`` in the south,
``u_area1`` in the north) and a symbol buffer of two 2048x64 SRAMs. Its
behaviour at the ports is given in the Hyrax-CHEST interface, section Top
level ``chest2a``. ``make handoff`` writes its views into
``build/handoff/chest2a/`` after ``chest``'s, from its final layout
(``build/chest2a/final/``) and its sign-off run (``build/signoff/chest2a``),
and lists them in the same manifest. The partition's views are the ones in
``build/handoff/area_est/``.

``clk`` enters the west edge 80 um below the row boundary, in partition row
0, and ``pclk`` the north edge. Each 2048x64 bank is clocked on an early
branch of its own, which leads the bank's data registers by 1.0 to 1.5 ns at
the slow corner (Hyrax-CHEST specification, section Bank read and clock
lead), 1.096 and 1.086 ns on the routed layout of release 3.1's release
build ``release-16``. The bank's read takes up to 9.58 ns at that corner,
so these branches must not be rebalanced at chip level.

=========================== ============================================ ============================================
view                        files                                        made by
=========================== ============================================ ============================================
layout                      ``chest2a.gds``                              the layout flow's GDS of ``chest2a`` with
                                                                         the partition's GDS and both banks merged
placed design               ``chest2a.def``                              the same layout, with the partitions as
                                                                         blocks
netlist                     ``chest2a.v``                                the final netlist, with the antenna diodes
block LEF                   ``chest2a.lef``                              as ``chest.lef``, each input with its gate
                                                                         area on every layer
block timing                ``chest2a_slow.lib``, ``chest2a_typ.lib``,   as ``chest``'s, one corner a session, with
                            ``chest2a_fast.lib``                         the 2048x64's views and the partitions'
parasitics                  ``slow_1p08V_125C.spef``,                    sign-off's extraction of ``chest2a``
                            ``typ_1p20V_25C.spef``,
                            ``fast_1p32V_m40C.spef``
constraints                 ``chest2a_104_MODE_CORNER.sdc`` for the      the committed constraints of each mode at
                            modes ``func`` and ``shift`` and the         104 MHz, resolved on the routed database
                            corners ``slow``, ``typ`` and ``fast``       and its extraction
spare cells                 ``spares.rpt``                               the spare report on the final DEF
cell-list reports           ``cell_list.rpt`` and                        the cell-list script on every netlist that
                            ``cell_list_STAGE.rpt`` for each stage       the flow writes, the 2048x64 as a macro
east pin order              ``east_pin_order.txt``                       the final DEF of ``chest2a``, also
                                                                         committed as
                                                                         ``doc/east_pin_order_chest2a.txt``
=========================== ============================================ ============================================

``make check-handoff-chest2a`` reads them back as ``chest``'s are read (section
Reading the views back), with the 2048x64's views, and adds two checks. The
GDS must hold one top cell ``chest2a`` with the DEF's die as its outline, two
instances each of ``area_est`` and the 2048x64, and inside ``area_est`` its
two 1024x64 banks and its standard cells, so that an abstract merged in its
place fails. The LEF's pins are held to the derivative's port table, taken
from ``chest``'s released view:

================ ===== ================================================ ==================
edge             pins  ports                                            as in ``chest``
================ ===== ================================================ ==================
west             92    ``clk``, ``rst_n``, the FFT link (76),           edge, direction
                       ``scan_en``, ``test_mode``, ``scan_in[11:0]``
north            83    ``pclk``, ``presetn``, the APB port              edge, direction
east             120   ``comb0_*`` and ``comb1_*`` (54 each),           ``comb0_*`` and
                       ``scan_out[11:0]``                               ``comb1_*``
================ ===== ================================================ ==================

No other signal pin may be there, and every input that reaches a gate must
state its gate area without a layer. ``make check-handoff-chest2a-bad`` must
see the read-back fail on a moved east pin, a late setup arc, a late input
delay and a GDS whose partition keeps its outline alone, and the port table
fail on the moved pin.

On the routed layout of ``chest2a`` in ``release-16`` every read-back
passes. The LEF, DEF and netlist agree on 295 signal pins, the Liberty arcs
lie within 0.0042 ns of full timing at all three corners, each constraint
file gives every port the committed constraints' slack within 0.000002 ns,
and the port table finds 92 west, 83 north and 120 east pins. In release
3.0's release build ``release-15``, the views of ``chest`` and ``area_est``
that the same ``make handoff`` wrote were byte for byte those written
without ``chest2a``.

Known weaknesses
================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - weakness
     - limit
   * - Release 1.0 only: the pilot unit holds one ended burst at a time. A
       burst of fewer than 10 tones right after a good one, or three bursts
       within three cycles, can lose the earlier burst's pilot-10 snapshot.
     - Release 1.1 commits every ended burst in order at any spacing. With
       release 1.0, bursts must start at least 5,000 ``clk`` cycles apart, as
       the FFT keeps them.
   * - Release 2.1 places 20 spare groups of 340 cells in the partition and
       release 1.2's six groups of 102 cells at the top (``spares.rpt``), none
       of them used. An unused spare flip-flop's clock, reset, data, scan
       enable and scan input are tied low.
     - A metal-only fix in the partition can use one flip-flop and eleven
       gates from each group within reach: seven groups beside the pilot
       unit, four beside the equalizer, three beside the area registers, two
       beside the Gold generator and two beside each grid bank's control
       (specification, section Spare cells). A change of release 1.1's size
       (16 flip-flops, 236 gates) stays a functional ECO. A fix that uses a spare flip-flop must
       splice it into a chain and take its clock from the branch of the logic
       that it joins, through the group's buffer, since every leaf of the
       top's clock drives eight registers (specification, section Spare
       cells).
   * - Sign-off feeds each level's IR drop at its own top supply layer.
     - Chip level must confirm that its grid keeps the top within 1.5%.
   * - The equivalence job that leaves ``test_mode`` free does not look for
       glitches on clocks and resets.
     - ``test_mode`` held at 0 in functional use, where the other job covers
       them.
   * - Eight drawn mutants survive the testbench, five in ``area_est`` and
       three in ``chest`` (Testbench, section Surviving mutants; each stands
       in ``signoff/pending``). One is proved equal at its unit's outputs,
       and the watchers of ``make bench-watch`` fail on two more, but
       sign-off cannot run the watchers.
     - They change clock power, move one partition's reset release by two
       cycles before any tone or access reaches it, or alter registers that
       are reloaded before use.
   * - The testbench holds ``scan_en`` and ``test_mode`` low, so scan shift
       and the reset bypass are checked only by the scan shift simulation of
       each level.
     - Shift at 40 ns with both held at 1.
   * - Power, noise and snapshot values are checked only through the register
       reads of the testbench's cases.
     - The traffic of those cases.
   * - Flat timing counts the port budgets from the registers of both levels,
       the top's sign-off from its own.
     - The two means differ by about 0.01 ns at the slow corner (2.307 and
       2.313 ns, section Insertion delay and skew).
   * - The sign-off limits of 34,000 cells (``area_est``) and 18,000
       (``chest``) are twice the requirements' estimates.
     - The estimates are 17,000 and 9,000.
   * - The partition's synthesis slack moves by up to 0.4 ns with small
       unrelated register changes.
     - An RTL change is checked at synthesis before layout.
   * - The Liberty view of ``chest`` cannot carry the bound of one core
       period (9.6 ns, or 8.333 ns at 120 MHz) of ``rst_n`` and ``presetn``,
       and shows them only as recovery arcs.
     - Chip-level constraints must keep the bound from the functional
       constraints of their grade.
   * - The Liberty view's clock-to-output arcs differ from full timing by up
       to 0.11% on the longest arcs (5.2 ps in release 2.1, 5.1 ps in
       release 2.0), for a reason not found. Its setup arcs are up to 4.2 ps
       (6.9 ps in release 2.0) pessimistic against ideal
       inputs, since the view's writer times each input with the other
       inputs slow.
     - The read-back allows 4 ps plus 0.2% of the arc, and times each input
       as the writer does.
   * - The hand-off constraints are resolved in the router's timer, which
       times an output's reference register as a capturing clock. Sign-off's
       timer takes its arrival on the data path's side (late for setup, early
       for hold) without a credit.
     - Each output's hand-off slack is below sign-off's by the reference
       register's arrival window less the output's credit, at most 196.1 ps
       in release 2.0 (the top's outputs at the slow corner, section Output
       slacks against sign-off), and never more than 1.5 ps above it.
   * - Neither level is filled with metal or active shapes, and the block's
       density was not checked. The corridor (x 424.96 to 536.16 um, the
       whole core height) has no Activ, GatPoly or Metal1.
     - Chip integration must fill the block and check density.
   * - The top's core reset is a planned tree of four taps from
       synchronizers beside ``rst_n``. With the route's repeaters its loads
       lie 4 to 12 cells from the synchronizer.
     - At 8.333 ns, recovery from the core synchronizer keeps +4.59 ns and
       removal +1.60 ns at the slow corner, +6.57 and +0.62 ns at the fast
       corner.
   * - In the top's shift mode, the removal slack from ``rst_n`` into the
       core reset synchronizer is +0.084 ns at the fast corner in
       ``release-11``, through three buffers held for it (release 1.3:
       +0.065 ns).
     - Met against the minimum input delay of the shift constraints; a tester
       must release ``rst_n`` in shift no earlier than those constraints
       allow.
   * - West of the partitions the top's route guide fills at most
       73% of a layer's tracks (``release-11``) at any partition boundary (the corridor's
       Metal4 at the middle one),
       against the sizing rule's 80%, since the top's cells are placed by
       their data flow across the rows (specification, section Rows by the
       data flow).
     - The detailed route and DRC of both grades' sign-off are clean. A change
       that adds crossings at the middle boundary has the least room there.
