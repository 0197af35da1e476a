=========================================
Output slacks of the hand-off constraints
=========================================

Release 1.2's record left open why the hand-off constraints give outputs up
to 208 ps less slack than sign-off. This run traced it on the layouts of
``release-5`` with the scripts of commit 3b0d0bb, whose hand-off scripts and
constraints are those of the release build (1fcf8f9). Sign-off's parasitics
and timing tables of that build were read as they stand and not made again.

Runs
====

The hand-off constraints of both levels, both modes and the three corners
were written into a folder of their own, read back and compared:

.. code-block:: text

   make handoff-sdc check-handoff-sdc compare-slacks \
     HANDOFF=build/trace/handoff HANDOFF_CHECK=build/trace/handoff_check

All twelve files were written and all twelve read-backs passed, the largest
difference from the committed constraints being 4 fs. ``compare-slacks``
gave release 1.2's figures to the tenth of a picosecond.

The output with the largest difference, ``comb0_data[10]`` of ``chest`` in
the functional mode at the slow corner, was then reported in full
(``report_checks -format full_clock_expanded``) in four sessions of one
corner each: the router's timer on the routed database, and OpenROAD on
sign-off's own database, libraries and extraction, loaded as sign-off's
timing script loads them (constraints with the clock tree marked as built,
every clock propagated, the extraction read again after the constraints),
each once with the committed constraints and once with the hand-off file.
The OpenROAD session with the committed constraints gave exactly sign-off's
table entries for the port (setup 3.3719 ns, hold 0.9078 ns). A path from
the input ``fft_data[0]`` was reported the same way in both timers. For
every output of both levels at the slow and fast corners, the arrival
window at each timer's reference register and the router's credit of each
output (slack with less slack without reconvergence removal, as the
hand-off script takes it) were read and set against the differences.

Cause
=====

The two timers read ``set_output_delay -reference_pin`` differently. In the
OpenROAD session loaded as sign-off loads, OpenSTA takes the reference
register's clock arrival on the data path's side, late for setup (lines of
the report, without the slew and capacitance columns):

.. code-block:: text

   9.6000    9.6000   clock clk (rise edge)
   0.0012   11.9542 ^ u_register_bus.reg_wdata[121]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
  -0.3000   11.6542   clock uncertainty
   0.0000   11.6542   clock reconvergence pessimism
  -4.8000    6.8542   output external delay
             3.3719   slack (MET)

The router's timer takes the reference register as the capturing clock,
early for setup, with the credit of the clock port and ``clkbuf_0_clk``
that the launch through ``u_area0/clk`` shares with it:

.. code-block:: text

   9.6000    9.6000   clock clk (rise edge)
   0.0016   11.6856 ^ u_crossbar.gen_area[2].data[41]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.3000   11.3856   clock uncertainty
   0.0624   11.4479   clock reconvergence pessimism
  -4.8000    6.6479   output external delay
             3.1641   slack (MET)

For hold the sides change places (sign-off 2.0866 ns early with no credit,
the router 2.3532 ns late less 0.0624 ns). The launch arrivals differ by
1.5 ps (3.4823 and 3.4838 ns), and the two reference registers lie within
about 2 ps of each other in either timer. The hand-off file's
``set_output_delay 2.652077 -clock clk -max`` gives 6.6479 ns of required
time in both timers (slack 3.1641 ns in the router's, 3.1656 ns in
OpenSTA). Both timers take an input's reference late for setup and early for
hold, without a credit (setup from ``fft_data[0]`` 3.9479 ns in OpenSTA and
3.9499 ns in the router's timer). The
derates (0.95 and 1.05 on cells and nets), the propagated clocks and the
source latency of zero are the same in all four sessions, so none of them
is the cause, and the hand-off file is read alike by both timers.

The difference of each output is therefore the window at sign-off's
reference register (late less early arrival) less the router's credit of
that output, plus the small difference between the two reference registers.
That sum matched every output's difference to within 2.5 ps, the rest being
the two timers' delay calculation on the launch path.

Outcome
=======

The hand-off constraints were left as they are. Their reading is the one
that both timers apply to a capturing register under on-chip variation, and
the alternative would write OpenSTA's late reference into a plain delay,
which counts the top's outputs from 0.134 ns after the mean arrival. No
script was changed, so the figures before and after are the same (ps,
hand-off less sign-off, functional mode; the shift mode gives the same):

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

The integration notes (section Output slacks against sign-off) and the
project checks (section Output slacks of the hand-off constraints) give the
explanation, and the integration notes' weakness on the output slacks now
states it.

Not run
=======

``make handoff`` and the pin and Liberty parts of ``check-handoff`` and
``check-handoff-bad`` were not run, because neither the views nor the
scripts changed. The typical corner is outside ``compare-slacks`` and was
not compared. The per-output accounting covered the functional mode only.
Sign-off itself was not run again, and its full path to ``comb0_data[10]``
comes from the OpenROAD session above, since the port is not among the five
paths of sign-off's own setup report.
