=============
Release 2.1
=============

Release 2.1 is release 2.0 with the partition's area recovered for 1% of
spare logic (Hyrax-CHEST specification, sections Spare cells and Partition
area). The partition holds 20 spare groups instead of three, at release
2.0's function, ports, pin order, outline, SRAMs, macro placement and both
grades. The RTL is unchanged. The area comes from synthesis, which now maps
the partition at its longest search.

Where the area is
=================

Release 2.0's partition (``release-11`` of 1971197) by unit and cell kind,
from ``make area-report`` on that build's netlists. Each gate is counted in
the unit of the registers that it feeds, and a gate that feeds several units
is shared among them. The mapped netlist does not mark arithmetic, so the
sum bits of the adders and multipliers appear as XOR and XNOR and their
carries among the other gates; synthesis builds 170 adders, 86 subtracters
and 46 multipliers from the RTL (its ``sums`` stage). Area in um2:

==================== ========== =========== ============ ============ ===================== ==== =========== =======
unit                 flip-flops clock gates XOR and XNOR multiplexers buffers and inverters ties other gates   total
==================== ========== =========== ============ ============ ===================== ==== =========== =======
pilot unit               56,778           0       19,886        9,824                 3,641    1      32,337 122,466
Gold generator            6,222           0        3,614        2,415                   674    1       3,358  16,284
channel grid control      7,054           0          631          902                   332    5       2,747  11,672
equalizer                60,060           0       36,702        2,379                 7,870    5      72,334 179,349
area registers           10,288           0          697        1,321                 1,218    1       4,288  17,813
tone input               10,190           0            0            4                     8    1           0  10,203
the rest                     98          93            0            0                    75    1         222     489
total                   150,690          93       61,530       16,845                13,818   15     115,285 358,275
==================== ========== =========== ============ ============ ===================== ==== =========== =======

The area registers hold the power and noise snapshots; the accumulators of
those sums are registers of the pilot unit and are counted there. The
flip-flops are 42% of the area and are what the RTL asks for: registers are
kept as written, and ``EST_BITS`` is at the bottom of its range. The 3,076
flip-flops become scan flip-flops in the layout (+44,649 um2).

What release 2.0's layout added to the synthesized cells, by stage and kind
(um2; a cell that a stage removes counts against its kind, and a resized
cell counts its difference):

================ ========= ========= ========== ============ ======= ======
added area (um2) floorplan placement clock tree global route routing  total
================ ========= ========= ========== ============ ======= ======
scan                44,649         0          0            0       0 44,649
ties                21,279   -15,197          0            0       0  6,082
spares                   0       675          0            0       0    675
clock tree               0         0      6,953            0       0  6,953
repair buffers        -878     9,729     -1,239          261       0  7,873
resizing              -156      -107       -209           13       0   -459
hold buffers             0         0        846           94       0    940
antenna diodes           0         0          0           71      49    120
other                    0         0       -314            0       0   -314
total               64,894    -4,901      6,037          439      49 66,518
================ ========= ========= ========== ============ ======= ======

The table's cell area is counted from the Liberty areas of the final
netlist (424,793 um2); sign-off's ``cell_area_um2`` reads 424,778 um2.

Recoveries
==========

The equalizer and the pilot unit hold 89% of the area outside the
flip-flops. How their logic is covered by cells is a choice of the mapping,
so the first step was the mapping's own search, with the RTL unchanged. Each step was judged
on synthesis first (scratch copies of the synthesis script, the same
constraints and libraries):

==== ==================================== ============ ========== ========== ================== =======
step mechanism                            synthesized  recovered  slack,     source             kept
                                          (um2)        (um2)      estimate
==== ==================================== ============ ========== ========== ================== =======
s0   release 2.0's mapping                358,275      0          +0.837,    none               base
                                                                  +0.09
s1   mapping at the longest search, which 352,072      6,204      +0.525,    gates of the       kept
     builds at three efforts and keeps                            +0.006     equalizer and the
     the best by the estimate                                                pilot unit
s2   mapping at the second effort         353,525      4,750      +0.395,    the same           dropped
                                                                  +0.38
s3   mapping for area at the default      358,275      0          +0.837,    none: the          dropped
     effort                                                       +0.09      balanced build
                                                                             stands
s4   registers merged where constant or   360,371      -2,096     +0.725,    12 flip-flops      dropped
     equal from reset on                                          +0.09
==== ==================================== ============ ========== ========== ================== =======

Slack is synthesis' worst slack at 9.6 ns without wires and its estimate
of the layout. Step s2
leaves 551 um2 under the bound of 354,076 um2, about what synthesis
moves on a small change. Step s4 removes 12 flip-flops but draws the gates
anew and ends larger; sign-off's ``rtl`` check pairs registers by name and
could not follow the merged ones in any case. The dropped steps were not
laid out, so they have no layout slack or power figure, and their netlists
were not proved. No RTL change was made, so no
unit's proof was needed beyond the equivalence of the netlist with the
unchanged RTL, which passed on the synthesized and the placed netlist
(``make equivalence-area_est``, both jobs, 9 s).

Step s1 by unit and kind, from ``make area-report`` on release 2.1's
release build ``release-12``:

==================== ========== =========== ============ ============ ===================== ==== =========== =======
unit                 flip-flops clock gates XOR and XNOR multiplexers buffers and inverters ties other gates   total
==================== ========== =========== ============ ============ ===================== ==== =========== =======
pilot unit               56,778           0       19,523       10,602                 3,469    1      29,918 120,291
Gold generator            6,222           0        3,701        2,315                   638    1       3,225  16,103
channel grid control      7,054           0          602        1,401                   329    5       2,244  11,636
equalizer                60,060           0       38,066        2,938                 6,851    5      67,827 175,747
area registers           10,288           0          697        1,122                   979    1       4,524  17,610
tone input               10,193           0            0            4                     5    1           0  10,203
the rest                     98          93            0            0                    68    1         223     483
total                   150,693          93       62,590       18,382                12,338   15     107,962 352,072
==================== ========== =========== ============ ============ ===================== ==== =========== =======

The equalizer gives 3,602 um2 and the pilot unit 2,175 um2, mostly from
the other gates (-7,323 um2 in all) and buffers (-1,480 um2), with more
XOR, XNOR and multiplexer area in their place. Two flip-flops are mapped
to the stronger ``sg13g2_dfrbpq_2``. Synthesis' own estimate of the layout
meets 9.6 ns with 0.006 ns to spare (0.09 ns before), and its worst slack
without wires falls from +0.837 to +0.525 ns; both move by up to 0.4 ns with
unrelated changes (R55), so the cost was read in the layout.

Slack cost
==========

The mapping changes every gate, so every unit's paths carry its cost. The
worst setup slack into each unit's registers at 8.333 ns, slow corner, from
``make unit-slack`` on release 2.0's build and on release 2.1's development
build, whose partition ``release-12`` repeats byte for byte (placed: after
placement's repair, ideal clocks, placement parasitics; routed: extracted):

============== =========== =========== =========== ===========
unit           2.0 placed  2.1 placed  2.0 routed  2.1 routed
============== =========== =========== =========== ===========
pilot unit     +0.792      +0.186      +1.498      +1.291
Gold generator +2.546      +2.503      +2.268      +2.644
grid control   +0.048      +0.046      +0.930      +0.883
equalizer      +1.269      -0.924      +1.227      +1.007
area registers +1.422      +1.835      +1.584      +1.729
tone input     +2.382      +2.518      +2.762      +3.094
============== =========== =========== =========== ===========

At placement the worst path into the equalizer is 2.2 ns worse
(``estimate[3][5]``), and the flow's own reports read -0.60 ns after
placement's repair and -0.52 ns after the tree, against +0.05 and +0.39 ns
for release 2.0. Repair after the tree closes it: +0.92 ns at global route
and +0.88 ns routed, against +0.95 and +0.93 ns. After routing the pilot
unit and the equalizer keep 0.21 and 0.22 ns less than in release 2.0,
and the partition's worst path is again the grid's read data from the
SRAM, which the mapping does not touch. Sign-off gives +0.854 ns at
8.333 ns (+0.952 ns in release 2.0), above the specification's floor of
+0.50 ns. The workload power falls from 7.375 to 7.232 mW at 8.333 ns and
from 6.404 to 6.279 mW at 9.6 ns.

Spare groups
============

The 20 groups of release 1.2's mix (specification, section Spare cells)
are centred on k-means clusters of each unit's registers. The first layout
took the centres from release 2.0's final DEF, but the logic moved with the
new netlist, and the Gold generator's groups ended 426 and 474 um from its
nearest register; the committed centres come from that first layout.
Distances in the final layout, from ``scripts/spares/centres.py --reach``
(Manhattan distance from each group's flip-flop to its unit's registers):

============= ========= ========= ============= ==========================
group         flop x    flop y    nearest (um)  unit's registers in 150 um
============= ========= ========= ============= ==========================
pilot0        825.6     449.8     17.3          42 of 1,288
pilot1        854.4     173.9     10.9          185
pilot2        935.5     68.0      15.7          221
pilot3        1,034.4   317.5     7.1           208
pilot4        1,129.4   109.6     21.1          243
pilot5        1,197.6   306.2     13.3          247
pilot6        1,305.6   83.2      11.9          232
equalizer0    302.4     393.1     8.1           126 of 1,395
equalizer1    1,019.5   551.9     12.9          118
equalizer2    1,326.7   684.2     5.2           233
equalizer3    1,374.7   347.8     11.8          130
registers0    687.8     378.0     18.5          93 of 213
registers1    802.6     412.0     14.8          133
registers2    829.4     298.6     4.7           132
gold0         849.6     585.9     13.8          102 of 146
gold1         859.7     703.1     11.9          113
bank0_0       548.6     427.1     8.6           14 of 14
bank0_1       579.8     430.9     16.8          14
bank1_0       511.7     355.3     18.2          14 of 14
bank1_1       533.8     362.9     11.5          14
============= ========= ========= ============= ==========================

The spare report (``make spares``) finds 20 groups, 340 cells, 4,500 um2,
80 tie nets with at most 8 loads each, every cell fixed and none used.

Layout additions
================

What release 2.1's layout added, against release 2.0's (um2):

================ ========= ========= ========== ============ ======= ====== ======
added area (um2) floorplan placement clock tree global route routing  total    2.0
================ ========= ========= ========== ============ ======= ====== ======
scan                44,663         0          0            0       0 44,663 44,649
ties                21,279   -15,226          0            0       0  6,053  6,082
spares                   0     4,500          0            0       0  4,500    675
clock tree               0         0      6,900            0       0  6,900  6,953
repair buffers        -640     9,640       -513          111       0  8,597  7,873
resizing               -89       -69        -25          163       0    -20   -459
hold buffers             0         0        390          196       0    586    940
antenna diodes           0         0          0          147     114    261    120
other                    0         0       -414            0       0   -414   -314
total               65,213    -1,156      6,338          617     114 71,126 66,518
================ ========= ========= ========== ============ ======= ====== ======

Without the spares the layout added 66,626 um2 against 65,843 um2, 783 um2
more, within the 1,300 um2 by which layouts of one netlist differ. Most of
it is repair after placement and resizing, where the slower equalizer cover
was mended. The placed cell area is 422,980 um2 by sign-off (423,198 um2 by
the table's Liberty areas), 1,798 um2 below release 2.0 and 3,098 um2
below the goal of 426,078 um2, so the spares are paid for in placed area.

Top
===

The top's netlist, floorplan, scripts and six spare groups are release
2.0's, but its layout is redone, because the partition's views are inputs
of the top's flow. The new partition's clock arrives 0.053 ns earlier at
the slow corner (1.286 against 1.339 ns) and its arcs differ, so the top's
repair at the floorplan already changes five buffers, and the rest of the
layout follows.

The first top layout (development build of 1c2e502) failed sign-off's
antenna check on one net, ``u_register_bus.reg_addr[10]`` into area 2's
``reg_addr[0]``, with a ratio of 279.78 on Metal4 against 200. The
partition's abstract gives that input's gate only on Metal5, where the
partition's own wiring reaches it, so the router counted no gate below
Metal5 and saw no fault, while sign-off counted the gate on Metal4 too,
and the top's Metal4 wire into the pin was not joined to the pin's diode
below Metal5. The top's router now reads a copy of the abstract with each
input's gate area on every layer (``flow/chest/router_lef.py``); with it the
route put jumpers on two nets and the check passed. 79 of the partition's
114 stated gate areas are on Metal5 (66 of 112 in release 2.0), so release
2.0's top had the same exposure without a net that broke the rule.

Release build
=============

``release-12`` is commit c9432bd, built by ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone with an empty ``HOME`` and an
empty build folder, in 36.8 minutes: the release build of release 2.1. All
four configurations give SIGNOFF PASS with the release bars, ``record``
included, and every own check passes: the outline with the 500 um2 margin,
the spare reports, the corridor's use (75%, corridor Metal2 and Metal4 at
the upper boundary), the SRAM leads after the tree and after routing, scan
shift, hold buffers, floorplan, cell lists, the core reset tree, port
clocks, flat timing at both grades, reset X on the final netlists, the
hand-off views and their read-back with every bad case, and ``make
compare-pins`` against release 1.3's views, which release 2.0's equal (421
and 226 pins, outlines equal). Both DEFs equal those of the development
build whose sign-off runs wrote ``signoff.csv`` (commit c9432bd) byte for
byte. ``make compare-slacks`` ran afterwards on its views (integration
notes, section Output slacks). The commits after c9432bd change documents,
and one comment in the synthesis settings, after which both levels'
netlists were synthesized again and equal ``release-12``'s byte for byte.

The partition, against release 2.0 (``release-11``) at both periods;
slack, skew and IR drop as in the README:

============================== ========== ========== ========== ==========
figure                         2.0, 9.6   2.0, 8.333 2.1, 9.6   2.1, 8.333
============================== ========== ========== ========== ==========
setup, functional, slow        +2.219     +0.952     +2.121     +0.854
setup, functional, typical     +3.484     +2.217     +3.480     +2.213
setup, functional, fast        +3.774     +2.507     +3.756     +2.489
setup, shift, slow             +1.668     +0.401     +3.027     +1.760
setup, shift, typical          +4.665     +3.398     +5.518     +4.251
setup, shift, fast             +6.423     +5.156     +6.951     +5.684
hold, functional, slow         +0.317     +0.317     +0.332     +0.332
hold, functional, typical      +0.185     +0.185     +0.194     +0.194
hold, functional, fast         +0.091     +0.091     +0.103     +0.103
hold, shift, slow              +0.317     +0.317     +0.332     +0.332
hold, shift, typical           +0.185     +0.185     +0.193     +0.193
hold, shift, fast              +0.091     +0.091     +0.103     +0.103
clock skew                     0.073      0.073      0.046      0.046
port register skew             0.047      0.047      0.022      0.022
static IR drop (%)             0.037      0.042      0.028      0.032
power, workload (mW)           6.404      7.375      6.279      7.232
synthesized cell area (um2)    358,275    358,275    352,072    352,072
placed cell area (um2)         424,778    424,778    422,980    422,980
layout additions, no spares    65,843     65,843     66,626     66,626
starting utilization (%)       54.98      54.98      54.62      54.62
placed cells                   23,949     23,949     23,367     23,367
spare cells (groups)           51 (3)     51 (3)     340 (20)   340 (20)
hold buffers (% of cell area)  0.22       0.22       0.14       0.14
============================== ========== ========== ========== ==========

The shift-mode setup at 8.333 ns is the recovery of the partition's flops
from ``rst_n`` within one period, which the new placement shortens from
+0.401 to +1.760 ns. The layout additions are from the tables above
(Liberty areas, spares left out).

The top, against release 2.0 at both periods:

============================== ========== ========== ========== ==========
figure                         2.0, 9.6   2.0, 8.333 2.1, 9.6   2.1, 8.333
============================== ========== ========== ========== ==========
setup, functional, slow        +1.756     +0.489     +1.886     +0.619
setup, functional, typical     +3.409     +2.297     +3.551     +2.362
setup, functional, fast        +3.852     +2.585     +3.889     +2.622
setup, shift, slow             +2.075     +0.808     +2.524     +1.257
setup, shift, typical          +5.203     +3.936     +5.391     +4.124
setup, shift, fast             +6.887     +5.620     +6.934     +5.667
hold, functional, slow         +0.386     +0.386     +0.413     +0.413
hold, functional, typical      +0.235     +0.235     +0.251     +0.251
hold, functional, fast         +0.122     +0.122     +0.121     +0.121
hold, shift, slow              +0.317     +0.317     +0.318     +0.318
hold, shift, typical           +0.166     +0.166     +0.163     +0.163
hold, shift, fast              +0.084     +0.084     +0.084     +0.084
clock skew                     0.172      0.172      0.171      0.171
port register skew             0.068      0.068      0.108      0.108
static IR drop (%)             0.098      0.113      0.078      0.090
power, workload (mW)           37.017     42.596     36.442     41.934
cell area (um2)                186,796    186,796    188,828    188,828
flat setup, slow               +1.754     +0.487     +1.886     +0.619
flat hold, fast                +0.071     +0.071     +0.079     +0.079
flat comb ports, setup         +2.725     +1.458     +2.880     +1.613
hold buffers (% of cell area)  2.01       2.01       2.68       2.68
starting utilization (%)       52.20      52.20      52.20      52.20
placed cells                   10,367     10,367     10,555     10,555
corridor use, worst layer (%)  73         73         75         75
============================== ========== ========== ========== ==========

The top's worst setup path runs from the intake's bus register
``bus_data[60]`` into area 0's crossbar register; in release 2.0 it was a
register-bus write-data loop (``bus_wdata[23]``). Its cell area grew by 2,032 um2, of which hold buffers
1,296 um2 and resizing 1,392 um2 (the stage table of ``scripts/area/
report.py`` on the top's netlists), with fewer removed cells offsetting
part; the port register skew grew from 0.068 to 0.108 ns. Both follow from
the partition's views, whose clock now arrives earlier, and were not traced
further. The workload power of each level falls by about 1.5%.

What was run and what was not
=============================

Run for release 2.1: the synthesis steps above, three layouts of the
partition (release 2.0's centres, the committed centres, and the same again
in the development build), two of the top (before and after the router's
abstract copy), the development sign-off of all four configurations with
``--record``, the release build, ``make compare-slacks``, ``make
area-report`` and ``make unit-slack`` on both releases' builds, and ``make
test`` through ``.ci/run`` on a clean clone of c9432bd with an empty
``HOME`` (passed, 924 s). The kit's extra DRC rules ran in the development
sign-off runs of the same layouts (862 rules, no marker at either level).
The stricter copy of the kit's antenna deck (the specification's closing
notes on antennas) ran on ``release-12``'s top GDS, with the partitions
merged in: no marker, in 691 s.

On the development tree of commit 0027067, outside the release build:
``make prove-mutants`` (mutant 97 proved equivalent at the pilot unit's
outputs in 15.1 s, the visible change proved different in 115.6 s, 153 s
in all) and ``make model`` (the two Murphi models and their two bad
variants, 4 of 4 passed, 48 s).

Not run for release 2.1: gate-level runs of the cases outside sign-off. Neither level is
filled, and density was not checked. No RTL change was made, so no
sequential proof of a unit was needed; the netlist is proved equal to the
unchanged RTL.

The sign-off excerpts of ``release-12`` are ``signoff_area_est.txt``,
``signoff_area_est_120.txt``, ``signoff_chest.txt`` and
``signoff_chest_120.txt``. ``pictures/area_est_final.png``,
``pictures/chest_final.png`` and ``pictures/chest_congestion.png`` are the
routed partition, the routed top and the top's global-route congestion of
``release-12``.
