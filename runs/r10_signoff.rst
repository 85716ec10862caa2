.. ----------------------------------------------------------------------------
.. r10_signoff.rst          whole sign-off run of release 1.0, SIGNOFF PASS
.. ----------------------------------------------------------------------------

===================================================
r10 Whole sign-off run of release 1.0, passed
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit ad289df with an empty build folder and an
empty HOME, on 2026-12-23 from 11:47 to 12:17 UTC. The target builds the
hand-off views first, so the run rebuilt every level from the RTL to GDS
and the views, ran ``signoff run signoff/cachalote.toml --record`` (DRC the
longest check, 1,516 s) and then the project's own checks, in 30 minutes
in all. The command ended with SIGNOFF PASS, the outline goal among its
checks; every own check passed and each fault target failed as it must.
runs/signoff.csv holds the figures that it recorded. The RTL is the frozen
RTL of commit fd98110 with the one change after freeze that the README
lists (the reset synchronizer's bypass in the kit's mux cell).

The command's check lines, as it printed them (notes left out):

::

   signoff 1.6d: cachalote (block, ihp-sg13g2); logs in build/signoff/cachalote
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  bench        15 of 15 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  crossings    9 of 9 items passed, 156 s
   PASS  macros       7 of 7 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 195 s
   PASS  corners      12 of 12 items passed, 196 s
   PASS  slack        36 of 36 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  exceptions   3 of 3 items passed, 338 s
   PASS  constrained  19 of 19 items passed, 338 s
   PASS  clocks       22 of 22 items passed, 338 s
   PASS  sdc          22 of 22 items passed, 338 s
   PASS  routing      6 of 6 items passed, 385 s
   PASS  power        5 of 5 items passed, 413 s
   PASS  lvs          10 of 10 items passed, 478 s
   PASS  ir           2 of 2 items passed, 529 s
   PASS  gatesim      20 of 20 items passed, 579 s
   PASS  rtl          7 of 7 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 790 s
   PASS  drc          3 of 3 items passed, 1516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cachalote: 30 passed; not applicable: frozen, levels, faults, record
   ...
   signoff: the command exited 0; own checks failed: none

The goals check read die_area_um2 = 4,340,101.5 um2 against the locked
bounds of 4,340,000 and 4,340,200, and the rebuilt check found the six
committed views equal to the ones that the run built. The command's notes
that bear on what was judged are these.

::

   rtl       not a full proof: 78 of 28898 compare points rest on 20000
             random cycles (u_test_pipe.c_mean_new[27], ... and 75 more)
   mutants   93.333 % (at least 85), 28 of 30 caught (1 others proved
             equivalent); control 100 %, 20 of 20 caught
             survivor 0: rtl/peak_find.sv:58, survivor 20:
             rtl/test_pipe.sv:289
   coverage  29 points in constant functions, or in code that constants
             switch off, are not counted
   crossings mode shift only shifts scan chains, and was not searched;
             listed with a reason, and not verified: static/core_rst_n
   corners   IHP_rcx_patterns.rules is nominal only: max and min RC are
             its capacitance times 1.12 and 0.88
   power     activity comes from a run without cell delays, so glitch
             power is left out
   ir        static, with ideal supplies: VDD over its 51 pin shapes on
             TopMetal1; VSS over its 48 pin shapes on TopMetal1
   drc, lvs  black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist
   drc       density was not checked

The mutant at rtl/peak_find.sv line 987, which moved trigger records in
time and survived run r09, is caught: the stream checker now compares the
cycle of every record's first word with the model's. The two survivors are
the unreachable default arm of the peak finder (equivalent in effect) and
the negative saturation of the 1.024 s stack, which no bench run can reach
in its time (section "Run outside the regression" below).

Figures against r09
===================

Both runs are whole sign-off runs from a clean checkout. Clock insertion
and skew are from ``make clock_report`` on the routed database at the slow
corner, over every core_clk sink with the bank clock pins.

================================ ======================= =======================
figure                           r09 (commit 3cbdc4d)    r10 (commit ad289df)
================================ ======================= =======================
checks passed, not applicable    29, 5                   30, 4 (rebuilt passes)
setup slack, func slow           +1.059 ns               +1.057 ns
setup slack, func typ, fast      n/a in record           +2.998 ns, +3.439 ns
hold slack, func slow, typ       n/a in record           +0.359 ns, +0.204 ns
hold slack, worst                +0.116 ns (shift fast)  +0.121 ns (fast, both
                                                         modes)
core_clk insertion, skew         1.915 ns, 0.367 ns      1.922 ns, 0.536 ns
static IR drop VDD, VSS          0.259%                  0.256% (3.07 mV),
                                                         0.139% (1.66 mV)
power, workload, typical         54.8 mW                 54.9 mW (clock 13.5,
                                                         banks 3.8)
router, DRC, antenna violations  0, 0, 0                 0, 0, 0
lines, branches covered          98.4%, 97.0%            98.40%, 97.03%
mutants caught                   93.3% (control 95.0%)   93.3% (control 100%)
synthesized cells                43,492 without macros   43,391 without macros
placed cells                     54,946                  55,074
cell area, utilization           0.972 mm2, 58.2%        0.971 mm2, 58.2%
signal wire                      3.61 m                  3.62 m
die area (goal 4,340,000 to      4,340,101.5 um2         4,340,101.5 um2
4,340,200 um2)
bench fe_cycles_per_event        1.000                   1.000
bench report_latency_cycles      45,007                  45,007
================================ ======================= =======================

The cell count fell by 101 because the reset synchronizer's bypass is now
one kit cell in place of loose gates. The skew rose from 0.367 to 0.536 ns
(within 0.6 ns). Read on this run's database and sign-off's slow extraction
with the layout timer (late rising arrivals with the derate, from the clock
pin), the 1,024 registers of the mask ring behind their own clock gate
arrive at 1.493 to 1.708 ns (mean 1.691), the other 7,161 registers at
1.659 to 2.041 ns (mean 1.769) and the banks at 1.808 to 2.041 ns. The
gated branch is thus the earliest, and the rest spread over 0.38 ns. The
worst hold path of the closure report below starts at a mask ring register
and is met.

Timing paths
============

``make closure-paths`` (flow/closure_paths.tcl) timed the routed block on
sign-off's extracted parasitics at the slow and fast corners in each mode,
with the sign-off constraints, and wrote the reports into build/closure/.
The summaries are these (slack in ns; the func slow worst hold reads 0.350
there against sign-off's 0.359, the layout timer's small difference on the
same SPEF).

::

   === func slow
   worst     setup   1.057  sky1_0.u_macro.u_macro/A_DOUT[15]       sky1_0.rdata[15]$_DFF_PN0_/D
   worst     hold    0.350  hwdata[26]                              u_reg_bridge.held_wdata[26]$_DFFE_PP_/D
   bank_in   setup   4.079  u_peak_find.write_data[43]$_DFFE_PP_/Q  sky0_0.u_macro.u_macro/A_DIN[43]
   bank_in   hold    0.393  u_shadow_acc.bank_req[75]$_DFF_PN0_/Q   sg_a1.u_macro.u_macro/A_DIN[0]
   bank_out  setup   1.057  sky1_0.u_macro.u_macro/A_DOUT[15]       sky1_0.rdata[15]$_DFF_PN0_/D
   bank_out  hold    6.205  sky1_1.u_macro.u_macro/A_DOUT[32]       sky1_1.rdata[32]$_DFF_PN0_/D
   logic     setup   1.091  u_peak_find.centre_mean[16]$_DFFE_PP_/Q u_peak_find.result_nine[33]$_DFFE_PP_/D
   === func fast
   worst     setup   3.381  u_trg_out.trg_data[26]$_DFFE_PP_/Q      trg_data[26]
   worst     hold    0.121  u_mask_ring.ring[835]$_DFF_P_/Q         u_regfile.config_q[121]$_DFFE_PN0P_/SCD
   bank_in   hold    0.147  u_shadow_acc.bank_req[175]$_DFF_PN0_/Q  sg_b0.u_macro.u_macro/A_DIN[25]
   bank_out  setup   5.709  sg_b0.u_macro.u_macro/A_DOUT[63]        sg_b0.rdata[63]$_DFF_PN0_/D
   bank_out  hold    2.256  sky1_1.u_macro.u_macro/A_DOUT[32]       sky1_1.rdata[32]$_DFF_PN0_/D
   === shift slow
   worst     setup  25.209  evt_valid                               u_evt_fifo.word[12][18]$_DFFE_PP_/D
   worst     hold    0.350  hwdata[26]                              u_reg_bridge.held_wdata[26]$_DFFE_PP_/D
   scan_in   hold    0.586  scan_in[3]                              u_peak_find.last_sum[0][28]$_DFFE_PP_/SCD
   scan_out  hold    0.820  u_peak_find.even_row[1]$_DFFE_PN0P_/Q   scan_out[2]
   === shift fast
   worst     setup  26.765  evt_valid                               u_evt_fifo.evt_ready$_DFF_PN0_/D
   worst     hold    0.121  u_mask_ring.ring[835]$_DFF_P_/Q         u_regfile.config_q[121]$_DFFE_PN0P_/SCD
   scan_in   setup  28.214  scan_in[7]                              u_ahb_slave.hrdata[16]$_DFFE_PN0P_/SCD
   scan_in   hold    0.172  scan_in[0]                              sky2_0.rdata[0]$_DFF_PN0_/SCD
   scan_out  hold    0.268  u_peak_find.even_row[1]$_DFFE_PN0P_/Q   scan_out[2]

Worst setup, func slow: the read of bank sky1_0
-----------------------------------------------

::

   clock core_clk (rise edge)                     0.000
   clock network delay (propagated)               2.041
   sky1_0.u_macro.u_macro/A_CLK                   2.041
   sky1_0.u_macro.u_macro/A_DOUT[15]     6.798    8.839
   sky1_0.rdata[15]$_DFF_PN0_/D          0.000    8.839   data arrival
   clock core_clk (rise edge)                     8.695
   clock network delay (propagated)               1.636   10.331
   clock uncertainty                             -0.261   10.070
   clock reconvergence pessimism                  0.137   10.207
   library setup time                            -0.311    9.896   required
   slack (MET)                                    1.057

The bank's clock-to-output of 6.798 ns at the slow corner is 78% of the
period, and its capture register sits beside the bank's pins with no logic
between. The bank clock arrives 0.405 ns after the capture register's,
since the bank pin is the latest core_clk sink (2.041 ns).

Worst logic setup, func slow: the peak finder's 3x3 sum
-------------------------------------------------------

u_peak_find.centre_mean[16] to u_peak_find.result_nine[33], slack +1.091
ns: launch clock 1.747 ns, 42 cells of the 3x3 excess sum and compare
(a21o, a21oi, o21ai and nand2 stages of 0.08 to 0.33 ns each), arrival
8.920 ns, capture clock 1.778 ns, uncertainty 0.261 ns, reconvergence
0.122 ns, setup 0.322 ns. No path of the test pipe is worse than this one,
so its mean update has more than 1.091 ns in this run.

Worst hold, func and shift fast
-------------------------------

u_mask_ring.ring[835] to u_regfile.config_q[121]/SCD, slack +0.121 ns: a
scan connection with no cell between (Q 0.158 ns, wire 0.002 ns), launch
clock 0.712 ns (the early mask ring branch), capture clock 0.812 ns,
uncertainty 0.050 ns, reconvergence -0.016 ns, hold 0.096 ns. This is the
path that the early mask ring branch sets: the ECO stage repaired the
block's hold to 0.1 ns on its own extraction.

The next speed grade
--------------------

With the 3% uncertainty scaling with the period and every delay as in this
run, the bank read of sky1_0 reaches zero slack at 0.97 P = 7.377 ns, that
is P = 7.61 ns (131 MHz), and the peak finder's sum at 0.97 P = 7.342 ns,
P = 7.57 ns (132 MHz). The bank read path limits the next speed grade, by
1.09 ns of period against the 8.695 ns of 115 MHz, and the peak finder's
logic follows 36 ps behind it. A faster grade needs the bank clock earlier
than its capture registers (up to 0.4 ns is lost to the late bank clock
today) or a second cycle for the read, and a pipelined 3x3 sum.

Port paths against their budgets
--------------------------------

The port budgets (specification section 5) are set as input and output
delays from the mean clock arrival; a positive slack is margin inside the
block beyond its budget. Slack in ns.

=========== ========== ============ ============ ============
interface   budget     setup, slow  hold, slow   hold, fast
=========== ========== ============ ============ ============
evt in      11 ns      10.659       0.502        0.147
evt out     10 ns      12.147       1.706        0.563
AHB in      10 ns      6.605        0.350        0.123
AHB out     9 ns       9.639        0.414        0.138
trg in      3.9 ns     2.174        0.606        0.202
trg out     4.3 ns     2.092        1.095        0.372
scan in     10 ns      27.180 (1)   0.586 (1)    0.172 (1)
scan out    10 ns      26.826 (1)   0.820 (1)    0.268 (1)
bank in     (internal) 4.079        0.393        0.147
bank out    (internal) 1.057        6.205        2.256
=========== ========== ============ ============ ============

(1) Shift mode, 25 MHz.

The worst port path is the trigger output: u_trg_out.trg_data[26] to the
trg_data[26] pin, 2.092 ns inside its 4.3 ns budget at the slow corner.

ECO stage
=========

The ECO stage (flow/eco.tcl) read the routed database, timed it on the
router's extraction at the sign-off corners, repaired hold to a 0.1 ns
margin, let the router take the changed nets again, and wrote this report
(build/pnr/reports/eco.rpt, shortened).

::

   eco on route.odb, margins hold 0.1 ns and setup 0.1 ns
   before
     hold   slow        worst   0.167 ns against 0.100
     hold   fast        worst   0.037 ns against 0.100
     hold   shift_fast  worst   0.036 ns against 0.100
     setup  slow        worst   0.991 ns against 0.100
     slew 0, capacitance 0, fanout 0 pins over their limit
   repair: hold to 0.1 ns
   changed: 1296 cells added, 215 resized, 0 removed, 2693 nets rerouted
     added sg13g2_buf_1 1277, sg13g2_dlygate4sd1_1 4, sd2_1 8, sd3_1 3,
     sg13g2_buf_2 4
   after
     hold   slow        worst   0.351 ns against 0.100
     hold   fast        worst   0.123 ns against 0.100
     hold   shift_fast  worst   0.123 ns against 0.100
     setup  slow        worst   0.991 ns against 0.100
     slew 0, capacitance 0, fanout 0 pins over their limit
   nothing misses after the repair

Sign-off then read +0.121 ns of hold and +1.057 ns of setup on its own
extraction, 2 ps and 66 ps from the stage's figures. ``make eco-proof`` ran
the stage on a copy with a planted 0.2 ns hold margin: it added 7,780
cells, resized 474, rerouted 15,888 nets, and its check then passed.
``make eco-proof-fault`` ran the check on the copy with the stage skipped:
it failed on hold (0.037 ns against 0.200 at the fast corner).

Own checks
==========

=========================== ==============================================
check                       result
=========================== ==============================================
latency                     64 port lines, 374,624 cycles, every access as
                            specified
latency-fault               fails on both faults
stream-time-fault           fails: a record offered 11,576 cycles after
                            close, the faulty model expects 11,577
scan-shift                  SCAN PASS, eight chains (1364 x 5, 1365, 388,
                            99 flops)
scan-shift-fault            fails on chains 3 and 6 alone
xcheck (RTL, netlist)       five runs each pass (together, core, fe, ahb,
                            frame)
xcheck-fault                fails with trg_valid and trg_last unknown
equiv-final                 placed equal to the RTL (scan_en 0), routed
                            equal to placed, both EQUIVALENT, exit 0
equiv-final-fault           fails on one changed gate
clock_report                1.922 ns at most 3.0, 0.536 ns within 0.6
clock_report_fault          fails on a 50 ps skew limit
floorplan-check             every item passes
check_floorplan_fault       fails on the rotated bank
eco-proof                   the planted 0.2 ns hold miss is repaired
eco-proof-fault             fails on hold with the stage skipped
handoff-check               HANDOFF CHECK PASS: model within 2.5 ps of the
                            flat block at every corner and interface, LEF
                            size and 181 pins equal the DEF, 55,084
                            instances link to the kit's CDL and the bank
handoff-check-fault         fails on the removed evt_valid arc and on the
                            moved trg_ready pin
closure-paths               reports written (section above)
=========================== ==============================================

Release views
=============

``make handoff`` (run by ``make signoff`` ahead of the command) wrote these
views; build/handoff/SHA256SUMS gives them as below. The LEF, Liberty and
SDC files equal the committed ones in views/.

================================== ========== ================================================================
file                               bytes      sha256
================================== ========== ================================================================
cachalote.gds                      69,848,424 ec861455e682c124ec59e1e02e531a304dc49fbf6424c3893724687fb28c9999
cachalote.v                        9,173,000  0d7eaa5fa196abb9e8f9db85821f3edab2be22dd63aed4f18d5e7effc2ae9c50
cachalote_pg.v                     10,825,852 609e020bb235b709d68fcd859c2ec82399b32be82ef31e4cc613328c152813da
cachalote_slow_1p08V_125C.spef     61,854,183 4bb96ef6d028c22747adc3b0694c0a23a3a0c2deef7e5d9db02fc488a7e93cd5
cachalote_typ_1p20V_25C.spef       61,854,180 3a84453b0b8efbc2373d2abfb1bc5b3c8b099cf993c73cc0761c4bb9515dc81a
cachalote_fast_1p32V_m40C.spef     61,854,183 cd944f3752e32c1986b13709538c8761d0b923c1bd5713b557e0cb60de1bfa0b
cachalote.lef                      67,074     df41f408aa443a7ddf28b44147fe474657ab2fed15bf366816a953ef94d961bc
cachalote_slow_1p08V_125C.lib      531,916    cd7d970dd82660670cc0f93b26b1d2e9d468ae1d77ff81cfbb8747b6d863f86c
cachalote_typ_1p20V_25C.lib        535,450    434aa2c273a6b53444e4717fa31af7aff234209ce5588c60413cc71457dc9f60
cachalote_fast_1p32V_m40C.lib      531,817    8c516fd094a4e0a5020d5ddf77f4b9df3ff792ea0c5a57d17cfd0a03e6891c1d
cachalote_func.sdc                 6,394      08c91fec984766dda161441aa2a3b2d760b18ecac58595903a776530e005de3b
cachalote_shift.sdc                6,108      99a41353424544173068f1d154005c927d190ce943c58093953693d2df78644e
================================== ========== ================================================================

Run outside the regression
==========================

The negative floor of the 1.024 s stack (the survivor at rtl/test_pipe.sv
line 289) lies beyond the bench's time: a window holds at most about
182,000 events at one event per fe_clk cycle, so a sky pixel needs 369
windows of 524,288 cycles to reach -2^26. ``make bench-floor`` runs the
bench's floor test over 371 such windows; it is not part of ``make
signoff``. It ran on 2026-12-23 from commit abe45cd, whose RTL and bench
equal those of ad289df, with the run built by Verilator (the simulator of
the other runs ran out of its own heap on it, tools/README.rst section 2.5).

::

   NOTE  11327.700 ns [floor] sky pixel 44 driven down over 371 windows
   NOTE  1694311627.700 ns [floor] first frame with a saturated stack: 368 of 371
   NOTE  1694312627.700 ns [floor] 371 frame records, 125 trigger records,
         0 exports, 0 aborts, 67741285 events, 57 AHB transfers
   NOTE  1694312627.700 ns [floor] 496 records offered in the cycle the model gives
   BENCH PASS
   (745 s of simulation, 1,040 MB, 16 minutes with the build)

Every frame record was compared with the model, the stack of pixel 44
ended at -2^26, and frames 369 and 370 showed the saturation held.
``make bench-floor-fault`` ran the same test on a test pipe whose negative
saturation gives -1; it failed as it must:

::

   ERROR 1687308330.064 ns [floor] frame 369 status: expected 0x00000048 (free 0x00000000), seen 0x00000040
   ERROR 1691875469.264 ns [floor] frame 370 status: expected 0x000001c8 (free 0x00000000), seen 0x000001c0
   BENCH FAIL

The mutant stays a survivor of sign-off's mutation check, whose bench runs
cannot reach the floor; this run is what covers it.

What was not checked
====================

The banks are black boxes to DRC and LVS, and the DRC deck's density rules
were not run. The IR drop is static, fed at every TopMetal1 pin shape, with
no package. Power comes from a run without cell delays. The rtl check
leaves 78 compare points to its random cycles. Sign-off's crossing check
did not search shift mode and took core_rst_n's listed crossing on its
reason. The scan shift is a zero-delay simulation of function, shift
timing rests on sign-off's slack in shift mode, and the capture cycle is
neither timed nor simulated. No chip-level route over the block's LEF was
tried.

Beside sign-off's antenna check, the stricter copy of the kit's antenna deck
that run r09 used (made at run time outside the project; it excuses a net
only for a protection diode of over 0.16 um2 on it and otherwise holds every
gate to the limit without a diode) ran with KLayout on this run's merged
GDS (build/handoff/cachalote.gds, 10 minutes). Its report holds no item in
any of its 31 rules (Ant.a to Ant.i).
