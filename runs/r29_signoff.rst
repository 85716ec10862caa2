.. ----------------------------------------------------------------------------
.. r29_signoff.rst          whole sign-off run of release 1.7, both levels
.. ----------------------------------------------------------------------------

===================================================
r29 Whole sign-off run of release 1.7
===================================================

``make signoff SIGNOFF_CORES=5 PROOF_CORES=2 SIGNOFF_FLAGS=--record`` ran
from a clean checkout of commit fa87f94, in a folder beside the lock files,
with an empty build folder and an empty HOME, on 2026-12-25 from 04:27 UTC
to 06:52 UTC. The target ran its two levels side by side, the released
block in build/ and the compact derivative in build/compact/, each with
``make signoff-level``: every stage from the RTL to GDS and the hand-off
views, the rehearsal's copies, then the level's sign-off command beside its
own checks and its rehearsal's sign-off, and after the command the base
grade's run and the two closure path reports.

Both commands ended with SIGNOFF PASS, 30 checks each in func, shift and
capture at the slow, typical and fast corners at 7.692 ns, with the bench
at 7.692 ns: ``cachalote`` with its die-area goal, ``cachalote_compact``
with the locked ceiling of 3,900,000 um2 (3,896,447 um2). Both base grades
passed their 13 checks at 8.695 ns. Every own check of both levels passed
and each fault target failed as it must. The released block's rehearsal
passed its 14 checks. The derivative's rehearsal was stopped by the
kernel's out-of-memory killer after its routing check, so that level's
line ended with ``failed: metal-eco-proof``; its sign-off was run again
alone on the same build and passed its 14 checks (section Rehearsal).
runs/signoff.csv now holds the figures of both levels.

The RTL is release 1.5's (commit 7f1b0d1), and the released block's layout
is release 1.6's: its routed DEF, netlist and GDS built in this run equal
those that r27 built from commit 0ef025f (``make released-unchanged``).

Sums of the layouts
===================

The sha256 of the routed DEF, netlist and GDS of each build, as
``sha256sum`` printed them:

::

   run r27, commit 0ef025f, released block (runs/r27_layout.sha256)
   26110ca8f22b593283e46d481998e5fd26c21789de37af149daa34acbf955ea6  final.def
   6ae59c2adbeb194ad6b3ddc8680482422a784ae403c1df3741f2f913cb7ddc63  final.v
   c4c89b7fcca43ac7a33b597e04de1e78dfc6215778831597bbe33f550d41a437  final.gds

   run r29, commit fa87f94, released block (build/pnr/)
   26110ca8f22b593283e46d481998e5fd26c21789de37af149daa34acbf955ea6  final.def
   6ae59c2adbeb194ad6b3ddc8680482422a784ae403c1df3741f2f913cb7ddc63  final.v
   c4c89b7fcca43ac7a33b597e04de1e78dfc6215778831597bbe33f550d41a437  final.gds

   run r29, commit fa87f94, compact derivative (build/compact/pnr/)
   3278d7b18fbf8cfb991b320e296c14190cfab3bf1b931f040dfa77057b3f4ae9  final.def
   fdee33622751498acc6bae08b95f5e30874c949ceeb1d90912a5f904f0c8282d  final.v
   ce83b2a027d3cbcd5fa1fb6796dfdeef031a391e67f62f62020c69b281e89f85  final.gds

The released block's sign-off therefore judged r27's layout again, and its
figures equal r27's to the last digit that the command prints (setup
+0.38454 ns, hold +0.10076 ns, power 31.803 mW). The derivative's DEF
equals that of its second layout in run r28.

Released block
==============

The command's check lines (notes left out):

::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  placement    3 of 3 items passed, 220 s
   PASS  crossings    11 of 11 items passed, 464 s
   PASS  grid         7 of 7 items passed, 498 s
   PASS  antenna      1 of 1 items passed, 550 s
   PASS  routing      6 of 6 items passed, 897 s
   PASS  equiv        6 of 6 items passed, 988 s
   PASS  coverage     3 of 3 items passed, 1092 s
   PASS  power        5 of 5 items passed, 1186 s
   PASS  macros       7 of 7 items passed, 1286 s
   PASS  lvs          10 of 10 items passed, 1440 s
   PASS  parasitics   3 of 3 items passed, 1459 s
   PASS  electrical   28 of 28 items passed, 1459 s
   PASS  slack        51 of 51 items passed, 1462 s
   PASS  corners      15 of 15 items passed, 1463 s
   PASS  bench        16 of 16 items passed, 1846 s
   PASS  ir           2 of 2 items passed, 1860 s
   PASS  rtl          7 of 7 items passed, 2440 s
   PASS  exceptions   3 of 3 items passed, 2555 s
   PASS  constrained  26 of 26 items passed, 2555 s
   PASS  clocks       33 of 33 items passed, 2556 s
   PASS  sdc          31 of 31 items passed, 2556 s
   PASS  gatesim      22 of 22 items passed, 3374 s
   PASS  mutants      2 of 2 items passed, 4296 s
   PASS  drc          3 of 3 items passed, 4359 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fe_cycles_per_event=1 bench_report_latency_cycles=45081 synth_cells=45115 die_area_um2=4.3401e+06 core_area_um2=4.2479e+06 cell_area_um2=1.0825e+06 wire_length_um=4.2209e+06 power_mw=31.803 period_ns=7.692 setup_slack_ns=0.38454 hold_slack_ns=0.10076 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=7.692
   SIGNOFF PASS cachalote: 30 passed; not applicable: frozen, levels, faults, record

The base grade (``make signoff-base``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  power        5 of 5 items passed, 592 s
   PASS  bench        16 of 16 items passed, 715 s
   PASS  parasitics   3 of 3 items passed, 798 s
   PASS  electrical   28 of 28 items passed, 798 s
   PASS  slack        51 of 51 items passed, 800 s
   PASS  corners      15 of 15 items passed, 800 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  gatesim      22 of 22 items passed, 1128 s
   PASS  exceptions   3 of 3 items passed, 1200 s
   PASS  constrained  26 of 26 items passed, 1201 s
   PASS  clocks       33 of 33 items passed, 1201 s
   PASS  sdc          31 of 31 items passed, 1201 s
   figures: bench_fe_cycles_per_event=1 bench_report_latency_cycles=45007 power_mw=28.943 period_ns=8.695 setup_slack_ns=1.3875 hold_slack_ns=0.10076 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=8.695
   SIGNOFF PARTIAL cachalote_base (not signed off): 13 passed; not run: design, coverage, mutants, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, rebuilt, levels, goals, faults, record

The level's own checks ended with:

::

   signoff: cachalote: the command exited 0; base grade and own checks failed: none

Compact derivative
==================

The command's check lines (notes left out):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  placement    3 of 3 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  grid         7 of 7 items passed, 462 s
   PASS  parasitics   3 of 3 items passed, 1306 s
   PASS  electrical   28 of 28 items passed, 1306 s
   PASS  corners      15 of 15 items passed, 1308 s
   PASS  slack        51 of 51 items passed, 1308 s
   PASS  macros       7 of 7 items passed, 1511 s
   PASS  lvs          10 of 10 items passed, 1652 s
   PASS  routing      6 of 6 items passed, 1898 s
   PASS  crossings    11 of 11 items passed, 2367 s
   PASS  exceptions   3 of 3 items passed, 2398 s
   PASS  clocks       33 of 33 items passed, 2399 s
   PASS  constrained  26 of 26 items passed, 2400 s
   PASS  sdc          31 of 31 items passed, 2400 s
   PASS  equiv        6 of 6 items passed, 2406 s
   PASS  power        5 of 5 items passed, 2518 s
   PASS  bench        16 of 16 items passed, 2661 s
   PASS  coverage     3 of 3 items passed, 2698 s
   PASS  gatesim      22 of 22 items passed, 3380 s
   PASS  ir           2 of 2 items passed, 3472 s
   PASS  drc          3 of 3 items passed, 3659 s
   PASS  rtl          7 of 7 items passed, 3834 s
   PASS  mutants      2 of 2 items passed, 4166 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fe_cycles_per_event=1 bench_report_latency_cycles=45081 synth_cells=45115 die_area_um2=3.8964e+06 core_area_um2=3.8078e+06 cell_area_um2=1.068e+06 wire_length_um=4.0861e+06 power_mw=30.219 period_ns=7.692 setup_slack_ns=0.43414 hold_slack_ns=0.10524 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=7.692
   SIGNOFF PASS cachalote_compact: 30 passed; not applicable: frozen, levels, faults, record

The base grade (``make signoff-base OUTLINE=compact``,
signoff/cachalote_compact_base.toml, the constraints at grade 115 and a
copy of design.json at 8.695 ns):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 469 s
   PASS  parasitics   3 of 3 items passed, 718 s
   PASS  electrical   28 of 28 items passed, 719 s
   PASS  corners      15 of 15 items passed, 720 s
   PASS  slack        51 of 51 items passed, 721 s
   PASS  power        5 of 5 items passed, 790 s
   PASS  gatesim      22 of 22 items passed, 1112 s
   PASS  clocks       33 of 33 items passed, 1130 s
   PASS  exceptions   3 of 3 items passed, 1130 s
   PASS  constrained  26 of 26 items passed, 1130 s
   PASS  sdc          31 of 31 items passed, 1131 s
   PASS  ir           2 of 2 items passed, 1204 s
   figures: bench_fe_cycles_per_event=1 bench_report_latency_cycles=45007 power_mw=27.521 period_ns=8.695 setup_slack_ns=1.4371 hold_slack_ns=0.10524 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=8.695
   SIGNOFF PARTIAL cachalote_compact_base (not signed off): 13 passed; not run: design, coverage, mutants, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, rebuilt, levels, goals, faults, record

Against the released block
==========================

The table compares the derivative with r27, the released block, whose
figures this run repeated. Slacks are sign-off's on its extraction at
7.692 ns unless the row says 115 MHz. Power by kind comes from
scripts/power_units.py on each run's power report.

=================================== ================= =================
figure                              r27 released      r29 compact
=================================== ================= =================
die (um)                            2,551.50x1,701.00 2,551.50x1,527.12
die area (um2)                      4,340,101         3,896,447
spine width between the halos (um)  921.76            921.76
spine density, final layout         64.3%             70.7%
synthesized cells, without banks    45,115            45,115
placed cells                        58,167 (1)        57,552 (1)
cell area (um2)                     1,082,490         1,068,030
utilization                         60.8%             67.5%
spare groups, share of placed cells 110, 2.46% (1)    106, 2.39% (1)
farthest register from its group    138.7 um          138.9 um
cells added by the ECO stage        92                162
  of them on scan data only         5                 4
global-route overflow, route stage  35                41
wire (m)                            4.22              4.09
setup endpoints under 0.1 ns        0                 0
setup, func slow (ns)               +0.385            +0.434
setup, func typical (ns)            +1.942            +2.022
setup, func fast (ns)               +2.407            +2.460
setup at 115 MHz, func slow (ns)    +1.388            +1.437
hold, worst of all modes (ns)       +0.101            +0.105
setup, shift slow (ns)              +24.786           +24.916
setup, capture slow (ns)            +21.672           +22.295
insertion, own script (ns)          2.634             2.499
skew, own script (ns)               0.516             0.510
bank leads (ns)                     0.225-0.420       0.253-0.416
power, workload at 130 MHz (mW)     31.80             30.22
  registers / clock tree / banks    13.09/7.77/3.61   13.12/7.35/3.61
  other cells                       6.94              5.74
power, workload at 115 MHz (mW)     28.94             27.52
IR drop VDD / VSS at 130 MHz        0.18/0.29%        0.28/0.16%
IR drop VDD / VSS at 115 MHz        0.17/0.25%        0.25/0.14%
registers behind a clock gate       97.0%             97.0%
coverage, lines / branches          98.61/96.31%      98.61/96.31%
mutants, all / control              86.7/90.0%        86.7/90.0%
scan capture bits compared          861,024           861,536
  masked                            10,176            9,664
power during the memory test        19.12 mW          17.56 mW
IR drop during the test VDD / VSS   0.54/0.68%        0.66/0.37%
free spares of each used kind in    1                 2
  reach of the rehearsal's anchor
=================================== ================= =================

Note (1): the spare stage's count of placed cells, before routing and the
ECO stage; r27's record gave 59,346 placed cells at the final layout.

The shorter channels took 3% off the wire, and the clock tree and the logic
outside the registers, the tree and the banks took 1.6 mW less.
The ECO stage added 70 cells more, mostly hold cells on register data of
``u_test_pipe``. The derivative's worst setup path is no longer the read of
``sky2_0``: two ``u_peak_find`` paths in the denser spine come first, 8 to
9 ps ahead of the bank reads. The worst points of both rails lie on the tree's arms at the
spine's edges in both layouts, and each stays under a tenth of the 3%
limit.

Paths
=====

The ten worst setup endpoints of the derivative at 130 MHz, func, slow
corner, with their class (``make closure-paths OUTLINE=compact``):

::

       0.433  u_peak_find    u_peak_find.vertical_nine[5]$_DFF_P_/Q   u_peak_find.g_row[1].value[34]$_DFF_P_/D
       0.439  u_peak_find    u_peak_find.word_column[0]$_DFF_PN0_/Q   u_peak_find.vertical_nine[33]$_DFF_P_/D
       0.442  bank_read      sky2_0.u_macro.u_macro/A_DOUT[57]        sky2_0.rdata[57]$_DFF_PN0_/D
       0.442  bank_read      sky2_0.u_macro.u_macro/A_DOUT[36]        sky2_0.rdata[36]$_DFF_PN0_/D
       0.442  bank_read      sky2_0.u_macro.u_macro/A_DOUT[59]        sky2_0.rdata[59]$_DFF_PN0_/D
       0.442  bank_read      sky2_0.u_macro.u_macro/A_DOUT[3]         sky2_0.rdata[3]$_DFF_PN0_/D
       0.443  bank_read      sky2_0.u_macro.u_macro/A_DOUT[53]        sky2_0.rdata[53]$_DFF_PN0_/D
       0.443  bank_read      sky2_0.u_macro.u_macro/A_DOUT[61]        sky2_0.rdata[61]$_DFF_PN0_/D
       0.444  bank_read      sky2_0.u_macro.u_macro/A_DOUT[55]        sky2_0.rdata[55]$_DFF_PN0_/D
       0.444  bank_read      sky2_0.u_macro.u_macro/A_DOUT[11]        sky2_0.rdata[11]$_DFF_PN0_/D

``make clock_report OUTLINE=compact``:

::

   ok    insertion delay 2.499 ns is at most 3.000 ns
   ok    skew 0.510 ns is within 0.600 ns
   ok    bank sg_a0 leads its 64 capture flops by 0.304 ns, at least 0.100 ns
   ok    bank sg_a1 leads its 64 capture flops by 0.366 ns, at least 0.100 ns
   ok    bank sg_b0 leads its 64 capture flops by 0.330 ns, at least 0.100 ns
   ok    bank sg_b1 leads its 64 capture flops by 0.283 ns, at least 0.100 ns
   ok    bank sky0_0 leads its 64 capture flops by 0.378 ns, at least 0.100 ns
   ok    bank sky0_1 leads its 64 capture flops by 0.306 ns, at least 0.100 ns
   ok    bank sky1_0 leads its 64 capture flops by 0.416 ns, at least 0.100 ns
   ok    bank sky1_1 leads its 64 capture flops by 0.374 ns, at least 0.100 ns
   ok    bank sky2_0 leads its 64 capture flops by 0.253 ns, at least 0.100 ns
   ok    bank sky2_1 leads its 64 capture flops by 0.269 ns, at least 0.100 ns

Rehearsal
=========

Each level's rehearsal builds its copies from the level's routed database
(``make metal-eco-proof-build``), and its sign-off runs beside the command
on ``PROOF_CORES``. The released block's, with
signoff/metal_eco_proof.toml:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 132 s
   PASS  antenna      1 of 1 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  frozen       3 of 3 items passed, 405 s
   PASS  routing      6 of 6 items passed, 1076 s
   PASS  lvs          10 of 10 items passed, 1534 s
   PASS  parasitics   3 of 3 items passed, 2186 s
   PASS  electrical   28 of 28 items passed, 2187 s
   PASS  slack        51 of 51 items passed, 2190 s
   PASS  corners      15 of 15 items passed, 2191 s
   PASS  clocks       33 of 33 items passed, 3590 s
   PASS  rtl          7 of 7 items passed, 3955 s
   PASS  drc          3 of 3 items passed, 7908 s
   figures: die_area_um2=4.3401e+06 core_area_um2=4.2479e+06 cell_area_um2=1.0825e+06 wire_length_um=4.2212e+06 period_ns=7.692 setup_slack_ns=0.38454 hold_slack_ns=0.10076
   SIGNOFF PARTIAL metal_eco_proof (not signed off): 14 passed; not run: design, bench, coverage, mutants, gatesim, size, structure, crossings, macros, grid, power, ir, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ok    insertion delay 2.634 ns is at most 3.000 ns
   ok    skew 0.516 ns is within 0.600 ns
   ok    bank sg_a0 leads its 64 capture flops by 0.292 ns, at least 0.100 ns
   ok    bank sg_a1 leads its 64 capture flops by 0.335 ns, at least 0.100 ns
   ok    bank sg_b0 leads its 64 capture flops by 0.292 ns, at least 0.100 ns
   ok    bank sg_b1 leads its 64 capture flops by 0.389 ns, at least 0.100 ns
   ok    bank sky0_0 leads its 64 capture flops by 0.292 ns, at least 0.100 ns
   ok    bank sky0_1 leads its 64 capture flops by 0.337 ns, at least 0.100 ns
   ok    bank sky1_0 leads its 64 capture flops by 0.376 ns, at least 0.100 ns
   ok    bank sky1_1 leads its 64 capture flops by 0.384 ns, at least 0.100 ns
   ok    bank sky2_0 leads its 64 capture flops by 0.225 ns, at least 0.100 ns
   ok    bank sky2_1 leads its 64 capture flops by 0.420 ns, at least 0.100 ns

The derivative's, with signoff/metal_eco_proof_compact.toml, stopped at
05:03 UTC after these lines, when the machine ran out of memory with both
levels' commands and rehearsals, their own checks and the two floor runs
beside it. The kernel's log names the killed process, a 5.8 GB Python
process of the sign-off command:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 126 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  frozen       3 of 3 items passed, 436 s
   PASS  equiv        6 of 6 items passed, 760 s
   PASS  routing      6 of 6 items passed, 1093 s
   make[2]: *** [flow/metal_eco.mk:117: metal-eco-proof-check] Killed

``make metal-eco-proof-check OUTLINE=compact SIGNOFF_CORES=4`` then ran the
same sign-off alone on the same copies of the release commit's build, from
06:15 to 06:59 UTC:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  frozen       3 of 3 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 597 s
   PASS  electrical   28 of 28 items passed, 602 s
   PASS  corners      15 of 15 items passed, 625 s
   PASS  slack        51 of 51 items passed, 628 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  lvs          10 of 10 items passed, 1035 s
   PASS  clocks       33 of 33 items passed, 1177 s
   PASS  rtl          7 of 7 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 2605 s
   SIGNOFF PARTIAL metal_eco_proof_compact (not signed off): 14 passed; not run: design, bench, coverage, mutants, gatesim, size, structure, crossings, macros, grid, power, ir, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ok    insertion delay 2.499 ns is at most 3.000 ns
   ok    skew 0.510 ns is within 0.600 ns
   ok    bank sg_a0 leads its 64 capture flops by 0.304 ns, at least 0.100 ns
   ok    bank sg_a1 leads its 64 capture flops by 0.366 ns, at least 0.100 ns
   ok    bank sg_b0 leads its 64 capture flops by 0.330 ns, at least 0.100 ns
   ok    bank sg_b1 leads its 64 capture flops by 0.283 ns, at least 0.100 ns
   ok    bank sky0_0 leads its 64 capture flops by 0.378 ns, at least 0.100 ns
   ok    bank sky0_1 leads its 64 capture flops by 0.306 ns, at least 0.100 ns
   ok    bank sky1_0 leads its 64 capture flops by 0.416 ns, at least 0.100 ns
   ok    bank sky1_1 leads its 64 capture flops by 0.374 ns, at least 0.100 ns
   ok    bank sky2_0 leads its 64 capture flops by 0.253 ns, at least 0.100 ns
   ok    bank sky2_1 leads its 64 capture flops by 0.269 ns, at least 0.100 ns

The stage's report of the free spares of each used kind within the patch's
reach of 150 um of the anchor, in each level:

::

   released block
   line 8: 1 free sg13g2_sdfrbpq_1 within 150 um of the anchor, 0 once flag is taken
   line 9: 1 free sg13g2_nor2_1 within 150 um of the anchor, 0 once flag_nor is taken
   line 10: 1 free sg13g2_inv_1 within 150 um of the anchor, 0 once flag_inv is taken
   line 25: 1 free sg13g2_mux2_1 within 150 um of the anchor, 0 once read_mux is taken

   compact derivative
   line 8: 2 free sg13g2_sdfrbpq_1 within 150 um of the anchor, 1 once flag is taken
   line 9: 2 free sg13g2_nor2_1 within 150 um of the anchor, 1 once flag_nor is taken
   line 10: 2 free sg13g2_inv_1 within 150 um of the anchor, 1 once flag_inv is taken
   line 25: 2 free sg13g2_mux2_1 within 150 um of the anchor, 1 once read_mux is taken

Both patches added, removed, moved and resized no cell.

Stack floor runs at 7.692 ns
============================

``make bench-floor-130`` and ``make bench-floor-mutant-130`` ran on
another clean checkout of the release commit fa87f94, with its own build
folder, side by side from 05:43 UTC, beside the end of this run. Both
failed, as the analysis of the locked bench had predicted (integration
notes, section 12.7), and stay in as a listed miss (signoff/pending,
floor_130):

::

   bench-floor-130         05:43 to 07:47 UTC, the run 6,780 s after its build
   NOTE  10947.700 ns [floor] sky pixel 44 driven down over 420 windows
   ERROR 1696303607.700 ns [floor] bench: frame 372 leaves the floor that frame 371 reached
   ... one line a frame, through frame 396 (the bench's limit of 25 errors)
   NOTE  1696303607.700 ns [floor] first frame with a saturated stack: 371 of 420
   NOTE  1696303707.700 ns [floor] 420 frame records, 124 trigger records, 0 exports, 0 aborts, 67820537 events, 57 AHB transfers
   BENCH FAIL

   bench-floor-mutant-130  05:43 to 07:46 UTC, the run 6,748 s after its build
   ERROR 1696303607.700 ns [floor] bench: frame 372 leaves the floor that frame 371 reached
   bench-floor-mutant-130: run of 6748 s
   make: *** [tests/mutants.mk:51: bench-floor-mutant-130] Error 1

The locked floor run restarts its 1.024 s stack at frame 371 (F1 7, F2
53), so at 7.692 ns the stack reaches -59,819,786 at most within one stack
and never -2^26. Frame 371 is flagged saturated on the restart's variance,
and every later frame leaves that flag. The mutant's run fails on the same
errors, not on the frame status that shows the mutant, so the target fails
its own check. A development run of both targets on the same RTL and bench
gave the same lines (03:36 to 05:35 UTC, 7,033 and 6,988 s).

Continuous integration
======================

.ci/run (``make ci``) ran on a clean clone of commit 92079bc, whose CI steps
are those of the release commit, with an empty HOME, from 04:03 to 04:39
UTC (35 minutes, beside this run from 04:27): 23 steps passed and 0
failed, among them the derivative's placement (32 s), early sign-off
(109 s) and floorplan check (1 s). It ran again on commit cd0278e, after
the run, from 06:58 to 07:30 UTC (32 minutes): 23 passed, 0 failed. The base grade's bench and the window
run now run in ``make signoff`` only.

The derivative's picture is doc/layout_compact.png.

.. image:: ../doc/layout_compact.png
