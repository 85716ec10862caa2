.. ----------------------------------------------------------------------------
.. README.rst               table of runs of the cachalote block
.. ----------------------------------------------------------------------------

================
Runs
================

Each row is one run of the flow on a committed RTL, with the stage it reached
and its figures. The column RTL gives the last commit that changed the RTL,
and the column built the commit that the run built, or tree for a run of a
working tree with uncommitted changes to the flow or the documents (several
for r08, which ran on each commit from d119faa to fd98110). Slacks are at the slow corner (1.08 V, 125 C) with 5% derate
and 3% setup uncertainty, estimated from placement with ideal clocks unless
the stage says otherwise. A record of each run that decided something is in
the file named in the last column.

===== ======== ======== ================ ========= ======== ======== ====== ========== ===== ============ ================
run   RTL      built    stage reached    WNS (ns)  TNS (ns) hold     ovfl   DRC        cells area (mm2)   record
===== ======== ======== ================ ========= ======== ======== ====== ========== ===== ============ ================
r01   a6816bb  tree     synthesis, 32    -1.43 (1) -260.8   n/a      n/a    n/a        44456 2.270 (2)    r01_synthesis
r02   a6816bb  a6816bb  global route     +0.35     0.00     n/a      2209   not run    42493 2.232 (2)    r02_placement
r03   a6816bb  a6816bb  routed, GDS      +0.54 (3) 0.00     +0.025   6      0          53486 2.449 (4)    r03_route
r04   a34e82e  a34e82e  whole sign-off   +0.865(5) 0.00     +0.024   n/a    0          42601 2.449 (4)    r04_signoff
r05   25158fd  25158fd  whole sign-off   +0.413(5) 0.00     +0.014   n/a    0          42671 2.447 (4)    r05_signoff
r06   45035c4  45035c4  whole sign-off   +0.913(5) 0.00     -0.004   n/a    0          42671 2.449 (4)    r06_signoff
r07   45035c4  45035c4  routed, slack    +1.047(5) 0.00     +0.115   3      0          42681 2.456 (4)    r07_clock_hold
r08   fd98110  several  own checks (6)   n/a       n/a      n/a      n/a    n/a        43502 n/a          r08_own_checks
r09   fd98110  3cbdc4d  whole sign-off   +1.059(5) 0.00     +0.116   n/a    0          43492 2.473 (4)    r09_signoff
r10   c6e7ac2  ad289df  whole sign-off   +1.057(5) 0.00     +0.121   n/a    0          43391 2.472 (4)    r10_signoff
r11   d6c8dd3  tree     routed, slack    +0.927(7) 0.00     +0.122   n/a    n/a        40040 n/a          r11_gating_layout
r12   d6c8dd3  05274af  whole sign-off   n/a (8)   n/a      n/a      n/a    not run    40040 n/a          r12_signoff
r13   252fe7c  0cd61f7  whole sign-off   +1.076(5) 0.00     +0.113   n/a    0          39974 2.498 (4)    r13_signoff
r14   252fe7c  e7a6d30  whole sign-off   +1.063(5) 0.00     +0.112   3      0          39974 2.517 (4)    r14_release_candidate
r15   252fe7c  39968bd  whole sign-off   +1.063(5) 0.00     +0.112   3      0          39974 2.517 (4)    r15_signoff
r16   252fe7c  tree     routed, timing   +1.097(5) 0.00     +0.094   6      0          39974 2.506 (4)    r16_clock_order
r17   252fe7c  6141807  whole sign-off   +1.097(5) 0.00     +0.094   6      0          39974 2.506 (4)    r17_release_candidate
r18   252fe7c  c8d1ebf  whole sign-off   +1.097(5) 0.00     +0.101   6      0          39974 2.507 (4)    r18_signoff
r19   252fe7c  c8d1ebf  timing at 130    +0.093(9) 0.00     +0.101   6      n/a        39974 2.507 (4)    r19_grade_130
r20   252fe7c  tree     whole sign-off   +0.445(9) 0.00     +0.101   3      0          40422 2.507 (4)    r20_grade_130
r21   252fe7c  aae0769  whole sign-off   +0.445(9) 0.00     +0.101   3      0          40422 2.507 (4)    r21_signoff
r22   7f1b0d1  tree     routed, slack    +0.406(9) 0.00     +0.111   10     0          45115 2.582 (4)    r22_memory_test
r23   7f1b0d1  2de022a  whole sign-off   +0.406(9) 0.00     +0.111   n/a    0          45115 2.582 (4)    r23_signoff
r24   7f1b0d1  818a1fd  stopped (10)     n/a       n/a      n/a      n/a    n/a        n/a   n/a          r23_signoff
r25   7f1b0d1  a8856c8  whole sign-off   +0.403(9) 0.00     +0.101   n/a    0          45115 2.594 (4)    r25_signoff
r26   7f1b0d1  tree     layout checks    +0.385(9) 0.00     +0.101   35     0          45115 2.583 (4)    r26_spare_stage
r27   7f1b0d1  0ef025f  whole sign-off   +0.385(9) 0.00     +0.101   35     0          45115 2.583 (4)    r27_signoff
r28   7f1b0d1  tree     routed (11)      +0.32     0.00     +0.12    41     0          45115 2.569 (4)    r28_compact_layout
r29   7f1b0d1  fa87f94  whole sign-off   +0.434(c) 0.00     +0.105   41     0          45115 2.569 (4)    r29_signoff
r30   1daa40a  tree     routed (12)      +0.383(9) 0.00     +0.110   9      0          45696 2.581 (4)    r30_strict_peak
r31   1daa40a  3fa640b  whole sign-off   +0.383(d) 0.00     +0.110   9      0          45696 2.581 (4)    r31_signoff
===== ======== ======== ================ ========= ======== ======== ====== ========== ===== ============ ================

Note (1): Synthesis estimate with wires by fan-out, before any repair.

Note (2): Synthesized cells and macros. The die of r02 is 2,540.16 x 1,693.44
um (4.302 mm2), and placement ends at 57.5% utilization of the core.

Note (3): Sign-off groups slack, electrical and clocks on the routed DEF, with
extracted parasitics. Hold is the worst of both modes at every corner.

Note (4): Routed cells without fill, and macros, at 58.2% utilization of the core
(58.8% in r13, 59.3% in r14 and r15 with the spare cells, 59.0% in r17 and
r18 with the clock-ordered chains).

Note (5): Sign-off slack at the slow corner with extracted parasitics. Runs r04,
r05 and r06 ended SIGNOFF FAIL, with 20, 26 and 27 checks passed, r09
ended SIGNOFF PASS with 29, r10, the release run of 1.0 (commit ad289df,
with the reset bypass of RTL commit c6e7ac2), ended SIGNOFF PASS with 30,
r13, the release run of 1.1 (commit 0cd61f7, with the clock gating of
RTL commits up to 252fe7c), ended SIGNOFF PASS with 30, r14 (commit
e7a6d30, the layout with spare cells) ended SIGNOFF PASS with 29 and the
lock check not applicable, with the project's scan shift check failed, and
r15, the release run of 1.2 (commit 39968bd), ended SIGNOFF PASS with 30.
r17 (commit 6141807, the clock-ordered chains and the capture mode) ended
SIGNOFF PASS with 30, with the project's ECO proof failed, and r18, the
release run of 1.3 (commit c8d1ebf), ended SIGNOFF PASS with 30. Run r16 ran
the timing and crossing checks alone on the layout that r17 rebuilt. Runs
r14 and r15 give the same layout, r16 and r17 another, and their "ovfl" is
that of the routing stage's global route. Run r07 ran the slack check alone.

Note (6): The project's own checks on the RTL from commit d119faa to the frozen
RTL of fd98110 and on the layouts built from them; r09 repeats them all on
its own layout. Cells are those of the synthesis report, macros included,
where sign-off counts 43,492 without them.

Note (7): Five trial layouts of the gated RTL; the figures are those of the last
(attempt E), as the ECO stage timed it on the router's extraction.
Cells are synthesized cells without the banks.

Note (8): Stopped after 28 checks, with the bench failed and DRC still running;
the failure led to RTL commit 252fe7c.

Note (9): Sign-off slack at the slow corner with extracted parasitics, at the
130 MHz grade's 7.692 ns. Run r19 timed the routed block of r18 at that
period with no layout change. Run r20, in the working tree with design.json
at 7.692 ns, ended SIGNOFF FAIL with 26 checks passed, the locked bench's
saturation run failed at that period. Run r21, the release run of 1.4
(commit aae0769), ended SIGNOFF PASS with 30 at 7.692 ns, and its base
grade run passed its eleven checks at 8.695 ns with +1.448 ns. Runs r20 and
r21 give the same layout.
Run r22 timed a working layout of the memory test RTL with sign-off's
slack and electrical checks alone. Run r23 (commit 2de022a) ended SIGNOFF
FAIL with 29 checks passed, the rtl check failed on the memory test's
first-failure record, and run r25, the release run of 1.5 (commit
a8856c8), ended SIGNOFF PASS with 30 at 7.692 ns, and its base grade run passed its eleven checks at 8.695 ns with +1.406 ns.

"ovfl" counts global-route gcells over capacity. Hold is judged only after
the clock tree. Run r01 was made with the lane
count at 32 on the RTL that became commit a6816bb, whose only change is the
lane count.

Note (10): Started from commit 818a1fd and stopped after seven minutes,
before its layout was done, since the spare reach of r23 needed a new
layout (record of r23).

Note (11): The compact derivative (specification section 15), its second
layout, with the flow's own extraction at 7.692 ns (slow setup, fast hold);
the placed layout's global route left 6 gcells over capacity, the route
stage's 41.

Note (c): The compact derivative's whole sign-off at 7.692 ns. The same run
signed off the released block, whose layout and figures equal r27's.

Note (12): Development layouts of both levels on the strict peak finder and
the packed column flags, with sign-off's slack, electrical, corners and
clocks checks alone; the row gives the released block's figures, which the
release run r31 repeated on the same DEF. The compact derivative: +0.439
ns, hold +0.097 ns, 24 gcells, 2.577 mm2.

Note (d): Both levels' whole sign-off at 7.692 ns, each SIGNOFF PASS; the
row gives the released block's figures. The compact derivative: setup
+0.439 ns, hold +0.097 ns, route-stage overflow 24 gcells, 2.577 mm2.
