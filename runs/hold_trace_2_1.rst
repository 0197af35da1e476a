=====================================================
Release 2.1: the top's hold buffers and port skew
=====================================================

Against release 2.0 (``release-11``), release 2.1's top (``release-12``) has
hold buffers on 2.68% of its cell area instead of 2.01%, and a port register
skew of 0.108 ns instead of 0.068 ns. The top's netlist, floorplan and spare
groups are the same in both. The hold buffers were traced from each final
netlist to the pin that each chain of ``hold*`` buffers serves, and the
endpoints were timed at sign-off's fast corner with each release's own
extraction and partition views.

Hold buffers
============

Buffers by the endpoint that they serve, with the number of chains in
parentheses:

====================================== ============= ============= ==============
endpoint                               release-11    release-12    margin 0.1
====================================== ============= ============= ==============
FFT inputs into the intake's registers 243 (79)      284 (76)      223 (71)
``comb*`` outputs                      216 (173)     292 (173)     190 (135)
scan data inputs (``SCD``)             20 (20)       80 (63)       25 (20)
APB ports and others                   13 (10)       12 (11)       1 (1)
total                                  492           668           439
share of cell area                     2.01%         2.68%         1.79%
====================================== ============= ============= ==============

Taken without its chain, every buffered endpoint of ``release-12`` except the
intake's link registers still meets hold at sign-off's fast corner: the
``comb*`` outputs by at least +0.147 ns and the scan data inputs by at least
+0.033 ns. The link registers reach -0.054 ns. The top's flow repaired hold
with a margin of 0.15 ns on every endpoint (``HOLD_SLACK_MARGIN``), raised
from the common 0.1 ns for the intake's write data into bank 1 before hold was
repaired once more on the extracted routes. Most of the buffers therefore
serve paths that sign-off passes without them, and their count follows
whatever moves those paths across 0.15 ns.

The new partition views moved them as follows (fast corner, first table
point, slow corner in parentheses):

========================================== ============= =============
partition view figure                      release 2.0   release 2.1
========================================== ============= =============
clock insertion, ``max_clock_tree_path``   0.586 (1.184) 0.574 (1.140)
``comb_data`` clock to output, mean of 48  0.796 (1.770) 0.786 (1.729)
``comb_symbol`` clock to output, mean of 4 0.905 (2.026) 0.782 (1.714)
``comb_valid`` clock to output             0.873 (1.966) 0.837 (1.849)
========================================== ============= =============

The ``comb*_symbol`` ports, which had no hold buffer, took 25, since their
clock to output is 0.124 ns shorter. The scan data inputs took 60 more, as
the clock of each capturing flop now arrives later than that of the flop
before it in the chain (by 7 ps on average over the buffered ones, against 11
ps earlier in release 2.0). The rise on the ``comb*_data`` ports was not
traced to one figure: at sign-off their slack without buffers is on average
higher in release 2.1 (+0.206 against +0.192 ns), so the flow's own timing at
global route placed more of them under its margin.

Port register skew
==================

The tree builder balances each partition's clock pin plus the view's
insertion delay against the top's registers. Mean clock latency from the
``clk`` port at the slow corner, sign-off extraction (ns):

================================== ============= ============= ==============
registers                          release-11    release-12    margin 0.1
================================== ============= ============= ==============
partition clock pins, mean of four 1.104         1.109         1.160
the top's 1,514 registers          2.313         2.263         2.326
bank 2 read registers (64)         2.397         2.376         2.431
port register skew (sign-off)      0.068         0.108         0.102
================================== ============= ============= ==============

The top's registers lie 1.209, 1.154 and 1.166 ns after the partition pins,
which follows the view's insertion delay of 1.184 and 1.140 ns. The bank 2
read registers, behind their own clock gate ``u_crossbar.gen_bank[2].u_gate``,
did not move with the others, and the tree's skew limit of 0.15 ns allows
that. The first flop of scan chain 18 is one of them (``data[24]`` in release
2.0 and ``data[12]`` in 2.1), and through ``scan_in[18]`` it is a port
register. Sign-off's port skew is therefore this register against the mean:
2.382 against 2.313 ns in release 2.0 and 2.370 against 2.262 ns in 2.1.

A tighter skew limit for the top's tree, or a later stitch position for the
bank 2 read registers, would close the gap. Neither was tried, since the
skew is within its limit of 0.5 ns.

Fix and run
===========

The partition abstract now gives each input's gate area on every layer
(integration notes, section Views), so the top's router reads it as handed
off. Written again from ``release-12``'s partition (66 s), it equals the
router's former copy byte for byte, and the top laid out from it (99 s)
equals ``release-12`` in DEF and netlist. ``make handoff``, ``make
check-handoff``, ``make check-handoff-bad``, ``make check-pins-bad`` and
``make compare-pins PINS_PREVIOUS=runs/views_1_3`` (421 and 226 pins, equal)
passed on that layout, and so did sign-off's antenna check (``--only
antenna``, 14 s).

The top now repairs hold with the common margin of 0.1 ns
(``flow/chest/config.mk``), and the repair on the extracted routes (0.05 ns,
both corners) still covers the banks' branches tuned after routing. The top
was laid out again (6 threads, 86 s), and its CTS log equals
``release-12``'s but for the thread count. Sign-off was run with ``--only
slack,clocks,electrical`` at both grades (39 and 45 s) and ``--only
antenna,placement`` at
104 MHz, each into its own folder:

============================== ============= ============
figure                         release-12    margin 0.1
============================== ============= ============
hold buffers (% of cell area)  2.68          1.79
cell area (um2)                188,828       186,530
setup, functional, slow, 9.6   +1.886        +1.810
setup, functional, slow, 8.333 +0.619        +0.543
hold, functional, fast         +0.121        +0.101
hold, shift, fast              +0.084        +0.079
clock skew                     0.171         0.155
port register skew             0.108         0.102
============================== ============= ============

The worst shift-mode figure at the fast corner is now the removal of
``presetn`` into the APB reset synchronizer (+0.079 ns). The sign-off
report lines:

.. code-block:: text

   hold/func/fast_1p32V_m40C 0.10051 ns (at least 0), fft_symbol[2] to u_intake.link_symbol[2]$_DFF_P_/D
   removal/shift/fast_1p32V_m40C 0.079164 ns (at least 0), presetn to u_reset.u_apb_sync.stage2$_DFF_PN0_/RESET_B
   port_skew/func/slow_1p08V_125C/clk 0.10162 ns (at most 0.5), u_crossbar.gen_bank[2].data[12]$_DFF_P_/CLK at 2.428, mean 2.326
   antenna: 0 nets break an antenna rule

Not run on this layout: the rest of sign-off (routing, DRC, LVS, IR drop,
power, the bench and the netlist checks), the project's checks other than
the hold-buffer share, the hand-off views and their read-back, and flat
timing. The SRAM leads were read from the flow's report only (0.898 to
0.985 ns).
