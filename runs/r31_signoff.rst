.. ----------------------------------------------------------------------------
.. r31_signoff.rst          whole sign-off run of release 1.8, both levels
.. ----------------------------------------------------------------------------

===================================================
r31 Whole sign-off run of release 1.8
===================================================

``make signoff SIGNOFF_CORES=5 PROOF_CORES=2 SIGNOFF_FLAGS=--record`` ran
from a clean checkout of commit 3fa640b, in a folder beside the lock files,
with an empty build folder and an empty HOME, on 2026-12-25 from 16:41 UTC
to 18:28 UTC. The target ran its two levels side by side, the released
block in build/ and the compact derivative in build/compact/, each with
``make signoff-level``: every stage from the RTL to GDS and the hand-off
views, the rehearsal's copies, then the level's sign-off command beside its
own checks and its rehearsal's sign-off, and after the command the base
grade's run and the two closure path reports.

Both commands ended with SIGNOFF PASS, 30 checks each in func, shift and
capture at the slow, typical and fast corners at 7.692 ns, with the bench
at 7.692 ns: ``cachalote`` with its die-area goal, ``cachalote_compact``
with the locked ceiling of 3,900,000 um2. Both base grades passed their 13
checks at 8.695 ns. Every own check of both levels passed and each fault
target failed as it must, but the rehearsal: the machine ran out of memory
with four sign-offs at once (section Rehearsal), so each level's line ended
with ``failed: metal-eco-proof``, and both rehearsals were run again on the
same build. runs/signoff.csv holds the figures of both levels.

The RTL is that of commit 1daa40a: the strict peak finder (specification
section 3.5) and the memory test's packed column flags. The layouts are new
for both levels; their DEF equals that of the development builds of run r30
byte for byte.

Sums of the layouts
===================

::

   released block (build/pnr/)
   ed40b9c0c8a985e641a94db18034b036332ae8f96ec7981eac12fc59bdc74253  final.def
   02dfbf45dcf5f8da69e9c34fd67133577fd02ee3b84b5c1e2ecae3f4176cd005  final.v
   3414ad0088a16566c20fe4e9bfd2ddb1d1e3f9b6892f12f33a02e1c7629b4c0e  final.gds

   compact derivative (build/compact/pnr/)
   ac3184a89441326dfbfc32a696e2b69aed3a4ca92208136b8b8838a8f46cdc54  final.def
   aaf48571a5761baf4382cc1da31379fa5a71a0cc327601d26c0cbb2d7c0de304  final.v
   d38aa583ef05fdadf1da8f1e495651b78ad32e7f51d4df4e8349d792c5595669  final.gds

Released block
==============

The command's check lines (notes left out):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 477 s
   PASS  grid         7 of 7 items passed, 594 s
   PASS  crossings    11 of 11 items passed, 710 s
   PASS  macros       7 of 7 items passed, 807 s
   PASS  lvs          10 of 10 items passed, 1251 s
   PASS  parasitics   3 of 3 items passed, 1360 s
   PASS  electrical   28 of 28 items passed, 1360 s
   PASS  corners      15 of 15 items passed, 1362 s
   PASS  slack        51 of 51 items passed, 1362 s
   PASS  rtl          7 of 7 items passed, 2212 s
   PASS  routing      6 of 6 items passed, 2248 s
   PASS  coverage     3 of 3 items passed, 2410 s
   PASS  bench        16 of 16 items passed, 2440 s
   PASS  power        5 of 5 items passed, 2544 s
   PASS  ir           2 of 2 items passed, 2809 s
   PASS  exceptions   3 of 3 items passed, 3064 s
   PASS  clocks       33 of 33 items passed, 3064 s
   PASS  constrained  26 of 26 items passed, 3064 s
   PASS  sdc          31 of 31 items passed, 3065 s
   PASS  gatesim      22 of 22 items passed, 3667 s
   PASS  drc          3 of 3 items passed, 4273 s
   PASS  mutants      2 of 2 items passed, 4345 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fe_cycles_per_event=1 bench_report_latency_cycles=45081 synth_cells=45696 die_area_um2=4.3401e+06 core_area_um2=4.2479e+06 cell_area_um2=1.0803e+06 wire_length_um=4.2079e+06 power_mw=30.676 period_ns=7.692 setup_slack_ns=0.38282 hold_slack_ns=0.1104 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=7.692
   SIGNOFF PASS cachalote: 30 passed; not applicable: frozen, levels, faults, record

The size check counted 43,137 cells without buffers and ties against its
ceiling of 46,500. The rtl check passed without the ``[[retimed]]`` entry,
with 250 of 30,107 compare points on random cycles. The mutation check
caught 26 of 30 (86.7%) and 17 of 20 in control logic (85.0%); its
survivors are 0, 3, 10 and 29, and 103, 110 and 111 in control logic
(integration notes, section 12.7). Coverage was 98.62% of lines and 96.31%
of branches. IR drop 0.16% on VDD and 0.31% on VSS.

The base grade (``make signoff-base``) passed its 13 checks at 8.695 ns:
setup +1.386 ns, hold +0.110 ns, power 27.94 mW, IR 0.14% and 0.27%,
bench_report_latency_cycles 45,007.

Compact derivative
==================

The command passed the same 30 checks, with goals 3 of 3:

::

   figures: bench_fe_cycles_per_event=1 bench_report_latency_cycles=45081 synth_cells=45696 die_area_um2=3.8964e+06 core_area_um2=3.8078e+06 cell_area_um2=1.0757e+06 wire_length_um=4.1071e+06 power_mw=29.876 period_ns=7.692 setup_slack_ns=0.43911 hold_slack_ns=0.097277 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=7.692
   SIGNOFF PASS cachalote_compact: 30 passed; not applicable: frozen, levels, faults, record

Its rtl check left 75 of 30,111 points on random cycles; size, coverage
and mutants as the released block's. IR drop 0.24% on VDD and 0.15% on
VSS. Its base grade passed its 13 checks: setup +1.442 ns, hold +0.097 ns,
power 27.22 mW, IR 0.22% and 0.13%.

Paths and clocks
================

``make closure-paths`` on sign-off's extraction, worst setup at the slow
corner in func:

======================= ================================ ================================
                        released                         compact
======================= ================================ ================================
worst, 130 MHz          +0.381 ns, read of sg_b0         +0.439 ns, read of sky2_1
peak finder             +0.458 ns                        +0.492 ns
test pipe               +0.505 ns                        +0.595 ns
worst, 115 MHz          +1.384 ns, read of sg_b0         +1.442 ns, read of sky2_1
======================= ================================ ================================

The clock script (late, derated arrivals at the slow corner, every core_clk
sink with the bank clock pins): released insertion 2.489 ns, skew 0.491 ns,
bank leads 0.180 to 0.386 ns; compact 2.465 ns, 0.496 ns, 0.252 to
0.451 ns. The arrivals from each clock pin are in integration notes,
section 5.

Own checks
==========

============================ ======================== ========================
check                        released                 compact
============================ ======================== ========================
gated registers              97.0%                    97.0%
spares                       2.41%, 109 groups,       2.34%, 106 groups,
                             reach 138.7 um           reach 138.9 um
ECO cells (added, resized)   94, 50                   100, 31
ECO cells on scan data only  10                       5
scan capture                 860,448 bits, 0          859,744 bits, 0
                             mismatches, 1.23% masked mismatches, 1.31% masked
memory test power, IR        18.03 mW, 0.48% / 0.61%  17.57 mW, 0.43% / 0.36%
============================ ======================== ========================

Every RTL check of the released level passed: the bench at 8.695 ns (11 of
11), the 4 ms window at 7.692 ns, latency, the memory test's faults at RTL
and on both netlists, the four-state checks, the proofs of mutants 0 and
111, ``bench-dropped`` at both periods; each fault target failed as it
must. ``xcheck-odd`` and its fault target joined make signoff after this
run (commit 4832a8a) and ran on the development build (record of r30).

Rehearsal
=========

Each level's rehearsal sign-off ran beside its command, four sign-offs at
once. At 17:11 UTC the machine's free memory fell under 3.5 GB; the
compact rehearsal was paused, and at 17:18 the kernel's out-of-memory
killer stopped the released rehearsal's sign-off (a 6.1 GB process). The
paused compact rehearsal was then ended to keep the two commands running,
which both passed. ``make metal-eco-proof-check`` of each level was run
again on the same build, side by side and with nothing else, from 18:34
UTC; its results follow.

Both ran from 18:34 UTC, ``make metal-eco-proof-check`` with
SIGNOFF_CORES=4, in the clean checkout with an empty HOME; the released
one ended at 19:13, the compact one at 19:10. Each passed its 14 checks
with cells added, removed, resized and moved 0 and 10 nets rerouted, and
its clock script passed on the patched layout:

::

   released: PASS lock, placement, antenna, frozen, equiv, parasitics,
             electrical, slack, corners, routing, lvs, clocks, rtl, drc
             SIGNOFF PARTIAL metal_eco_proof (not signed off): 14 passed
             setup +0.383 ns, hold +0.110 ns; rtl: 74 of 30110 points on
             random cycles
   compact:  the same 14 passed, SIGNOFF PARTIAL metal_eco_proof_compact
             setup +0.439 ns, hold +0.097 ns; rtl: 74 of 30110 points

The patch took spares of group 103 (released), 116.0 um at most from the
anchor, with 3 free spares of each used kind within 150 um of the anchor
before it (2 once taken), and of group 100 (compact), 80.4 um at most, with
2 free of each kind (1 once taken). The verdict PARTIAL is that of a
rehearsal, which leaves out the checks that its configuration does not
name.
