.. ----------------------------------------------------------------------------
.. r27_signoff.rst          whole sign-off run of release 1.6
.. ----------------------------------------------------------------------------

===================================================
r27 Whole sign-off run of release 1.6
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 0ef025f, in a folder beside the lock files, with an empty
build folder and an empty HOME, on 2026-12-25 from 00:08 to 01:40 UTC. The
target built the hand-off views first, so the run rebuilt every level from
the RTL to GDS and the views at the 130 MHz grade. It then built the copies
of the metal-only rehearsal and ran the rehearsal's sign-off beside ``signoff
run signoff/cachalote.toml --record`` and the project's own checks, and after
the command the base grade's run ``make signoff-base`` and the two closure
path reports. The command ended with SIGNOFF PASS: 30 checks passed in func,
shift and capture at the slow, typical and fast corners, with the core clock
at 7.692 ns and the bench at 7.692 ns, the lock of the limits, the nine
rebuilt views and the outline goal among them. The base grade passed its 13
checks at 8.695 ns, its bench and gate-level runs among them. The rehearsal
passed its 14 checks. Every own check passed, and each fault target failed
as it must. runs/signoff.csv holds the figures that the command recorded.

The RTL is release 1.5's (commit 7f1b0d1). Against run r25 the release
commit runs the bench at 7.692 ns, places the spare groups after the clock
tree (record of r26), runs the rehearsal inside ``make signoff`` and adds the
mutant targets of integration notes section 12.7.

The command's check lines, as it printed them (notes left out):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  placement    3 of 3 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  grid         7 of 7 items passed, 406 s
   PASS  crossings    11 of 11 items passed, 446 s
   PASS  macros       7 of 7 items passed, 696 s
   PASS  parasitics   3 of 3 items passed, 698 s
   PASS  electrical   28 of 28 items passed, 698 s
   PASS  corners      15 of 15 items passed, 699 s
   PASS  slack        51 of 51 items passed, 700 s
   PASS  power        5 of 5 items passed, 823 s
   PASS  coverage     3 of 3 items passed, 825 s
   PASS  exceptions   3 of 3 items passed, 1006 s
   PASS  constrained  26 of 26 items passed, 1007 s
   PASS  clocks       33 of 33 items passed, 1007 s
   PASS  sdc          31 of 31 items passed, 1008 s
   PASS  routing      6 of 6 items passed, 1031 s
   PASS  lvs          10 of 10 items passed, 1099 s
   PASS  bench        16 of 16 items passed, 1191 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  gatesim      22 of 22 items passed, 1451 s
   PASS  rtl          7 of 7 items passed, 1734 s
   PASS  mutants      2 of 2 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 3283 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_fe_cycles_per_event=1 bench_report_latency_cycles=45081 synth_cells=45115 die_area_um2=4.3401e+06 core_area_um2=4.2479e+06 cell_area_um2=1.0825e+06 wire_length_um=4.2209e+06 power_mw=31.803 period_ns=7.692 setup_slack_ns=0.38454 hold_slack_ns=0.10076 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=7.692
   SIGNOFF PASS cachalote: 30 passed; not applicable: frozen, levels, faults, record

The base grade (``make signoff-base``, signoff/cachalote_base.toml, the
constraints at grade 115 and design.json's copy at 8.695 ns):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  power        5 of 5 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 317 s
   PASS  electrical   28 of 28 items passed, 317 s
   PASS  corners      15 of 15 items passed, 318 s
   PASS  slack        51 of 51 items passed, 318 s
   PASS  bench        16 of 16 items passed, 341 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  exceptions   3 of 3 items passed, 460 s
   PASS  constrained  26 of 26 items passed, 461 s
   PASS  clocks       33 of 33 items passed, 461 s
   PASS  sdc          31 of 31 items passed, 461 s
   PASS  gatesim      22 of 22 items passed, 516 s
   figures: bench_fe_cycles_per_event=1 bench_report_latency_cycles=45007 power_mw=28.943 period_ns=8.695 setup_slack_ns=1.3875 hold_slack_ns=0.10076 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=8.695
   SIGNOFF PARTIAL cachalote_base (not signed off): 13 passed; not run: design, coverage, mutants, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, rebuilt, levels, goals, faults, record

The project's own checks ended with:

::

   signoff: the command exited 0; base grade and own checks failed: none

Continuous integration (.ci/run, ``make ci``) ran on another clean clone of
commit 0ef025f with an empty HOME, beside this run, from 00:08 to 00:52 UTC:
22 steps passed and 0 failed, among them sign-off's function checks with
the mutation check, ``make bench-base`` and ``make bench-window``.

``make bench-dropped`` ran at 8.695 ns alone in this run: its list of
periods named a setting that the change of ``make bench-130`` into ``make
bench-base`` had removed, and the target did not count its periods. Commit
e0b2f37 takes the design's period and stops unless two are given (seen to
stop on one). Its run on that commit, in the working tree's build from
01:28 UTC, passed at both periods: DROPPED read 0x0012bef3 (1,228,531) at
7.692 ns and 0x0015315f (1,388,895) at 8.695 ns, each within the model's
range, so bits 23:20 read 1 at both.

Against release 1.5
===================

The table compares r27 with r25, the whole sign-off of release 1.5. Slacks
are sign-off's on its extraction at 7.692 ns unless the row says 115 MHz.
Power by kind comes from scripts/power_units.py on each run's power report.

=================================== ============= =============
figure                              r25           r27
=================================== ============= =============
bench period in sign-off (ns)       8.695         7.692
synthesized cells, without banks    45,115        45,115
placed cells                        60,388        59,346
cell area (um2)                     1,093,145     1,082,500
utilization                         61.1%         60.8%
spare groups, share of placed cells 122, 2.63%    110, 2.41%
farthest register from its group    150.5 um      138.7 um
cells added by the ECO stage        144           92
  of them on scan data only         4             5
global-route overflow, route stage  53            35
wire (m)                            4.26          4.22
setup endpoints under 0.1 ns        0             0
setup, func slow (ns)               +0.403        +0.385
setup, func typical (ns)            +2.046        +1.942
setup, func fast (ns)               +2.457        +2.407
setup at 115 MHz, func slow (ns)    +1.406        +1.388
hold, worst of all modes (ns)       +0.101        +0.101
setup, shift slow (ns)              +24.741       +24.786
setup, capture slow (ns)            +23.255       +21.672
insertion, own script (ns)          2.852         2.634
skew, own script (ns)               0.476         0.516
bank leads (ns)                     0.268-0.425   0.225-0.420
power, workload at 130 MHz (mW)     33.51         31.80
  registers / clock tree / banks    13.09/7.96/3.61  13.09/7.77/3.61
  other cells                       8.45          6.94
power, workload at 115 MHz (mW)     30.45         28.94
IR drop VDD / VSS at 130 MHz        0.251/0.326%  0.18/0.29%
IR drop VDD / VSS at 115 MHz        0.232/0.289%  0.17/0.25%
registers behind a clock gate       97.0%         97.0%
coverage, lines / branches          98.61/96.31%  98.61/96.31%
mutants, all / control              86.7/90.0%    86.7/90.0%
scan capture bits compared          860,768       861,024
memory test, ten banks (cycles)     102,404       102,404
power during the test, 130 MHz      20.69 mW      19.12 mW
  of it the bank under test         7.81 mW       7.81 mW
IR drop during the test VDD / VSS   0.59/0.70%    0.54/0.68%
rehearsal checks passed             12 of 14 (1)  14 of 14
=================================== ============= =============

Note (1): r25's own rehearsal stopped at its patch; a rerun with commit
8d8d68f on a copy of its build passed 14 of 14 after the release (record of
r25).

The RTL is unchanged, so the differences come from the layout: the spare
stage after the tree leaves the tree more room and the spine's logic where
the tree put it (record of r26), which took 1.5 mW out of the logic outside
the registers, the tree and the banks, and 52 cells out of the ECO stage. The
bench at 7.692 ns reads the same coverage and mutation score as at 8.695 ns.
Setup at the slow corner lost 18 ps, still on the read of bank sky2_0.

Paths
=====

The ten worst setup endpoints at 130 MHz, func, slow corner, with their
class (``make closure-paths``):

::

       0.383  bank_read      sky2_0.u_macro.u_macro/A_DOUT[36]        sky2_0.rdata[36]$_DFF_PN0_/D
       0.384  bank_read      sky2_0.u_macro.u_macro/A_DOUT[59]        sky2_0.rdata[59]$_DFF_PN0_/D
       0.384  bank_read      sky2_0.u_macro.u_macro/A_DOUT[35]        sky2_0.rdata[35]$_DFF_PN0_/D
       0.385  bank_read      sky2_0.u_macro.u_macro/A_DOUT[13]        sky2_0.rdata[13]$_DFF_PN0_/D
       0.385  bank_read      sky2_0.u_macro.u_macro/A_DOUT[19]        sky2_0.rdata[19]$_DFF_PN0_/D
       0.385  bank_read      sky2_0.u_macro.u_macro/A_DOUT[33]        sky2_0.rdata[33]$_DFF_PN0_/D
       0.385  bank_read      sky2_0.u_macro.u_macro/A_DOUT[1]         sky2_0.rdata[1]$_DFF_PN0_/D
       0.385  bank_read      sky2_0.u_macro.u_macro/A_DOUT[44]        sky2_0.rdata[44]$_DFF_PN0_/D
       0.385  bank_read      sky2_0.u_macro.u_macro/A_DOUT[37]        sky2_0.rdata[37]$_DFF_PN0_/D
       0.385  bank_read      sky2_0.u_macro.u_macro/A_DOUT[39]        sky2_0.rdata[39]$_DFF_PN0_/D

``make clock_report``:

::

   ok    insertion delay 2.634 ns is at most 3.000 ns
   ok    skew 0.516 ns is within 0.600 ns
   ok    bank sg_a0 leads its 64 capture flops by 0.292 ns, at least 0.100 ns
   ok    bank sky2_0 leads its 64 capture flops by 0.225 ns, at least 0.100 ns
   ok    bank sky2_1 leads its 64 capture flops by 0.420 ns, at least 0.100 ns

(the other seven banks lead by 0.292 to 0.389 ns.)

Bench
=====

Sign-off's bench ran its eleven runs at 7.692 ns (bench, 16 of 16 items)
and its gate-level runs on the synthesized and the routed netlist
(gatesim, 22 of 22), and the base grade's run repeated both at 8.695 ns.
``make bench-base`` passed the eleven runs at 8.695 ns in the simulator.
The workload gave 1.000 fe_clk cycle per event and a report latency of
45,081 cycles at 7.692 ns (346.8 us). ``make bench-window`` closed three
windows of 520,000 cycles with 577,577 events, every record in the model's
cycle and the largest report latency 45,240 cycles, and ``make
bench-window-fault`` failed on windows one cycle short.

Bench against release 1.5
=========================

The bench changed against release 1.5 (commit 87dcb3f) as this table gives,
one line for each change. No existing check was removed or loosened, and
the model is unchanged.

=============================== =================================================
file                            change
=============================== =================================================
design.json                     core_clk period_ns 7.692 (8.695 before), so
                                sign-off's bench, gate-level runs and workload
                                power run at 130 MHz
tb/tb_tests.svh                 saturation run: WINDOW 240,000 (196,608), which
                                holds its 65,600 events at either grade
tb/tb_tests.svh                 saturation run: watchdog 7.0 ms (6.0 ms)
tb/tb_tests.svh                 new run window: WINDOW 520,000, three 4 ms
                                windows with events, every frame, record and
                                latency against the model (``make
                                bench-window``, outside design.json)
tb/tb_tests.svh                 the runs window and dropped in the dispatcher
tb/tb_dropped.svh               new: run dropped, DROPPED driven past 2^20 and
                                bits 23:20 checked against the model (``make
                                bench-dropped``, outside design.json)
tb/cachalote_tb.sv              includes tb_dropped.svh
=============================== =================================================

Mutants
=======

Sign-off's mutation check drew the same 50 mutants as in r25 and caught 26
of 30 over all modules (86.7%) and 18 of 20 in control logic (90.0%). Its
six survivors are answered as integration notes section 12.7 gives, by the
own targets of this run:

=================================== ===================================== ==========================
survivor (mutants.csv number)       make target                           result in r27
=================================== ===================================== ==========================
0 peak_find.sv:59, default arm      equiv-mutant-peak, -fault             equivalent from reset
                                                                          (module); fault differs
3 test_pipe.sv:356, stack floor     bench-floor-mutant (not in the run)   see below                 
10 ahb_slave.sv:131, hrdata reset   xcheck-hrdata-fault                   hrdata unknown, fails
29 regfile.sv:163, DROPPED 23:20    bench-dropped, -fault                 passes; copy fails on
                                                                          FRAME and DROPPED reads
110 corr_ctrl.sv:490, export_on     none                                  open: no port shows it
                                                                          by reasoning; two
                                                                          whole-block proofs
                                                                          undecided
111 sram_if.sv:99, compare_read_q   equiv-mutant-compare, -fault          equivalent from reset
                                                                          (module); fault differs
=================================== ===================================== ==========================

``make bench-floor-mutant`` takes about two hours and stays out of the
release run. It failed as it must at 8.695 ns in the development of this
release (integration notes, section 12.7); its run at 7.692 ns on commit
96fb839, started at 00:07 UTC beside this run, ended BENCH FAIL after 96
minutes, but not on the check that catches the mutant: the stack of pixel 44
ended at -59,819,786, above its floor of -2^26, since at 7.692 ns the 371
windows hold fewer fe_clk cycles than the run was sized for. The floor run
therefore does not reach the floor at the signed grade, with or without the
mutant. Commit b770afb runs bench-floor, bench-floor-fault and
bench-floor-mutant at 8.695 ns again, where the development run of the
mutant failed as it must; none of the three was run again on that commit.
Sizing the run for 7.692 ns is left open (integration notes, section 12.7).

Rehearsal
=========

``make metal-eco-proof-check`` ran beside the command on 4 cores, with
signoff/metal_eco_proof.toml, on the copies that ``make
metal-eco-proof-build`` made from the release layout:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  frozen       3 of 3 items passed, 381 s
   PASS  parasitics   3 of 3 items passed, 670 s
   PASS  electrical   28 of 28 items passed, 670 s
   PASS  slack        51 of 51 items passed, 698 s
   PASS  corners      15 of 15 items passed, 699 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  lvs          10 of 10 items passed, 1174 s
   PASS  clocks       33 of 33 items passed, 1790 s
   PASS  rtl          7 of 7 items passed, 2890 s
   PASS  drc          3 of 3 items passed, 3008 s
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

The stage's report, with the count of free spares of each used kind within
the patch's reach of 150 um of the anchor (lines of
build/metal-eco-proof/layout/reports/metal_eco.rpt of run r27's build, which
was kept, read after the release):

::

   line 7: anchor u_ahb_slave.hresp$_DFFE_PN0P_
   line 8: 1 free sg13g2_sdfrbpq_1 within 150 um of the anchor, 0 once flag is taken
   line 9: 1 free sg13g2_nor2_1 within 150 um of the anchor, 0 once flag_nor is taken
   line 10: 1 free sg13g2_inv_1 within 150 um of the anchor, 0 once flag_inv is taken
   line 25: 1 free sg13g2_mux2_1 within 150 um of the anchor, 0 once read_mux is taken

Exactly one free cell of each used kind lies within reach, all in group
105, 12 to 32 um from the anchor. The anchor's reset net had no free place,
and the stage joined the flop's reset to net3361, one level up the same
reset tree. The clock script on the patched block passed as on the release
layout.

Views
=====

Sign-off's rebuilt check found the nine committed views equal to the
rebuilt ones, and ``make handoff-check`` passed. The layout picture is
doc/layout.png, the spare groups doc/layout_spares.png.
