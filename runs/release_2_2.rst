===========
Release 2.2
===========

Release 2.2 is release 2.1 with the workload power recovered: the partition
falls from 6.279 to 4.459 mW at 9.6 ns (29.0%) and from 7.232 to 5.136 mW at
8.333 ns (29.0%), and the top from 36.442 to 28.772 mW (21.0%) and from
41.934 to 33.099 mW (21.1%). Function, ports, pin order, outline, SRAMs,
macro placement, spare groups and both grades are release 2.1's. Four RTL
changes in the partition do it, each proved equal to release 2.1's RTL. The
top keeps its RTL and is laid out again with the new partition views and the
common hold margin. The figures below come from the development build of
commit 08a73c4, whose sign-off runs wrote ``signoff.csv``, and the release
build ``release-13`` of commit 889936a, whose build inputs are the same,
repeats them (section Release build).

Where the power is
==================

Release 2.1's release build (``release-12``), split by ``make power-report``
from the same activity, netlist and parasitics as sign-off's power check, at
9.6 ns (mW):

=================================== ======== =========
group                               area_est chest
=================================== ======== =========
SRAM reads                          0.328    0.835
SRAM writes                         0.041    0.226
SRAM idle                           0.036    0.583
clock up to the gates, root buffers 0.864    2.695
clock up to the gates, clock gates  0.006    0.018
clock after the gates, buffers      0.421    0.299
registers                           3.503    5.289
combinational logic                 1.075    1.379
leakage                             0.005    0.002
partitions (4 x 6.279)                       25.116
total                               6.279    36.442
=================================== ======== =========

At 8.333 ns every line scales by 1.15 (7.232 and 41.934 mW). By unit at
9.6 ns, with each unit's registers on the free and on a gated clock:

================== ============ ============= ===== ===== ===== ====== ==============
partition unit     free regs mW gated regs mW logic clock SRAMs total  registers
                                                                       free / gated
================== ============ ============= ===== ===== ===== ====== ==============
pilot unit         0.167        0.375         0.123 0.197       0.863  37 / 1,122
Gold generator                  0.038         0.008 0.014       0.060  0 / 127
grid control       0.248        0.058         0.016 0.143       0.466  64 / 80
equalizer          0.320        1.084         0.815 0.416       2.638  72 / 1,154
area registers     0.876                            0.390       1.266  210 / 0
tone input         0.022        0.307         0.105 0.111       0.545  5 / 203
grid SRAMs                                          0.011 0.404 0.415
================== ============ ============= ===== ===== ===== ====== ==============

=============================== ============ ============= ===== ===== ===== ====== ==============
top unit                        free regs mW gated regs mW logic clock SRAMs total  registers
                                                                                    free / gated
=============================== ============ ============= ===== ===== ===== ====== ==============
intake                          1.395                      0.088 0.602       2.086  299 / 0
bank registers (symbol buffer)                             0.384             0.384  0 / 0
crossbar                        0.505        0.721         0.777 0.705       2.709  122 / 512
replay control                  0.447                      0.007 0.208       0.661  108 / 0
register bus                    1.409                      0.003 0.618       2.031  326 / 0
APB bridge, global registers    0.777                      0.003 0.335       1.115  222 / 0
reset and test                  0.036                            0.014       0.051  11 / 0
symbol buffer SRAMs                                              0.433 1.643 2.076
=============================== ============ ============= ===== ===== ===== ====== ==============

SRAM accesses in the workload (187,538 cycles), counted from the enables'
duties, beside what the function needs and the energy that they take at the
Liberty's 91.8 pJ a read and 110.9 pJ a write:

========================= ======= ====== ====== ====== ============ =========
SRAMs                     reads   needed writes needed access power sign-off
========================= ======= ====== ====== ====== ============ =========
grid bank 0               22,800  11,400 2,400  2,400  1.311 mW     0.172 mW
grid bank 1               24,000  12,000 3,000  3,000  1.409 mW     0.197 mW
each of four top banks    25,200  25,200 6,300  6,300  1.673 mW     0.265 mW
========================= ======= ====== ====== ====== ============ =========

The plan's estimate holds for the energy and not for sign-off's figure. The
counted grid reads take 2.39 mW and the top's bank accesses 6.69 mW, as the
plan gives, but sign-off's 6.28 mW holds 0.33 mW of grid reads and the top's
own 11.33 mW holds 1.06 mW of bank accesses, less than a quarter of the
plan's. The timer weighs each access by the ``when`` condition of the
macro's clock power with the enables' duties taken as independent
(``A_MEN & !A_WEN & A_REN``: 0.134 x 0.987 x 0.122 for grid bank 0), while
a read enable implies ``A_MEN`` here, so each access counts with the
select's duty (0.13 to 0.17) of its energy. Recomputing each SRAM's power
from the activity and the Liberty in that way matches sign-off to 0.35 nW.
Reading each grid word once therefore removes a quarter, not a half, of
sign-off's read figure, since both duties halve. The larger lines are the
registers on the free clock (1.64 mW in the partition, 0.88 mW of it in the
area registers) and the root of the clock tree (0.86 mW).

Changes
=======

Each change was named with its report line and expected saving before the
layout, and measured on the laid-out partition (``make power-report`` on the
development build's sign-off runs, 9.6 ns).

==== ================================ ======================================= ========= ========= =========================
step report line                      mechanism                               expected  measured  proof, time
==== ================================ ======================================= ========= ========= =========================
p1   area registers, free-clock regs  203 of the 211 registers on a gate      0.9 to    1.170     ``make prove-registers``,
     0.876, clock 0.390               open for a register access, the cycle   1.2 mW    (unit)    area registers with their
                                      after a read, ``tone_frame``, a                             gate, 2 s
                                      snapshot, a commit or a sent symbol
p2   grid control, free-clock regs    the grid's 60 address and write-data    0.2 to    0.244     ``make prove-grid-read``,
     0.248                            registers on a gate open for a write    0.25 mW   (unit)    grid and equalizer with
                                      or read request                                             their gates, 59 s
p3   equalizer, free-clock regs       the 54 output registers on a gate open  0.2 to    0.228     ``make prove-equalizer``,
     0.320                            while the scaling register holds a      0.25 mW   (unit)    equalizer with its gates,
                                      valid tone or ``comb_valid`` is high                        103 s
p4   grid SRAMs, reads 0.328 (46,800  each bank read at tone 0 of a symbol    about     0.260     ``make prove-grid-read``
     reads, 23,400 needed)            and where its word changes; the SRAM    0.25 mW   (SRAMs)   (with p2)
                                      output holds the word for the second
                                      tone
==== ================================ ======================================= ========= ========= =========================

All four were kept. The measured figure is the change of the unit's line
between the two builds; the clock tree's root falls by 0.437 mW as well,
since 316 registers left the free clock, and shares of it fall in every
unit. Bad cases of the three proofs, each of which must differ: the area
registers' gate without the cycle after a read (``reg_rdata`` not returned
to zero, 1 s), the late bank not read at tone 0 (4 s) and the output gate
closed with the scaling register (128 s). ``make prove-changes`` runs all
six in about five minutes and is part of ``make test``.

Proof boundaries: the grid read proof compares the grid's read data and
``comb_valid``, ``comb_sop`` and ``comb_symbol`` in every cycle, with grid
writes kept off release 2.1's read requests (the interface's ordering rule)
and each SRAM by the kit's behaviour. The equalizer proof takes the read
data as an input and compares all of its ports, ``comb_data`` included, so
the two make one proof of the grid and the equalizer together. A first
attempt proved the whole partition at once, with only the pilot unit and
the tone input cut out; register correspondence did not pair the two sides'
datapath registers, and it was stopped undecided after more than 20
minutes. A proof of the grid and equalizer with ``comb_data`` compared
directly ended undecided after 1,206 s and was not kept.

Timing cost, at 8.333 ns after routing (sign-off, slow corner for setup):

=================================== ========== ==========
path                                2.1        2.2
=================================== ========== ==========
worst setup, partition              +0.854     +0.763
grid read data from ``A_DOUT``      +0.903     +0.965
gating check, ``u_registers_gate``             +1.957
gating check, ``u_grid_gate``                  +3.644
gating check, ``u_output_gate``                +5.962
hold into the three new gates, fast            +0.450 or more
=================================== ========== ==========

The worst path is the equalizer's time interpolation (``single_freq`` to
``estimate``) in both releases, through logic that no change touches, and
the 0.091 ns is the new placement's. The slack into each unit after routing
(``make unit-slack``, the flow's own timing) is +1.522 (pilot unit),
+2.486 (Gold generator), +0.938 (grid), +0.995 (equalizer), +2.014 (area
registers) and +2.657 ns (tone input). The read-once logic adds one
comparator on ``issue_tone`` and a parity term to each read request, whose
path into the grid gate's enable keeps +3.644 ns.

Area: synthesis gives 352,229.5 um2 (157 um2 above release 2.1, three clock
gates, ``read_last`` and the read-once terms), starting utilization with the
spares is 54.64%, and the placed cell area is 423,844 um2 against the goal
of 426,078 um2.

After
=====

The development build at 9.6 ns (mW):

=================================== ======== =========
group                               area_est chest
=================================== ======== =========
SRAM reads                          0.090    0.835
SRAM writes                         0.024    0.226
SRAM idle                           0.029    0.583
clock up to the gates, root buffers 0.427    2.618
clock up to the gates, clock gates  0.012    0.018
clock after the gates, buffers      0.475    0.167
registers                           2.287    5.338
combinational logic                 1.108    1.148
leakage                             0.006    0.002
partitions (4 x 4.459)                       17.837
total                               4.459    28.772
=================================== ======== =========

================== ============ ============= ===== ===== ===== ====== ============== =========
partition unit     free regs mW gated regs mW logic clock SRAMs total  registers      8.333 ns
                                                                       free / gated   total
================== ============ ============= ===== ===== ===== ====== ============== =========
pilot unit         0.167        0.375         0.130 0.248       0.922  37 / 1,122     1.062
Gold generator                  0.038         0.008 0.014       0.061  0 / 127        0.070
grid control       0.020        0.102         0.021 0.079       0.222  4 / 140        0.256
equalizer          0.071        1.145         0.822 0.369       2.410  18 / 1,208     2.776
area registers     0.033        0.001               0.062       0.096  8 / 203        0.111
tone input         0.022        0.305         0.119 0.122       0.569  5 / 203        0.655
grid SRAMs                                          0.011 0.143 0.155                 0.178
================== ============ ============= ===== ===== ===== ====== ============== =========

The grid now reads 11,400 and 12,000 words, exactly what the function
needs. The top's own power falls from 11.326 to 10.935 mW, from its clock
tree and hold buffers, and the four partitions give the rest. The top's own
free-clock registers (intake 1.40, register bus 1.41, APB bridge and global
registers 0.78 mW) are the next lines of its report; they were not changed,
since the partitions' changes alone take the top 21% below release 2.1.

Top
===

The top's RTL, netlist, floorplan and spare groups are release 2.1's. Its
hold buffers rose in release 2.1 because the top repaired hold to a margin
of 0.15 ns, which release 1.2 had set for one bank's write data before the
repair on the extracted routes existed; with the partition's new views more
paths fell under it, although sign-off passes them without buffers
(``hold_trace_2_1.rst``). The top now repairs to the common 0.1 ns. Its
port register skew was the first flop of scan chain 18, a bank 2 read
register whose clock did not move with the rest of the tree; with the new
layout it is 0.060 ns.

============================== ========== ==========
top                            2.1        2.2
============================== ========== ==========
hold buffers (% of cell area)  2.68       1.03
port register skew (ns)        0.108      0.060
clock skew (ns)                0.171      0.141
cell area (um2)                188,828    183,514
placed cells                   10,555     10,061
============================== ========== ==========

Hand-off
========

The partition's abstract gives each input one gate area with no layer,
which a router applies on every layer, and the top's router reads the
abstract as handed off; release 2.1's separate copy for the router is gone.
The top's own hand-off LEF had the same gap (146 of 148 inputs gave their
gate area on one layer) and is written the same way (integration notes).
``make compare-pins`` finds 421 and 226 pins and both outlines equal to
release 1.3's views, which release 2.1's equal.

Release build
=============

``release-13`` is commit 889936a, built by ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone with an empty ``HOME`` and an
empty build folder, in 49.9 minutes: the release build of release 2.2. All
four configurations give SIGNOFF PASS with the release bars, ``record`` and
the ``power_mw`` goals included, and every own check passes: the outline with
the 500 um2 margin (54.64% and 52.20%), the spare reports (20 and 6 groups,
none used), the corridor's use (69%, corridor Metal2 at the middle
boundary), the SRAM leads after the tree and after routing, scan shift, hold
buffers, floorplan, cell lists, the core reset tree, port clocks, flat timing
at both grades, reset X on the final netlists, the hand-off views and their
read-back with every bad case, and ``make compare-pins`` against release
1.3's views, which release 2.1's equal (421 and 226 pins, outlines equal).
Both DEFs equal those of the development build of 08a73c4 byte for byte,
and every figure below is the same in both. The commits after 889936a change
documents, report excerpts, pictures, the equivalence check of the area
registers' change and the test target, and no input of a layout.

The partition, against release 2.1 (``release-12``) at both periods; slack,
skew and IR drop as in the README:

============================== ========== ========== ========== ==========
figure                         2.1, 9.6   2.1, 8.333 2.2, 9.6   2.2, 8.333
============================== ========== ========== ========== ==========
setup, functional, slow        +2.121     +0.854     +2.030     +0.763
setup, functional, typical     +3.480     +2.213     +3.567     +2.300
setup, functional, fast        +3.756     +2.489     +3.818     +2.551
setup, shift, slow             +3.027     +1.760     +3.494     +2.227
setup, shift, typical          +5.518     +4.251     +5.812     +4.545
setup, shift, fast             +6.951     +5.684     +7.142     +5.875
hold, functional, slow         +0.332     +0.332     +0.330     +0.330
hold, functional, typical      +0.194     +0.194     +0.189     +0.189
hold, functional, fast         +0.103     +0.103     +0.100     +0.100
hold, shift, slow              +0.332     +0.332     +0.330     +0.330
hold, shift, typical           +0.193     +0.193     +0.189     +0.189
hold, shift, fast              +0.103     +0.103     +0.100     +0.100
clock skew                     0.046      0.046      0.068      0.068
port register skew             0.022      0.022      0.037      0.037
static IR drop (%)             0.028      0.032      0.020      0.023
power, workload (mW)           6.279      7.232      4.459      5.136
synthesized cell area (um2)    352,072    352,072    352,230    352,230
placed cell area (um2)         422,980    422,980    423,844    423,844
starting utilization (%)       54.62      54.62      54.64      54.64
placed cells                   23,367     23,367     23,452     23,452
clock gates                    3          3          6          6
hold buffers (% of cell area)  0.14       0.14       0.20       0.20
============================== ========== ========== ========== ==========

The top, against release 2.1 at both periods:

============================== ========== ========== ========== ==========
figure                         2.1, 9.6   2.1, 8.333 2.2, 9.6   2.2, 8.333
============================== ========== ========== ========== ==========
setup, functional, slow        +1.886     +0.619     +1.821     +0.554
setup, functional, typical     +3.551     +2.362     +3.449     +2.389
setup, functional, fast        +3.889     +2.622     +3.893     +2.626
setup, shift, slow             +2.524     +1.257     +2.277     +1.010
setup, shift, typical          +5.391     +4.124     +5.148     +3.881
setup, shift, fast             +6.934     +5.667     +6.736     +5.469
hold, functional, slow         +0.413     +0.413     +0.325     +0.325
hold, functional, typical      +0.251     +0.251     +0.191     +0.191
hold, functional, fast         +0.121     +0.121     +0.091     +0.091
hold, shift, slow              +0.318     +0.318     +0.301     +0.301
hold, shift, typical           +0.163     +0.163     +0.160     +0.160
hold, shift, fast              +0.084     +0.084     +0.082     +0.082
clock skew                     0.171      0.171      0.141      0.141
port register skew             0.108      0.108      0.060      0.060
static IR drop (%)             0.078      0.090      0.077      0.088
power, workload (mW)           36.442     41.934     28.772     33.099
cell area (um2)                188,828    188,828    183,514    183,514
flat setup, slow               +1.886     +0.619     +1.820     +0.553
flat hold, fast                +0.079     +0.079     +0.041     +0.041
flat comb ports, setup         +2.880     +1.613     +2.977     +1.710
hold buffers (% of cell area)  2.68       2.68       1.03       1.03
starting utilization (%)       52.20      52.20      52.20      52.20
placed cells                   10,555     10,555     10,061     10,061
clock gates                    8          8          8          8
corridor use, worst layer (%)  75         75         69         69
============================== ========== ========== ========== ==========

The top's hold slack is smaller with the lower margin, and stays positive at
every corner and mode. The worst flat hold path is the top's own
``fft_ready`` output register to its port (+0.041 ns), which the partitions
do not touch. The worst shift-mode hold at the fast corner is the removal
from ``presetn`` into the APB reset synchronizer, +0.082 ns; the removal
from ``rst_n`` keeps +0.130 ns.

What was run and what was not
=============================

Run for release 2.2: the power report on release 2.1's release build and on
release 2.2's development build at both levels and grades, synthesis and
the partition's layout (one layout, 54 s), sign-off's power check alone on
that layout at both grades, the development sign-off of all four
configurations with ``--record`` (46 minutes, every project check passing,
the hand-off written and read back), ``make prove-changes`` and its bad
cases, the equivalence check of the area registers' change and the two
boundaries that the checker could not take (tools README), ``make
unit-slack`` and ``make area-report`` on the development build, and the
release build.

After the release build: the stricter copy of the kit's antenna deck (the
specification's closing notes on antennas) on ``release-13``'s top GDS with
the partitions merged in, no marker, in 641 s; ``make test`` through
``.ci/run`` on a clean clone of commit 37304d5 with an empty ``HOME``,
passed in 1,084 s, with the proofs and the equivalence check of the changes
and their bad cases; ``make prove-mutants`` (mutant 97 equivalent in 13 s,
the visible change different in 86 s, 120 s in all) and ``make model`` (4 of
4, 44 s) on the development tree.

Not run: a watcher for the three new gates, since the watchers stand in the
locked bench (the proofs cover the gates' windows instead); the kit's
density check; ``make compare-slacks``; gate-level runs of the cases outside
sign-off; any change to the top's RTL.
