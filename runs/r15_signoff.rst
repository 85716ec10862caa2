.. ----------------------------------------------------------------------------
.. r15_signoff.rst          whole sign-off run of release 1.2, SIGNOFF PASS
.. ----------------------------------------------------------------------------

===================================================
r15 Whole sign-off run of release 1.2, passed
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 39968bd, in a folder beside the lock files, with an empty
build folder and an empty HOME, on 2026-12-24 from 01:32 to 02:23 UTC. The
target built the hand-off views first, so the run rebuilt every level from
the RTL to GDS and the views, ran ``signoff run signoff/cachalote.toml
--record`` (DRC the longest check, 2,412 s) and then the project's own
checks. The command ended with SIGNOFF PASS, the outline goal and the lock
of the testbench among its checks; every own check passed and each fault
target failed as it must. runs/signoff.csv holds the figures that it
recorded. ``make metal-eco-proof SIGNOFF_CORES=4`` ran in the same checkout
from 01:38 UTC, once the layout was built (section "Rehearsal" below).

The RTL is that of release 1.1 (commit 252fe7c). The layout adds 113 groups
of spare cells after placement (specification section 12), and the
metal-only change stage and its rehearsal are new. The layout is byte for
byte that of run r14 (commit e7a6d30), whose only failure was the project's
scan shift check on the unused spare flops; commit 39968bd lists those apart.

The command's check lines, as it printed them (notes left out):

::

   signoff 1.6d: cachalote (block, ihp-sg13g2); logs in /var/cache/cachalote/r15build/signoff/cachalote
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  placement    3 of 3 items passed, 122 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  macros       7 of 7 items passed, 210 s
   PASS  crossings    9 of 9 items passed, 215 s
   PASS  bench        15 of 15 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  parasitics   3 of 3 items passed, 514 s
   PASS  electrical   19 of 19 items passed, 515 s
   PASS  slack        36 of 36 items passed, 516 s
   PASS  corners      12 of 12 items passed, 516 s
   PASS  power        5 of 5 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 537 s
   PASS  clocks       22 of 22 items passed, 657 s
   PASS  exceptions   3 of 3 items passed, 657 s
   PASS  constrained  19 of 19 items passed, 657 s
   PASS  sdc          22 of 22 items passed, 657 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  lvs          10 of 10 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 1003 s
   PASS  gatesim      20 of 20 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 2412 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cachalote: 30 passed; not applicable: frozen, levels, faults, record
   ...
   signoff: the command exited 0; own checks failed: none

The notes that bear on what was judged are those of r13, with these
figures: the rtl check leaves 76 of 28,928 compare points to 20,000 random
cycles, the bench runs took 75 s in all (52 s in r13, with the rehearsal's
checks on four more cores of the machine), and the clock check counts 8,692
clock pins, the registers and the banks without the spare flops. Sign-off's
structure, equivalence, rtl and gatesim checks took the spares, whose
inputs are tied and whose outputs are open, with no entry of the
configuration. The same five mutants survive as in r13, with the reasons
that the r13 record gives.

Figures against r13
===================

Both runs are whole sign-off runs from a clean checkout. Power, slack, IR
drop, cells and wire length are sign-off's figures, the power by kind is the
power check's instance table summed by ``scripts/power_units.py``, clock
insertion and skew are from ``make clock_report``, the gated share from
``make gating_report``, the spares from ``make spare_report`` and the ECO
stage's cells from its report and ``make hold_cells``. The global-route
overflow is that of the routing stage, for r13 on its layout rebuilt from a
clean checkout of commit 0cd61f7, which gave the same ECO figures as r13.

================================== ======================== ========================
figure                             r13 (commit 0cd61f7)     r15 (commit 39968bd)
================================== ======================== ========================
checks passed, not applicable      30, 4                    30, 4
spare groups, spare cells          none                     113 groups, 1,469 cells
spare cells by kind                none                     113 each of sdfrbpq_1,
                                                            mux2_1, nor2_1, inv_1,
                                                            a21oi_1, o21ai_1, buf_2,
                                                            dlygate4sd3_1; 226
                                                            nand2_1; 339 tielo
spare share of placed cells        n/a                      2.66% (1% to 3%)
largest register to group          n/a                      149.4 um (150)
placed cells                       54,071                   55,323
routed cell area, utilization      0.997 mm2, 58.8%         1.016 mm2, 59.3%
synthesized cells, no banks        39,974                   39,974
power, workload, typical corner    27.33 mW                 27.41 mW
  registers (power_units)          11.73 mW                 11.73 mW
  clock tree buffers               6.61 mW, 1,806 buffers   6.66 mW, 1,814 buffers
  clock gates, banks               0.32 mW, 3.59 mW         0.32 mW, 3.59 mW
  spare cells                      n/a                      0.24 uW (leakage)
registers behind a gate            8,411 of 8,682 (96.9%)   8,411 of 8,682 (96.9%),
                                                            113 spare flops apart
setup slack func slow, typ, fast   +1.076, +2.799, +3.325   +1.063, +2.853, +3.358
hold slack func slow, typ, fast    +0.334, +0.191, +0.113   +0.338, +0.192, +0.112
setup slack shift slow, fast       +24.778, +26.678         +24.930, +26.721
hold slack shift slow, typ, fast   +0.334, +0.191, +0.113   +0.338, +0.192, +0.112
worst gate enable, func slow       +2.124 ns                +2.142 ns (trg_ready to
                                                            u_trg_out.u_port_gate)
core_clk insertion, skew           2.443 ns, 0.262 ns       2.448 ns, 0.273 ns
ECO stage: cells added             2,079 (111 resized)      2,114 (108 resized)
static IR drop VDD, VSS            0.148% (1.78 mV),        0.158% (1.89 mV),
                                   0.216% (2.60 mV)         0.213% (2.55 mV)
signal wire                        3.69 m                   3.64 m
global-route overflow, routing     4 gcells                 3 gcells
router, DRC, antenna violations    0, 0, 0                  0, 0, 0
lines, branches covered            98.35%, 95.93%           98.35%, 95.93%
mutants caught                     90.0% (control 90.0%)    90.0% (control 90.0%)
die area (goal 4,340,000 to        4,340,101.5 um2          4,340,101.5 um2
4,340,200 um2)
bench report_latency_cycles        45,007                   45,007
================================== ======================== ========================

The spares cost 19,683 um2 of cells and half a point of utilization, and
draw 0.24 uW. The power rose by 0.08 mW, in the clock tree (8 more buffers)
and in the 35 more ECO cells; the timing moved by about 0.05 ns at most and
stays met everywhere. The routing stage's global route left 3 gcells one
track over capacity (4 in r13), in the eastern spine beside the channel of
sky1_0, and detailed routing cleared them.

Spare report
============

``make spare_report`` (flow/spare_report.tcl) read the routed database. Its
head (build/pnr/reports/spares.rpt):

::

   spare cells on fill: 1469 of 55323 placed cells (fill and banks left out)
   ok    spare share 2.66% lies within 1% to 3%
   ok    113 complete groups of 10 kinds (0 incomplete: )
   ok    every spare input is on a tie net of its own group (0 are not: )
   ok    every spare output is open (0 are not: )
   ok    every spare is held in place (0 are not: )
   ok    no spare flop of 113 is a clock sink (0) or on a scan chain (0)
   ok    every one of 8682 registers is within 150 um of a complete group (0 are not);
         largest 149.4 um, u_peak_find.g_parity\[0\].sum\[5\]$_DFF_P_ at (1670.6, 1290.9) um, group 78
   ok    channel of sg_a0 holds 3 groups (84 85 86)
   ok    channel of sg_a1 holds 4 groups (64 65 66 103)
   ok    channel of sg_b0 holds 4 groups (42 47 48 49)
   ok    channel of sg_b1 holds 3 groups (25 26 27)
   ok    channel of sky2_0 holds 4 groups (4 5 6 7)
   ok    channel of sky0_0 holds 3 groups (93 94 95)
   ok    channel of sky0_1 holds 4 groups (72 73 74 75)
   ok    channel of sky1_0 holds 5 groups (55 56 57 58 104)
   ok    channel of sky1_1 holds 4 groups (34 35 36 37)
   ok    channel of sky2_1 holds 4 groups (12 13 14 15)
   ok    west edge: group 103 lies 40.8 um from the middle of the evt_* pins (0.5, 1075.7), within 100
   ok    north edge: group 101 lies 75.9 um from the middle of the h* pins (1280.7, 1700.5), within 100
   ok    east edge: group 104 lies 45.0 um from the middle of the trg_* pins (2551.0, 938.6), within 100
   ok    south edge: group 2 lies 73.4 um from the middle of the scan_* pins (1286.7, 0.5), within 100

The distance to a group is taken to the farthest corner of the box round
its cells' centres, so every kind of the group lies within it. The largest
distance, 149.4 um, is that of a peak finder register in the eastern spine.
``make spare_report_fault`` removed the 39 cells of the three groups in the
channel of sg_a0 and cut one spare input from its tie net; the report then
failed on the tie, on 57 registers out of reach (465.4 um at worst) and on
the empty channel, as it must. The gating report lists the 113 spare flops
apart (``spare flops 113 (unclocked, not counted)``) and the scan shift check
lists them as unused spares on no chain; ``make scan-shift-spare-fault``
failed on the patched netlist of ``make metal-eco``, whose used flop is
clocked and on no chain, as it must.

The routed layout with a red mark on each group (``make spare-image``, from
the working build of the same scripts, whose DEF equals this run's):

.. image:: ../doc/layout_spares.png
   :width: 800

Rehearsal
=========

``make metal-eco-proof`` applied eco/error_flag/rtl.patch to a copy of the
RTL in the build folder (a sticky error flag, set by each ERROR response and
read in bit 31 of hrdata), resynthesized the copy, applied
eco/error_flag/metal.patch to a copy of the routed database with ``make
metal-eco`` and ran ``signoff run signoff/metal_eco_proof.toml`` with its
own --out. The stage's report (build/metal-eco-proof/layout/reports/
metal_eco.rpt), shortened:

::

   line 8: flag is spare_g101_sdfrbpq_1_0, 10.2 um from the anchor
   line 9: flag_nor is spare_g101_nor2_1_0, 24.4 um from the anchor
   line 10: flag_inv is spare_g101_inv_1_0, 20.8 um from the anchor
   line 18: flag clock joins clknet_leaf_1_ahb_clk, now 8 sinks
   line 19: flag reset joins net3323
   line 23: read_nor is spare_g97_nor2_1_0, 118.9 um from the anchor
   line 24: read_inv is spare_g97_inv_1_0, 134.3 um from the anchor
   cells after rewiring: 0 added, 0 removed, 0 moved, 0 resized
   5 spares used, 12 nets touched
   cells after routing: 0 added, 0 removed, 0 moved, 0 resized
   antenna check: 0 violations
   worst hold  fast          0.108 ns
   worst setup slow          0.984 ns
   slew        0 pins over their limit
     spare_g101_sdfrbpq_1_0/Q                 fast  min slack   0.188 ns
     spare_g97_inv_1_0/Y                      fast  min slack   0.188 ns

Sign-off on the patched block:

::

   signoff 1.6d: metal_eco_proof (block, ihp-sg13g2); logs in /var/cache/cachalote/r15build/signoff/metal-eco-proof
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   19 of 19 items passed, 225 s
   PASS  corners      12 of 12 items passed, 230 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  frozen       3 of 3 items passed, 257 s
   PASS  clocks       22 of 22 items passed, 502 s
   PASS  routing      6 of 6 items passed, 540 s
   PASS  lvs          10 of 10 items passed, 1247 s
   PASS  rtl          7 of 7 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 2420 s
   SIGNOFF PARTIAL metal_eco_proof (not signed off): 14 passed; not run: design, bench, coverage, ...

The frozen table against the routed block before the patch:

========================= =======================
item or figure            value
========================= =======================
base_layers               pass, 0 changes
pins                      pass, 0 changes
outline                   pass, 0 changes
cells_added               0
cells_removed             0
cells_resized             0
cells_moved               0
nets_rerouted             12
========================= =======================

The equivalence check proved the patched netlist equal to the synthesis of
the changed RTL, and the rtl check matched it with the changed RTL (70 of
28,931 compare points on random cycles), so the spare flop stands in for the
new register without a name map. Slack, electrical and clock checks of the
patched block gave the same worst figures as the block before the patch, and
the project's clock script read 2.448 ns and 0.273 ns on it. The run took
four of the machine's cores beside the release run. The verdict is PARTIAL
because the rehearsal runs only the checks that bear on a metal-only change;
the bench and its simulation checks were not run on the changed RTL.

ECO stage
=========

The ECO stage's report (build/pnr/reports/eco.rpt) repaired hold to 0.1 ns
and the design rules on the router's extraction:

::

   eco on route.odb, margins hold 0.1 ns and setup 0.1 ns
   repair: hold to 0.1 ns
   repair: slew, capacitance and fanout
   changed: 2114 cells added, 108 resized, 0 removed, 4011 nets rerouted
   nothing misses after the repair

What the cells serve, by ``make hold_cells``, and its comparison with r10
and r13, is in the record of r14, whose layout is this one: 1,394 cells
mend hold only on scan links, 371 on register data, 100 on both, 121 at bank
inputs and 128 elsewhere. Of the 1,181 scan links reached (counted by the
script of commit 3b6c563 on the same layout), 1,039 join
registers behind different clock gates, 141 a gated and an ungated register
and one two ungated leaves.

Timing paths
============

``make closure-paths`` on sign-off's extraction, the worst paths of func
mode at the slow and fast corners:

::

   === func slow
   worst     setup   1.063  u_peak_find.iteration_column[0]$_DFFE_PN0P_/Q u_peak_find.pending[1]$_DFFE_PN0P_/D
   worst     hold    0.329  haddr[7]                                 u_ahb_slave.bus_addr[5]$_DFF_PN0_/D
   trg_in    setup   2.142  trg_ready                                u_trg_out.u_port_gate.u_cell/GATE
   trg_out   setup   1.879  u_trg_out.trg_valid$_DFFE_PN0P_/Q        trg_valid
   bank_out  setup   1.116  sg_b0.u_macro.u_macro/A_DOUT[13]         sg_b0.rdata[13]$_DFF_PN0_/D
   === func fast
   worst     hold    0.106  haddr[5]                                 u_ahb_slave.bus_addr[3]$_DFF_PN0_/D
   bank_in   hold    0.147  u_shadow_acc.g_bank[3].req_write$_DFF_PN0_/Q sg_b1.u_macro.u_macro/A_WEN
   logic     hold    0.112  u_corr_ctrl.g_lane[5].u_lane.result[23]$_DFF_P_/Q u_corr_ctrl.g_lane[4].u_lane.acc[23]$_DFF_P_/SCD

The worst setup is inside the peak finder, and the banks' read path follows
at +1.116 ns. The worst core_clk hold at the fast corner is again a scan
link (+0.112 ns), between two correlator lanes.

``make clock_report``:

::

   core_clk on fill.odb, slow corner, extracted
     sinks      count  min (ns)  max (ns)
     register     222     2.276     2.448
     gated       7973     2.175     2.418
     bank          10     2.255     2.380
   ok    insertion delay 2.448 ns is at most 3.000 ns
   ok    skew 0.273 ns is within 0.600 ns

Own checks
==========

=========================== ==============================================
check                       result
=========================== ==============================================
latency                     374,624 cycles watched, 0 lines failed
latency-fault               fails on both faults
stream-time-fault           fails: a record offered 11,576 cycles after
                            close, the faulty model expects 11,577
scan-shift                  eight chains pass; 113 unused spare flops
                            listed apart
scan-shift-fault            fails on chains 3 and 6 alone
scan-shift-spare-fault      fails on the used spare flop of make metal-eco
xcheck (RTL, netlist)       five runs each pass
xcheck-fault                fails with the core reset fault
equiv-final                 placed equal to the RTL, routed equal to
                            placed, both EQUIVALENT, exit 0
equiv-final-fault           fails on one changed gate
clock_report                2.448 ns at most 3.0, 0.273 ns within 0.6
clock_report_fault          fails on a 50 ps skew limit
gating_report               96.9% of the registers behind a gate
gating_report_fault         fails with every gate's output cut (0.0%)
floorplan-check             every item passes
check_floorplan_fault       fails on the rotated bank
eco-proof                   the planted 0.2 ns hold miss is repaired
eco-proof-fault             fails on hold with the stage skipped
spare_report                every item passes (section above)
spare_report_fault          fails on the tie, the reach and the channel
metal-eco-fault             the stage stops on a spare out of a 5 um reach
                            and writes no database
handoff-check               HANDOFF CHECK PASS, 55,333 instances link to
                            the kit's CDL and the bank
handoff-check-fault         fails on the removed evt_valid arc and the
                            moved trg_ready pin
closure-paths, hold_cells   reports written (sections above)
=========================== ==============================================

Release views
=============

``make handoff`` wrote these views; build/handoff/SHA256SUMS gives them as
below. The LEF, Liberty and SDC files equal the committed ones in views/
(the rebuilt check).

================================== ========== ================================================================
file                               bytes      sha256
================================== ========== ================================================================
cachalote.gds                      69,125,186 f0d32c49b07043eb81afcdd774ff21130e05b15bec89987b29476cdbc63ea48d
cachalote.v                        9,190,700  7b7f61e895349b4a00d6e9aa38e302009e40bd816fad80e45f0529debd9865bd
cachalote_pg.v                     10,851,022 917fb2aa66d293fad9229cf394f9957d26d14ace1434d7138fdc9063849d57ce
cachalote_slow_1p08V_125C.spef     61,028,950 f97e5532be02af2cce0bb3835f61181076673d561406204da1689e2e8a57a580
cachalote_typ_1p20V_25C.spef       61,028,947 a1f37342e818faa2309c8ffbe2364d2ad74b1d0c3d027ef85b74cb9a997d569a
cachalote_fast_1p32V_m40C.spef     61,028,950 68d289760359a09698c79f3cccca60f521ba3ec6abd6d2962be4a08dc7b7b582
cachalote.lef                      65,791     03dae3dee75ad4762c7a404935df99e77317c7a7b1d306b0b3073f41af9857d7
cachalote_slow_1p08V_125C.lib      549,121    fd2501f7987ccfa7235fa84d3fb1d757b8da8377091aa4d4360c499ee4dc7a21
cachalote_typ_1p20V_25C.lib        549,748    2c159dd34d682437c819fd602dad78e3ae9e1a979209bef3f33e5a70abaa2dcc
cachalote_fast_1p32V_m40C.lib      544,565    bb21e1b6e0cdfe972f6b6bb014533b2bb470e32573d975ae36d75dc031257828
cachalote_func.sdc                 6,394      91c4b012c744612307c4d528f0c324814bfd730e9aac2bc9a9c3e1f5ddd17049
cachalote_shift.sdc                6,108      ea7aa191e87576c5f75c4152a9fd4d2e1dceb55e615a819f7fb01dcbae823988
================================== ========== ================================================================

What was not checked
====================

As in r13: the banks are black boxes to DRC and LVS, the density rules were
not run, the IR drop is static with no package, power leaves out glitches,
the rtl check leaves 76 compare points to random cycles, the crossing check
did not search shift mode, the capture cycle of scan is neither timed nor
simulated, and no chip-level route over the LEF was tried. ``make
bench-floor`` was not run again, since the RTL is that of r13, where it
passed. The rehearsal did not run the bench on the changed RTL, and it
exercised one port-level change at the north edge: a change at a bank input
and a spare flop on a gated leaf were not rehearsed (design review, cases S1
and S7). The rebuild of a released base layout from an older commit was
shown only by equal builds of one commit (r14).
