=======================
Hyrax-CHEST constraints
=======================

Each level has one SDC file for each mode in ``constraints/``. Synthesis, the
layout flow and sign-off read the same files. They name only ports and the pins
of leaf cells, because sign-off times the layout flat. The files serve both
speed grades, and where the grades differ the tables give the 120 MHz grade's
figure in parentheses.

======== ====== ====================== ========================= ======================
level    mode   file                   clocks (ns)               ``scan_en``, ``test_mode``
======== ====== ====================== ========================= ======================
chest    func   ``chest.sdc``          clk 9.6 (8.333), pclk 20  0, 0
chest    shift  ``chest_shift.sdc``    clk 40, pclk 40           1, 1
area_est func   ``area_est.sdc``       clk 9.6 (8.333)           0, 0
area_est shift  ``area_est_shift.sdc`` clk 40                    1, 1
======== ====== ====================== ========================= ======================

Speed grades
============

``constraints/grade.tcl`` holds the core period of each grade, 9.6 ns for the
104 MHz grade and 8.333 ns for the 120 MHz grade, and every constraint file
reads it. The variable ``GRADE`` selects the grade. Sign-off sets it as a
variable of every mode of a configuration, and synthesis, the layout flow and
the project's scripts take it from the environment. A missing or unknown grade
stops the read of the constraints with an error.

==================== ========== ========= ============
configuration        level      ``GRADE`` ``clk`` (ns)
==================== ========== ========= ============
``chest``            chest      104       9.6
``chest_120``        chest      120       8.333
``area_est``         area_est   104       9.6
``area_est_120``     area_est   120       8.333
==================== ========== ========= ============

The Makefile exports ``GRADE`` as 120 unless it is given, so the layout flow
closes at 8.333 ns. Synthesis reads the 104 MHz constraints at both grades,
so that the netlists stay those of release 1.3. ``make signoff`` signs off each layout in
the configurations of both grades and runs the flat timing check at both.

Each constraint file takes from the core period the core clock, the partition
boundary budgets and the budgets of the scan ports on ``clk`` (40% of the
period), and the ``set_max_delay`` of the crossings and the asynchronous resets
(one period). Every other port budget is given in ns and is the same at both
grades, and so are ``pclk``, the shift clocks, the uncertainties and the
derates.

Clocks
======

Every clock has a setup uncertainty of 0.3 ns and a hold uncertainty of
0.05 ns, and cell and net delays are derated by 5% early and late (Hyrax-CHEST
specification, section Timing budgets). ``clk`` and ``pclk`` are asynchronous.
The clocks are ideal until the clock tree is built. The layout flow then sets
``clock_tree_built`` and reads the constraints again, which propagates the
clocks and makes every port delay count from the mean clock arrival at the
registers, as the sign-off helper ``at_mean_arrival`` gives it.

Port budgets
============

All port delays have a minimum of 0 ns. Every input, the clocks included, is
driven by ``sg13g2_buf_4``, every output drives 10 fF, and the fanout is
limited to 8 as in the cell library.

Top level in functional mode:

================================= ====== ============ =============
ports                             clock  input (ns)   output (ns)
================================= ====== ============ =============
``fft_*``                         clk    3.8          3.8 (``fft_ready``)
``comb*``                         clk                 4.8
``apb_*``                         pclk   9.0          9.0
``scan_in``, ``scan_out`` 0 to 18 clk    3.84 (3.33)  3.84 (3.33)
``scan_in``, ``scan_out`` 19      pclk   8.0          8.0
================================= ====== ============ =============

Partition in functional mode:

================================================================================= ============ ============
ports                                                                             input (ns)   output (ns)
================================================================================= ============ ============
``tone_*``, ``replay_*``, ``reg_sel``, ``reg_write``, ``reg_addr``, ``reg_wdata`` 3.84 (3.33)
``reg_rdata``                                                                                  3.84 (3.33)
``comb_*``                                                                                     5.1
``scan_in``, ``scan_out``                                                         3.84 (3.33)  3.84 (3.33)
================================================================================= ============ ============

The top's side of a register-to-register path into or out of a partition takes
at most 40% of the core period, which gives the partition's inputs and
``reg_rdata`` 3.84 ns at 9.6 ns and 3.33 ns at 8.333 ns (Hyrax-CHEST
specification, section Partition ports). A ``comb_`` output reaches the top's
``comb*`` port through one buffer and about 1,400 um of wire, about 0.25 ns,
so its budget is the 4.8 ns port budget plus 0.3 ns, 5.1 ns at both grades.
That leaves the partition 4.2 ns (2.93 ns) from its clock pin to the output
pin, where the 40% rule would have allowed 5.46 ns (4.70 ns).

The scan ports are budgeted like a partition boundary, at 40% of the period of
their chain's clock, so that the chains' last registers are constrained once
the chains are stitched. In shift mode every data port of both levels has
16 ns (40% of 40 ns) against its own clock, the APB ports and chain 19 against
``pclk`` and all others against ``clk``.

Exceptions
==========

There are no clock groups and no full false paths. Every crossing and every
asynchronous input keeps a bound of one functional core period, 9.6 ns
(8.333 ns), set with ``set_max_delay -ignore_clock_latency``, and only its hold
check is removed. The resets carry an input delay of 0 ns against their own
clock, so that every input is clocked. In shift mode the reset synchronizers
of both levels are bypassed and no path of a reset crosses a synchronizer, so
``rst_n`` and the top's ``presetn`` are timed there as inputs of the 40 ns
shift clocks with the 16 ns budget of the other shift inputs, and their
release is checked for recovery and removal against those clocks. The
partition's timing views are written from its functional constraints, so the
top's release of ``rst_n`` into the partitions' flip-flops in shift mode is
timed by the flat timing check in shift mode (Project checks, section Flat
timing).

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - exception
     - level
     - reason
   * - ``scan_en`` = 0, ``test_mode`` = 0
     - both
     - functional mode: no shift, and the reset synchronizers are in use
   * - ``scan_en`` = 1, ``test_mode`` = 1
     - both
     - shift mode: every flip-flop takes its scan input, every clock gate is
       open and the reset synchronizers are bypassed
   * - ``rst_n`` and ``presetn`` (top), ``rst_n`` (partition): bound, no hold
       check
     - both, functional mode only
     - asynchronous inputs. In functional mode they reach only reset
       synchronizers, which resolve their release: at the top those of the
       core domain, of the APB domain, of the core-reset flag on the APB side
       and of the bridge request's clear. Their assertion clears those at
       once; of the APB side's registers, only the bridge's copy of the flag
       reads it as data (Hyrax-CHEST specification, section Resets).
   * - ``pclk`` to ``*u_bridge*u_request_sync*stage1*/D``: bound, no hold check
     - chest
     - the request is a level held until the acknowledge returns, and the
       synchronizer gives it two core edges to resolve
   * - ``clk`` to ``*u_bridge*u_acknowledge_sync*stage1*/D``: bound, no hold check
     - chest
     - the acknowledge returns the same way
   * - clock pins of ``*u_bridge*hold_address*``, ``*u_bridge*hold_write*``
       and ``*u_bridge*hold_wdata*`` to ``clk``: bound, no hold check
     - chest
     - address, direction and write data load with the request and do not
       change until the handshake is idle, so they settle at least one core
       edge before the synchronized request uses them
   * - clock pins of ``*u_bridge*hold_rdata*`` to ``pclk``: bound, no hold
       check
     - chest
     - read data loads with the acknowledge and does not change until the
       next access, so it settles before the synchronized acknowledge loads it

The handshake and the core reset flag are described in the Hyrax-CHEST
specification, section Resets. The partition's only crossing is its reset
input, which its own synchronizer resolves.
