.. ----------------------------------------------------------------------------
.. r21_signoff.rst          whole sign-off run of release 1.4, SIGNOFF PASS
.. ----------------------------------------------------------------------------

===================================================
r21 Whole sign-off run of release 1.4, passed
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit aae0769, in a folder beside the lock files, with an empty
build folder and an empty HOME, on 2026-12-24 from 09:24 to 10:36 UTC. The
target built the hand-off views first, so the run rebuilt every level from
the RTL to GDS and the views at the 130 MHz grade, ran ``signoff run
signoff/cachalote.toml --record`` (DRC the longest check), then the base
grade's run ``make signoff-base`` on the same routed block, and then the
project's own checks. The command ended with SIGNOFF PASS: 30 checks passed
in func, shift and capture at the slow, typical and fast corners, with the
core clock at 7.692 ns, the lock of the testbench and limits, the outline
goal and the nine rebuilt views among them. The base grade passed its
eleven checks at 8.695 ns, every own check passed and each fault target
failed as it must. runs/signoff.csv holds the figures that it recorded.
``make metal-eco-proof SIGNOFF_CORES=4`` ran in the same checkout from 10:35
UTC, once the layout was built (section "Rehearsal" below).

The RTL is that of release 1.1 (commit 252fe7c). Synthesis and layout read
the constraints at the fast grade, and the bank clock pins are balanced
0.3 ns ahead of the latest register group (specification section 13). The
bench runs at design.json's 8.695 ns, and the power workload at 7.692 ns
(specification section 13.7, run r20).

The command's check lines, as it printed them (notes left out):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  crossings    11 of 11 items passed, 260 s
   PASS  grid         7 of 7 items passed, 515 s
   PASS  placement    3 of 3 items passed, 577 s
   PASS  parasitics   3 of 3 items passed, 599 s
   PASS  electrical   28 of 28 items passed, 600 s
   PASS  slack        51 of 51 items passed, 604 s
   PASS  corners      15 of 15 items passed, 604 s
   PASS  coverage     3 of 3 items passed, 683 s
   PASS  macros       7 of 7 items passed, 700 s
   PASS  routing      6 of 6 items passed, 718 s
   PASS  bench        15 of 15 items passed, 725 s
   PASS  power        5 of 5 items passed, 769 s
   PASS  constrained  26 of 26 items passed, 989 s
   PASS  clocks       33 of 33 items passed, 990 s
   PASS  exceptions   3 of 3 items passed, 990 s
   PASS  sdc          31 of 31 items passed, 990 s
   PASS  lvs          10 of 10 items passed, 1028 s
   PASS  gatesim      20 of 20 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  rtl          7 of 7 items passed, 1205 s
   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 2437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The base grade (``make signoff-base``, signoff/cachalote_base.toml, the
constraints at grade 115 and design.json's copy at 8.695 ns):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   28 of 28 items passed, 167 s
   PASS  corners      15 of 15 items passed, 168 s
   PASS  slack        51 of 51 items passed, 168 s
   PASS  power        5 of 5 items passed, 193 s
   PASS  exceptions   3 of 3 items passed, 281 s
   PASS  clocks       33 of 33 items passed, 281 s
   PASS  constrained  26 of 26 items passed, 281 s
   PASS  sdc          31 of 31 items passed, 281 s
   PASS  ir           2 of 2 items passed, 308 s
   figures: power_mw=27.987 period_ns=8.695 setup_slack_ns=1.4479 hold_slack_ns=0.10055 timed_endpoints=66154 exceptions=13 excepted_endpoints=534 max_delays_ns=8.695
   SIGNOFF PARTIAL cachalote_base (not signed off): 11 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, rebuilt, levels, goals, faults, record

The verdict of the base grade's run is PARTIAL by design, since it runs
only the timing, power and IR checks; all eleven passed. The project's own
checks ended with:

::

   signoff: the command exited 0; base grade and own checks failed: none

Against release 1.3
===================

The table compares r21 with r18, the whole sign-off of release 1.3, on the
same RTL. Slacks are sign-off's, on its extraction; r18 was timed at
8.695 ns and r21 at 7.692 ns, with the same 0.261 ns of setup uncertainty.

=================================== ============= =============
figure                              r18           r21
=================================== ============= =============
core clock period (ns)              8.695         7.692
synthesized cells, without banks    39,974        40,422
placed cells                        53,769        53,431
cell area (um2)                     1,006,065     1,005,932
utilization                         59.0%         59.0%
cells added by the ECO stage        205           135
  of them on scan data only         13            3
  on register data                  166           101
  at bank inputs                    17            20
clock tree stage's hold cells       542           341
scan links across clock branches    150           147
scan link length (mm)               263.6         277.7
wire (m)                            3.78          3.82
global-route overflow (gcells)      6             3
setup endpoints under 0.1 ns        0             0
power, workload at 130 MHz (mW)     not run       30.73
power, workload at 115 MHz (mW)     27.40         27.99
setup, func slow (ns)               +1.097        +0.445
setup, func typical (ns)            +2.840        +1.789
setup, func fast (ns)               +3.364        +2.333
setup at 115 MHz, func slow (ns)    +1.097        +1.448
hold, func fast (ns)                +0.101        +0.101
hold, func typical (ns)             +0.177        +0.178
hold, func slow (ns)                +0.310        +0.308
setup, shift slow (ns)              +24.806       +24.919
hold, shift fast (ns)               +0.101        +0.101
setup, capture slow (ns)            +22.189       +21.926
setup, capture typical (ns)         +24.774       +24.629
setup, capture fast (ns)            +26.225       +26.138
hold, capture fast (ns)             +0.101        +0.101
insertion, own script (ns)          2.437         2.546
skew, own script (ns)               0.265         0.544
IR drop VDD / VSS at 130 MHz        not run       0.264/0.223%
IR drop VDD / VSS at 115 MHz        0.189/0.186%  0.235/0.198%
=================================== ============= =============

The 115 MHz figures of r21 come from the base grade's run. Setup endpoints
under 0.1 ns count at the slow corner in func at each run's own period
(``make closure-paths``); r18 timed at 7.692 ns had 60 (run r19). The clock
tree stage's hold cells are the two hold repairs of that stage (8 and 333).
The scan links across clock branches join different clock gates or a gated
and an ungated branch (``make hold_cells``); the scan link length is the
clock tree stage's report. The skew grew by the lead: the banks are now the
earliest sinks (2.103 to 2.233 ns at the slow corner, the registers 2.437
to 2.682 ns, ``make closure-paths``).

Bank clock lead
===============

``make clock_report`` on the routed block:

::

   ok    insertion delay 2.546 ns is at most 3.000 ns
   ok    skew 0.544 ns is within 0.600 ns
   ok    bank sg_a0 leads its 64 capture flops by 0.307 ns, at least 0.100 ns
   ok    bank sg_a1 leads its 64 capture flops by 0.343 ns, at least 0.100 ns
   ok    bank sg_b0 leads its 64 capture flops by 0.383 ns, at least 0.100 ns
   ok    bank sg_b1 leads its 64 capture flops by 0.347 ns, at least 0.100 ns
   ok    bank sky0_0 leads its 64 capture flops by 0.367 ns, at least 0.100 ns
   ok    bank sky0_1 leads its 64 capture flops by 0.287 ns, at least 0.100 ns
   ok    bank sky1_0 leads its 64 capture flops by 0.386 ns, at least 0.100 ns
   ok    bank sky1_1 leads its 64 capture flops by 0.380 ns, at least 0.100 ns
   ok    bank sky2_0 leads its 64 capture flops by 0.472 ns, at least 0.100 ns
   ok    bank sky2_1 leads its 64 capture flops by 0.249 ns, at least 0.100 ns

The bank with the smallest lead, sky2_1, holds the ten worst setup
endpoints.

Paths
=====

The ten worst setup endpoints at 130 MHz, func, slow corner, with their
class (``make closure-paths``):

::

     0.444  bank_read      sky2_1.u_macro.u_macro/A_DOUT[17]        sky2_1.rdata[17]$_DFF_PN0_/D
     0.444  bank_read      sky2_1.u_macro.u_macro/A_DOUT[27]        sky2_1.rdata[27]$_DFF_PN0_/D
     0.446  bank_read      sky2_1.u_macro.u_macro/A_DOUT[19]        sky2_1.rdata[19]$_DFF_PN0_/D
     0.446  bank_read      sky2_1.u_macro.u_macro/A_DOUT[33]        sky2_1.rdata[33]$_DFF_PN0_/D
     0.447  bank_read      sky2_1.u_macro.u_macro/A_DOUT[15]        sky2_1.rdata[15]$_DFF_PN0_/D
     0.447  bank_read      sky2_1.u_macro.u_macro/A_DOUT[21]        sky2_1.rdata[21]$_DFF_PN0_/D
     0.447  bank_read      sky2_1.u_macro.u_macro/A_DOUT[41]        sky2_1.rdata[41]$_DFF_PN0_/D
     0.447  bank_read      sky2_1.u_macro.u_macro/A_DOUT[59]        sky2_1.rdata[59]$_DFF_PN0_/D
     0.447  bank_read      sky2_1.u_macro.u_macro/A_DOUT[23]        sky2_1.rdata[23]$_DFF_PN0_/D
     0.447  bank_read      sky2_1.u_macro.u_macro/A_DOUT[9]         sky2_1.rdata[9]$_DFF_PN0_/D

The worst of each class, func, slow corner unless marked, with the names
shortened:

::

   bank_out     setup   0.444  sky2_1 A_DOUT[17] into its capture flop
   logic        setup   0.456  sky2_0.rdata[1] to u_peak_find.block_sum[30]
   u_test_pipe  setup   0.493  g_stage[3].timescale[0] to e_variance_new[42]
   u_corr_ctrl  setup   0.558  cast_first[1] to g_lane[8].u_lane.acc[28]
   trg_out      setup   0.721  u_trg_out.trg_data[0] to trg_data[0]
   u_shadow_acc setup   0.913  u_evt_fifo.read_bin[1] to dropped_total[23]
   gate_en      setup   1.147  trg_ready into u_trg_out.u_skid_gate
   trg_in       setup   1.147  trg_ready into u_trg_out.u_skid_gate
   bank_in      setup   2.888  u_peak_find.write_data[61] into sky2_0 A_DIN[61]
   worst        hold    0.100  u_test_pipe.g_excess[21] to d_mean_magnitude[4] (fast)

The worst slack of scan_en in capture:

=============================== ============== =============
end                             setup, slow    hold, fast
=============================== ============== =============
scan enable pin of a flop       +22.132 ns     +0.352 ns
test enable of a clock gate     +21.920 ns     +0.819 ns
=============================== ============== =============

The synchronizers into core_clk keep 6.20 ns (core reset) to 6.75 ns on
their first link at the slow corner, and the four-stage ones 19.88 to
20.22 ns over their three links; those into fe_clk and ahb_clk keep 23.5 and
18.7 ns on the first link.

ECO cells and the capture test
==============================

``make hold_cells``:

::

   Cells that the ECO stage added to route.odb: 135 (32 resized)
        101  flop data
         16  bank A_DIN
          4  bank A_ADDR
          4  logic sg13g2_buf_1/A
          3  logic sg13g2_inv_1/A
          3  flop scan data
          2  logic sg13g2_inv_2/A
          2  logic sg13g2_buf_2/A
   scan links that new cells reach, by the clocks of their two ends
          2  different gates
          1  from no register

The head of ``make scan-capture`` on the routed netlist:

::

   clock        compared    changed mismatches     masked   unknowns
   core_clk       268288      55676          0       9536          0
   fe_clk         277824        629          0          0          0
   ahb_clk        277824        244          0          0          0
   compared bits 823936, mismatches 0, unknowns 0, masked 9536
   masked share 1.14% of 833472 bits
   SCAN CAPTURE PASS

``make scan-shift`` passed all eight chains. The spare report gave 114
groups, 2.77% of the placed cells, every register within 149.9 um of a
complete group, and ``make gating_report`` 96.9% of the registers behind a
clock gate. ``make metal-eco-read-fault`` stopped on its join to A_DOUT[62]
of sg_b0, as it must.

Rehearsal
=========

``make metal-eco-proof`` patched a copy of the routed database with
eco/error_flag/metal.patch and ran sign-off with
signoff/metal_eco_proof.toml, from 10:35 UTC in the same checkout:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  frozen       3 of 3 items passed, 248 s
   PASS  parasitics   3 of 3 items passed, 513 s
   PASS  electrical   28 of 28 items passed, 516 s
   PASS  corners      15 of 15 items passed, 541 s
   PASS  slack        51 of 51 items passed, 542 s
   PASS  routing      6 of 6 items passed, 558 s
   PASS  clocks       33 of 33 items passed, 773 s
   PASS  lvs          10 of 10 items passed, 1537 s
   PASS  rtl          7 of 7 items passed, 1661 s
   PASS  drc          3 of 3 items passed, 2749 s
   SIGNOFF PARTIAL metal_eco_proof (not signed off): 14 passed; not run: design, bench, coverage, mutants, gatesim, size, structure, crossings, macros, grid, power, ir, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The frozen check found base layers, pins and outline unchanged, with cells
added, removed, resized and moved 0 and 13 nets rerouted (14 in r18). The
patch took five spares of groups 101 and 90, and the flag's clock joined a
ahb_clk leaf with room (4 sinks), so the leaf rule of case D3 did
not act. The clock script passed on the patched block with 2.546 ns of
insertion and 0.544 ns of skew. The rtl check left 254 of 28,931 compare
points to its random cycles (70 in r18). The verdict is PARTIAL by design,
since the rehearsal runs the checks that bear on a metal-only change. The
bench was not run on the changed RTL.

Views
=====

``make handoff-check`` passed, with the capture model of scan_en within
0.7 ps of the flat block at every corner and the standalone SDC of func at
130 MHz within 0.059 ns of the layout's constraints (trigger setup). The
functional SDC of the 115 MHz grade differs from the 130 MHz one only in the
core period and the crossing bounds. The layout picture is doc/layout.png.
The views' sums:

::

   file                                      bytes  sha256
   cachalote.gds                          68670202  df17889938449389273245f60b9a30029597acb2bf6cfa37b54e606d9ed3e0a5
   cachalote.lef                             65545  a62215facd99a60a954bf2d486dae1ee09d6115ffbd8408390f3752cbfeeea84
   cachalote.v                             9129196  6bb7feb8008e1e1d1c73b7de05c3a48f8074aee074078efa8dd88cdf3b142b58
   cachalote_capture.sdc                      6363  37a03586866ed424a289986eb73fce4cf5f2a3462d9ceee700550b6d23a83119
   cachalote_fast_1p32V_m40C.lib            547234  7a9a3ed44f3709e806ef1b265abf1f004c7b29a9ea3acb9a807de049189b20d2
   cachalote_fast_1p32V_m40C.spef         60825440  dd2421f06bea3e5da0f8fe964d2728e55a4f867a72d5d14ea28efcc84177a8dc
   cachalote_func.sdc                         6440  03f2c908d9fe718cf7802b155abdecc943496bbcfed1724e9d181fb385334623
   cachalote_func_115.sdc                     6440  34886f56bb59bce58abb14d0efb111f3484d3eace4d5c7c46ded6c397e0bf2c8
   cachalote_pg.v                         10732758  5522cf1cecbe2b17d218d3bfda3f67a1e6b4dc4e20799be635f00e0e7f9a9625
   cachalote_scan_chains.txt                393518  db8b0db7b511e877a6b7af02d22b41b760456e2c97dc4bf2f22932202ca276f5
   cachalote_shift.sdc                        6176  b99e478ac74f7d2f329c511d3fb7cf2639620b0b25dac26c42cf9e963e125316
   cachalote_slow_1p08V_125C.lib            545788  4d77c9a600401cc1ed012f67541010d9c64e83edb82da4237f83c36f8e8a8012
   cachalote_slow_1p08V_125C.spef         60825440  5a6349195413f0618d07612ffaf84e45396b64c6a6e3218a21b502ccc109b6d4
   cachalote_typ_1p20V_25C.lib              546867  55d362c53bf7be14e783363739d61f42c89bf2ff8b31bef8cdae2d229dfd38ba
   cachalote_typ_1p20V_25C.spef           60825437  86ae4269d622239f408e6cc905a90ab8e7c921d0e4768e5e4e4a4a7cd8fda150
