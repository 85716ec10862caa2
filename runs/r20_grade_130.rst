.. ----------------------------------------------------------------------------
.. r20_grade_130.rst        first layout closed at 130 MHz, working run
.. ----------------------------------------------------------------------------

=====================================================
r20 First layout closed at 130 MHz, working run
=====================================================

Two trial layouts and a whole sign-off of the second were run in the
working tree, with 8 cores for the command. The RTL is that of release 1.1
(commit 252fe7c); synthesis and every layout stage read the constraints at
the 130 MHz grade (commit f3a69d5), and synthesis gave 40,422 cells without
the banks (39,974 at 8.695 ns).

Trial without the lead
======================

The layout at 7.692 ns with the clock tree of release 1.3 reached +0.09 ns of
setup after the clock tree stage (placement estimate), with the banks' read
path again the worst. The balancing added ten buffers ahead of each bank's
clock pin to bring it back to the latest register group, which shows that
the bank's own buffer from its tap reaches the pin about 1 ns early, and
that the lead can be had by adding fewer (design review, case D2).

Layout with the lead
====================

With the bank clocks aimed 0.3 ns ahead of the latest group (commit
89a02a2), the balancing added seven or eight buffers to each bank, and setup
after the clock tree stage rose to +0.37 ns. The routed block read +0.38 ns
on the router's own extraction; hold before the ECO stage was +0.039 ns at
the fast corner, and the ECO stage added 135 cells (101 on register data,
16 and 4 at bank data and address inputs, 3 on scan data). Global routing
left 3 gcells over capacity, and detailed routing was clean.

Whole sign-off, working tree
============================

``make signoff SIGNOFF_CORES=8`` then ran on that layout with design.json at
7.692 ns. The command ended SIGNOFF FAIL: 26 checks passed, among them
every timing check, DRC, LVS, power and IR, and it failed bench, gatesim,
coverage and mutants on one cause, and record on the new figures:

::

   FAIL  bench        14 of 15 items passed, 255 s
           fail run/test=saturation: BENCH FAIL, after: ERROR 1661067.700 ns [saturation]
           read STATUS after saturation 0x004: expected 0x00000015 (care 0x0000001f), seen 0x00000005
   ERROR mutants      0 of 1 items passed, 416 s
   ERROR coverage     1 of 2 items passed, 419 s
   FAIL  gatesim      18 of 20 items passed, 794 s
   FAIL  record       13 of 17 items passed, 0 s
   SIGNOFF FAIL cachalote (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record;
   not applicable: frozen, levels, faults

The saturation run of the locked bench drives 65,600 events into one pixel
at one event per fe_clk cycle and expects its band count to saturate
(STATUS.shadow_sat) within a window of 196,608 core cycles. That takes
1.64 ms, a core period of 8.34 ns or more; at 7.692 ns the window lasts
1.512 ms and holds at most 60,480 events, so the flag stays 0, as the
specification asks. The other nine runs passed. design.json now gives the
bench the base grade's 8.695 ns and the timing target 7.692 ns, sign-off
runs the power workload at 7.692 ns, and ``make bench-130`` keeps the run
at 7.692 ns as a listed miss (commit 750fec3, specification section 13.7).

Figures of the command at 130 MHz: setup +0.445 ns (func, slow), hold
+0.1005 ns (fast, every mode), capture setup +21.926 ns, power 30.73 mW at
typical, IR 0.264% (3.16 mV), utilization 59.0%, wire 3.82 m, placed cells
53,431. The base grade run (``make signoff-base``, 115 MHz on the same
layout) passed its eleven checks, with setup +1.448 ns and 27.99 mW. Every
own check passed: the clock script gave 2.546 ns of insertion and 0.544 ns
of skew, and each bank led its capture flops by 0.249 ns (sky2_1) to
0.472 ns (sky2_0).

The closure report of this run wrote its last section into a stray file in
the project's root, since the synchronizer loop reused the file prefix;
commit 1ac3b9d fixed it. ``make metal-eco-proof SIGNOFF_CORES=4`` ran on the
same layout afterwards, with design.json at 8.695 ns.
