.. ----------------------------------------------------------------------------
.. r13_signoff.rst          whole sign-off run of release 1.1, SIGNOFF PASS
.. ----------------------------------------------------------------------------

===================================================
r13 Whole sign-off run of release 1.1, passed
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 0cd61f7 with an empty build folder and an empty HOME, on
2026-12-23 from 19:30 to 20:12 UTC. The target builds the hand-off views
first, so the run rebuilt every level from the RTL to GDS and the views, ran
``signoff run signoff/cachalote.toml --record`` (DRC the longest check,
1,954 s) and then the project's own checks, in 42 minutes in all. The
command ended with SIGNOFF PASS, the outline goal among its checks; every
own check passed and each fault target failed as it must. runs/signoff.csv
holds the figures that it recorded.

The RTL is that of release 1.0 with the clock gating of specification
section 11 (the change after freeze that the README lists): 136 gates, all
through the ``clk_gate`` wrapper and the kit's gate cell, with the hold
muxes of the gated registers removed, and each gate held open while its
domain is in reset (section 11.2). The testbench is the locked one; the lock
check compared it.

The command's check lines, as it printed them (notes left out):

::

   signoff 1.6d: cachalote (block, ihp-sg13g2); logs in /var/cache/cachalote/so_r13/signoff/cachalote
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  placement    3 of 3 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  crossings    9 of 9 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  macros       7 of 7 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  electrical   19 of 19 items passed, 418 s
   PASS  parasitics   3 of 3 items passed, 420 s
   PASS  corners      12 of 12 items passed, 420 s
   PASS  slack        36 of 36 items passed, 420 s
   PASS  routing      6 of 6 items passed, 473 s
   PASS  bench        15 of 15 items passed, 488 s
   PASS  power        5 of 5 items passed, 510 s
   PASS  ir           2 of 2 items passed, 596 s
   PASS  clocks       22 of 22 items passed, 627 s
   PASS  exceptions   3 of 3 items passed, 628 s
   PASS  constrained  19 of 19 items passed, 628 s
   PASS  sdc          22 of 22 items passed, 628 s
   PASS  lvs          10 of 10 items passed, 748 s
   PASS  gatesim      20 of 20 items passed, 771 s
   PASS  rtl          7 of 7 items passed, 963 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1954 s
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

   rtl       not a full proof: 74 of 28928 compare points rest on 20000
             random cycles (u_test_pipe.d_square_hh[12], ... and 71 more)
   mutants   90.0 % (at least 85), 27 of 30 caught (1 others proved
             equivalent); control 90.0 %, 18 of 20 caught (2 equivalent)
   coverage  25 points in constant functions, or in code that constants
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
   bench     the runs took 52 s in all; over 40 s makes gatesim and
             mutants slow

Surviving mutants
-----------------

Five mutants survived, three of the scored draw and two of the control
draw. None is in a gate's enable expression; mutant 107 is in the state
behind two enables.

================================ =========================================== ==========================================
mutant                           reason                                      own test
================================ =========================================== ==========================================
0: rtl/peak_find.sv:59, a bit of the value of the ``default`` arm of         none can reach it
the default arm of               ``bank_word``, which only the idle
``bank_word``                    timescale 3 selects, and no job or replay
                                 runs on it. As the survivor at line 58 of
                                 run r10, it is equivalent in effect.
3: rtl/test_pipe.sv:356,         The negative saturation of the 1.024 s      ``make bench-floor``, outside the
``!b_stack_sum[27]`` stuck at 0  stack gives -1 in place of -2^26; no bench  regression (section "Run outside the
                                 run reaches -2^26 in its time. It is the    regression" below)
                                 survivor of run r10 at line 289.
9: rtl/ahb_slave.sv:128,         hrdata carries meaning only in the OKAY     ``make xcheck-rtl`` fails on it: on a
``hrdata`` never reset           cycle of a read (interface document,        copy of the RTL with the reset taken out,
                                 section 4), which the bench compares, and   every one of its five runs saw hrdata
                                 every read loads it first.                  unknown for 195 to 245 ahb_clk cycles
                                                                             after power-up (XCHECK FAIL).
100 (control):                   Every job start loads ``odd_column`` in     ``make xcheck-rtl`` passes on the copy
rtl/peak_find.sv:436,            the same cycle that it sets                 without the reset, as the reasoning
``odd_column`` never reset       ``job_issuing``, and the column is read     expects; no own test.
                                 only while ``job_issuing`` is 1 (lines 386
                                 to 420), so its reset value is never
                                 read. Equivalent in effect.
107 (control):                   The mutant clears ``export_on`` while the   none. With the mutant, the frame run of
rtl/corr_ctrl.sv:490,            export's last word waits at the head of     ``make xcheck-rtl`` passed: the last word
``export_take`` inverted in      the buffer, and never if that word is       waited one cycle at the head,
``export_take && exp_last``      taken in the cycle it first stands there.   ``export_on`` fell that cycle early, and
                                 Each 64-bit word takes two trigger words,   the correlator's busy flag fell 365 us
                                 so the port takes at most every other       later, after the result emission.
                                 cycle, and the export's credit keeps the
                                 buffer filled behind the last word: the
                                 last word reaches the head while the port
                                 sends the previous one, and waits. Then
                                 ``export_on`` falls one cycle early, after
                                 the last issue, and changes neither a read
                                 nor a word. Equivalent in effect by this
                                 reasoning, which no proof backs.
================================ =========================================== ==========================================

Mutants 0, 100 and 107 are equivalent in effect by reasoning alone, and
the README's open items list them. Mutant 9 is caught by the project's own
four-state check, which ran on a copy of the RTL with the mutant applied by
hand (not a make target); sign-off's mutation check does not run it.

Figures against r10
===================

Both runs are whole sign-off runs from a clean checkout. Power, slack, IR
drop, cells and wire length are sign-off's figures (report.json of each
run), the power by kind and unit is the power check's instance table summed
by ``scripts/power_units.py``, clock insertion and skew are from ``make
clock_report`` on the routed database at the slow corner over every
core_clk sink with the bank clock pins, and the gates and gated share are
from ``make gating_report`` on the routed database. r10's power by unit is
the table of the release 1.1 plan (specification section 11.3), rounded to
0.1 mW. Shift mode setup of r10 and the worst gate enable are the layout
timer's figures of ``make closure-paths`` on sign-off's extraction; r10's
closure report had no gate enable group.

================================== ======================== ========================
figure                             r10 (commit ad289df)     r13 (commit 0cd61f7)
================================== ======================== ========================
checks passed, not applicable      30, 4                    30, 4
power, workload, typical corner    54.93 mW                 27.33 mW
  registers (power_units)          34.65 mW                 11.73 mW
  clock tree buffers               13.42 mW, 1,528 buffers  6.61 mW, 1,806 buffers
  clock gates                      3 gates                  0.32 mW, 136 gates
  banks                            3.8 mW                   3.59 mW
  sign-off's clock power           13.5 mW                  9.12 mW
clock gates, registers behind      3 gates, 2,416 of 8,672  136 gates, 8,411 of
them                               (27.9%)                  8,682 (96.9%)
synthesized cells, no banks        43,391                   39,974
synthesized cell area, no banks    745,564 um2              722,516 um2
placed cells                       55,074                   54,071
routed cell area, utilization      0.971 mm2, 58.2%         0.997 mm2, 58.8%
setup slack func slow, typ, fast   +1.057, +2.998, +3.439   +1.076, +2.799, +3.325
hold slack func slow, typ, fast    +0.359, +0.204, +0.121   +0.334, +0.191, +0.113
setup slack shift slow, fast       +25.209, +26.765 (1)     +24.778, +26.678
hold slack shift slow, typ, fast   n/a in record, +0.121    +0.334, +0.191, +0.113
worst gate enable, func slow       not reported             +2.124 ns (trg_ready to
                                                            u_trg_out.u_port_gate)
core_clk insertion, skew           1.922 ns, 0.536 ns       2.443 ns, 0.262 ns
ECO stage: hold cells added        1,296 (215 resized)      2,079 (111 resized)
static IR drop VDD, VSS            0.256% (3.07 mV),        0.148% (1.78 mV),
                                   0.139% (1.66 mV)         0.216% (2.60 mV)
signal wire                        3.62 m                   3.69 m
router, DRC, antenna violations    0, 0, 0                  0, 0, 0
lines, branches covered            98.40%, 97.03%           98.35%, 95.93%
mutants caught                     93.3% (control 100%)     90.0% (control 90.0%)
die area (goal 4,340,000 to        4,340,101.5 um2          4,340,101.5 um2
4,340,200 um2)
bench fe_cycles_per_event          1.000                    1.000
bench report_latency_cycles        45,007                   45,007
================================== ======================== ========================

(1) Layout timer on sign-off's extraction (``make closure-paths``).

The workload power fell by 27.6 mW, to 50% of r10's, against the target of
at most 38 mW. The registers gave 22.9 mW of it, the clock tree 6.8 mW: the
gated branches below each gate toggle only while it is open, although the
tree has 278 more buffers (the balancing of gated against ungated groups,
specification section 11.4). The cells fell by 3,417, since the hold muxes
went, while the routed cell area rose by 26,000 um2 with the 2,079 ECO hold
buffers and the longer tree. The ECO stage added 783 more hold cells than in
r10. Their cause was not analysed endpoint by endpoint; the tree is 0.52 ns
longer than in r10, and with it the part of the clock paths that
neighbouring registers do not share, which the data must cover at the fast
corner.

Power by unit: expected and saved
---------------------------------

The saving that the plan expected of each unit (specification section 11.3,
the sum of its groups' savings) beside what it saved in this run, as the
registers' power of the unit in r10 less that in r13. The expected savings
are upper bounds, because the power of data that changes stays.

================ ========= ========= ========= ========= ========= ==========
unit             registers gates     r10 mW    r13 mW    saved mW  expected
================ ========= ========= ========= ========= ========= ==========
peak_find        1,754     39        7.6       0.83      6.8       6.90
test_pipe        1,294     14        5.7       0.40      5.3       5.42
corr_ctrl        1,931     12        4.9       2.94      2.0       2.02
mask_ring        1,030     1         5.0       5.01      0.0       0 (gated
                                                                   in r10)
shadow_acc       661       16        3.4       1.08      2.3       2.52
sram_if          650 (2)   10        2.9       0.53      2.4       2.58
regfile          271       15        1.3       0.04      1.3       1.28
frame_ctrl       241       3         1.2       0.16      1.0       1.00
trg_out          241       5         1.1       0.09      1.0       1.03
evt_fifo         419       16        0.7       0.54      0.2       0.44
reg_bridge       140       3         0.5       0.09      0.4       0.47
ahb_slave        46        2         n/a       0.01      n/a       0.09
total registers  8,682     136       34.65     11.73     22.9      23.7
================ ========= ========= ========= ========= ========= ==========

(2) 640 read registers and the ten new read flags.

Every unit came within 0.25 mW of its expected saving (r10's figures are
rounded to 0.1 mW) but the event FIFO,
which saved 0.2 mW of the 0.44 expected. Its 352 entry registers still draw
0.32 mW, almost all internal power: evt_data changes in nearly every fe_clk
cycle of the workload, and a flop whose clock is held low still switches its
input stage with each change of D. The mask ring keeps 5.0 mW: it is open in
59% of the workload by design (release 1.0). The correlator's lanes keep
most of the correlator's 2.9 mW, since their accumulators run in every pass
cycle.

Power by group: expected and saved
----------------------------------

The same comparison for each gate or family of gates of specification
section 11.3, whose table gives the r10 power and the expected saving of
each. The r13 power is that of the registers behind the family's gates, as
``make gating_report`` lists them (build/pnr/reports/gating_members.tsv),
summed by ``scripts/power_units.py --members``; the gates' own 0.32 mW is
not in it. The list was written by the gating report of commit b65a9e2
on this run's routed database (the report of the run itself has no list;
its counts are the same).

========== ======================================= ===== ===== ====== ====== ====== ========
unit       gates                                   count bits  r10 mW r13 mW saved  expected
========== ======================================= ===== ===== ====== ====== ====== ========
sram_if    u_capture_gate                          10    640   2.994  0.467  2.53   2.58
shadow_acc u_s1_gate                               1     13    0.064  0.035  0.03   0.04
shadow_acc u_s2_gate to u_s6_gate                  5     240   1.237  0.513  0.72   0.81
shadow_acc g_bank[].u_address_gate                 4     36    0.252  0.129  0.12   0.14
shadow_acc g_bank[].u_data_gate                    4     256   1.303  0.167  1.14   1.18
shadow_acc u_count_gate                            1     64    0.293  0.104  0.19   0.19
shadow_acc u_flag_gate                             1     35    0.164  0.000  0.16   0.16
frame_ctrl u_sweep_gate                            1     12    0.061  0.003  0.06   0.06
frame_ctrl u_config_gate                           1     36    0.179  0.003  0.18   0.18
frame_ctrl u_frame_gate                            1     161   0.760  0.001  0.76   0.76
corr_ctrl  u_pass_gate                             1     58    0.286  0.190  0.10   0.12
corr_ctrl  g_frozen[].u_frozen_gate                2     18    0.124  0.052  0.07   0.08
corr_ctrl  u_band_gate                             1     106   0.570  0.370  0.20   0.23
corr_ctrl  u_emit_gate                             1     54    0.215  0.009  0.21   0.21
corr_ctrl  u_export_gate                           1     35    0.173  0.006  0.17   0.17
corr_ctrl  g_buffer[].u_buffer_gate                4     260   1.221  0.047  1.17   1.21
test_pipe  u_slot_gate                             1     37    0.140  0.004  0.14   0.14
test_pipe  g_tag[].u_tag_gate                      3     117   0.448  0.026  0.42   0.42
test_pipe  g_stage[].u_stage_gate                  8     1094  4.944  0.292  4.65   4.73
test_pipe  u_clear_gate                            1     12    0.059  0.000  0.06   0.06
test_pipe  u_rows_gate                             1     18    0.070  0.003  0.07   0.07
peak_find  u_request_gate                          1     54    0.254  0.064  0.19   0.21
peak_find  u_write_gate                            1     64    0.287  0.021  0.27   0.27
peak_find  g_mark_entry[].u_gate                   12    144   0.704  0.012  0.69   0.67
peak_find  u_job_gate                              1     42    0.184  0.111  0.07   0.07
peak_find  u_tag_gate                              1     24    0.119  0.020  0.10   0.10
peak_find  u_word/vertical/excess_gate             3     172   0.768  0.107  0.66   0.71
peak_find  g_parity[].u_gate                       2     152   0.628  0.067  0.56   0.59
peak_find  g_row[].u_gate                          3     198   0.758  0.043  0.71   0.74
peak_find  g_window_column[].g_window_row[].u_gate 6     228   0.879  0.035  0.84   0.86
peak_find  u_iteration_gate                        1     15    0.064  0.009  0.06   0.06
peak_find  u_replay_tag_gate                       1     21    0.100  0.001  0.10   0.10
peak_find  u_prev_gate                             1     55    0.208  0.006  0.20   0.21
peak_find  u_marker_gate                           1     107   0.488  0.001  0.49   0.49
peak_find  u_sum_gate                              1     88    0.394  0.003  0.39   0.39
peak_find  u_record_gate                           1     174   0.758  0.001  0.76   0.76
peak_find  g_timescale[].u_gate                    3     153   0.698  0.024  0.67   0.67
regfile    configuration gates                     15    264   1.306  0.003  1.30   1.28
trg_out    u_trigger_gate                          1     69    0.303  0.000  0.30   0.30
trg_out    u_hold_gate                             1     65    0.305  0.003  0.30   0.30
trg_out    u_number_gate                           1     24    0.115  0.000  0.12   0.11
trg_out    u_skid_gate                             1     34    0.167  0.000  0.17   0.17
trg_out    u_port_gate                             1     32    0.158  0.004  0.15   0.15
evt_fifo   g_entry[].u_gate                        16    352   0.500  0.323  0.18   0.44
reg_bridge u_held_gate                             1     43    0.090  0.000  0.09   0.09
reg_bridge u_access_gate                           1     43    0.215  0.014  0.20   0.21
reg_bridge u_response_gate                         1     33    0.167  0.008  0.16   0.17
ahb_slave  u_address_gate                          1     11    0.023  0.000  0.02   0.02
ahb_slave  u_read_gate                             1     32    0.068  0.000  0.07   0.07
total      the 133 new gates                       133   5,995 26.265 3.301  22.96  23.75
========== ======================================= ===== ===== ====== ====== ====== ========

Every family saved within 0.1 mW of its expectation but the event FIFO's
entries (0.18 of 0.44 mW, see above). The next largest shortfalls are the
accumulate stages s2 to s6 of the shadowgram (0.09 mW) and the stages of
the test pipe (0.08 mW); two families saved 0.02 mW more than expected.
The families open in most cycles, the peak finder's job gate and the
correlator's pass and band gates (duties of 0.585 to 0.588), saved 0.07,
0.10 and 0.20 mW, as their duties allowed.

Gating report
-------------

``make gating_report`` (flow/gating_report.tcl) read the routed database and
counted, for each clock gate, the registers in the fan-out of its output.
The report's head and tail (build/pnr/reports/gating.rpt):

::

   Clock gates of fill.odb

   gate                                         cell             clock     registers
   sg_a0.u_capture_gate.u_cell                  sg13g2_slgcp_1   core_clk         64
   ...
   u_corr_ctrl.u_acc_gate.u_cell                sg13g2_slgcp_1   core_clk        696
   u_corr_ctrl.u_result_gate.u_cell             sg13g2_slgcp_1   core_clk        696
   u_evt_fifo.g_entry[0].u_gate.u_cell          sg13g2_slgcp_1   fe_clk           22
   ...
   u_mask_ring.u_gate.u_cell                    sg13g2_slgcp_1   core_clk       1024
   ...
   u_trg_out.u_trigger_gate.u_cell              sg13g2_slgcp_1   core_clk         69

   gates               136
   registers          8682
   behind a gate      8411
   share              96.9%

   ok    96.9% of the registers are behind a clock gate, at least 75.0%

``make gating_report_fault`` ran the check on a copy with every gate's
output cut from its registers; it failed as it must (0.0%, under 75.0%).

Clock tree
----------

``make clock_report`` on the routed database, slow corner, extracted:

::

   core_clk on fill.odb, slow corner, extracted
     sinks      count  min (ns)  max (ns)
     register     222     2.274     2.443
     gated       7973     2.182     2.405
     bank          10     2.266     2.377
     earliest  u_peak_find.g_row[2].value[32]$_DFF_P_/CLK at 2.182 ns (gated)
     latest    u_peak_find.recompute_step[0]$_DFFE_PN0P_/CLK at 2.443 ns (register)
   ok    insertion delay 2.443 ns is at most 3.000 ns
   ok    skew 0.262 ns is within 0.600 ns

The gated registers, the ungated ones and the bank clock pins overlap: the
balancing of specification section 11.4 brought each group within 0.26 ns
of the latest sink. ``make clock_report_fault`` failed on a 50 ps skew limit
as it must. The arrivals by clock and corner of ``make closure-paths``
(late rising edge with the derate, from the clock pin):

::

   clock     corner sinks     count      min     mean      max   spread
   core_clk  slow  register   8195    2.347    2.440    2.583    0.236
   core_clk  slow  bank         10    2.381    2.421    2.489    0.108
   fe_clk    slow  register    388    2.758    2.835    2.906    0.149
   ahb_clk   slow  register     99    2.719    2.745    2.769    0.050

Layout
======

The routed layout of this run (``make doc-image``), as in the README:

.. image:: ../doc/layout.png
   :width: 800

Timing paths
============

``make closure-paths`` (flow/closure_paths.tcl) timed the routed block on
sign-off's extracted parasitics at the slow and fast corners in each mode,
with the sign-off constraints, and wrote the reports into build/closure/.
The summaries, shortened to the groups that bind (slack in ns). The worst
hold reads 0.107 ns there against sign-off's 0.113 on the same SPEF.

::

   === func slow
   worst     setup   1.076  u_peak_find.replay_timescale[1]$_DFFE_PN0P_/Q u_peak_find.block_sum[24]$_DFF_P_/D
   worst     hold    0.330  haddr[7]                                 u_ahb_slave.bus_addr[5]$_DFF_PN0_/D
   trg_in    setup   2.124  trg_ready                                u_trg_out.u_port_gate.u_cell/GATE
   trg_out   setup   1.710  u_trg_out.trg_valid$_DFFE_PN0P_/Q        trg_valid
   bank_in   setup   4.441  u_peak_find.write_data[4]$_DFFE_PP_/Q    sky2_0.u_macro.u_macro/A_DIN[4]
   bank_in   hold    0.489  u_shadow_acc.g_bank[0].req_data[59]$_DFF_PN0_/Q sg_a0.u_macro.u_macro/A_DIN[59]
   bank_out  setup   1.130  sky1_0.u_macro.u_macro/A_DOUT[45]        sky1_0.rdata[45]$_DFF_PN0_/D
   logic     setup   1.076  u_peak_find.replay_timescale[1]$_DFFE_PN0P_/Q u_peak_find.block_sum[24]$_DFF_P_/D
   gate_en   setup   2.124  trg_ready                                u_trg_out.u_port_gate.u_cell/GATE
   gate_en   hold    0.910  u_frame_ctrl.busy_core_q$_DFF_PN0_/Q     u_frame_ctrl.u_config_gate.u_cell/GATE
   === func fast
   worst     setup   3.231  u_trg_out.trg_valid$_DFFE_PN0P_/Q        trg_valid
   worst     hold    0.107  haddr[7]                                 u_ahb_slave.bus_addr[5]$_DFF_PN0_/D
   bank_in   hold    0.148  u_peak_find.req_we[3]$_DFF_PN0_/Q        sky1_1.u_macro.u_macro/A_REN
   logic     hold    0.118  u_test_pipe.rows_written[12]$_DFFE_PN0P_/Q u_test_pipe.g_stage[7].timescale[1]$_DFF_P_/SCD
   gate_en   hold    0.328  u_frame_ctrl.busy_core_q$_DFF_PN0_/Q     u_frame_ctrl.u_config_gate.u_cell/GATE
   === shift slow
   worst     setup  24.743  evt_valid                                u_evt_fifo.evt_ready$_DFF_PN0_/D
   scan_in   hold    0.589  scan_in[3]                               u_corr_ctrl.g_lane[7].u_lane.result[21]$_DFF_P_/SCD
   scan_out  hold    0.539  u_corr_ctrl.sky_value[4]$_DFFE_PN0P_/Q   scan_out[3]
   === shift fast
   worst     hold    0.107  haddr[7]                                 u_ahb_slave.bus_addr[5]$_DFF_PN0_/D
   scan_in   hold    0.158  scan_in[0]                               sky2_0.rdata[0]$_DFF_PN0_/SCD
   scan_out  hold    0.207  u_corr_ctrl.sky_value[4]$_DFFE_PN0P_/Q   scan_out[3]

Worst setup, func slow: the peak finder's block sum
---------------------------------------------------

u_peak_find.replay_timescale[1] to u_peak_find.block_sum[24], slack +1.076
ns: launch clock 2.564 ns, 45 cells of the replay's block sum, arrival
9.355 ns, capture clock 2.261 ns, uncertainty 0.261 ns, reconvergence
0.061 ns, setup 0.325 ns. The capture clock comes 0.30 ns before the
launch clock. The read of bank sky1_0 follows at +1.130 ns (bank clock 2.489 ns,
capture register 2.226 ns).

Worst gate enable, func slow
----------------------------

::

   clock core_clk (rise edge)                       0.000
   clock network delay (propagated)                 2.478
   input delay of trg_ready, 5 cells to
   u_trg_out.u_port_gate.u_cell/GATE                7.835   data arrival
   clock core_clk (rise edge)                       8.695
   clock network delay (propagated)        1.779   10.474
   clock uncertainty                      -0.261   10.213
   library setup time                     -0.253    9.960   required
   slack (MET)                                      2.124

The gate's clock arrives 0.70 ns ahead of the mean core_clk arrival from
which the port budgets count. After the 3.9 ns input delay of trg_ready (its
budget), five cells take 1.457 ns to the gate, which leaves 2.124 ns. The
report gives the worst enable of each clock, so every core_clk gate enable
has at least this slack; the worst of ahb_clk that starts at a register,
u_reg_bridge.response_error to u_ahb_slave.u_read_gate, has +7.624 ns.

Worst hold, func and shift fast
-------------------------------

haddr[7] to u_ahb_slave.bus_addr[5]/D, slack +0.107 ns (sign-off +0.113):
the input's hold budget against the AHB clock (launch clock 1.037 ns, two
buffers, capture clock 1.147 ns, uncertainty 0.050 ns, hold 0.101 ns). The
worst core_clk hold is u_test_pipe.rows_written[12] to the scan input of
u_test_pipe.g_stage[7].timescale[1] (+0.118 ns), a scan connection from a
register clocked at 0.986 ns into one clocked at 1.126 ns.

Port paths against their budgets
--------------------------------

Slack in ns, from the summaries above.

=========== ========== ============ ============ ============
interface   budget     setup, slow  hold, slow   hold, fast
=========== ========== ============ ============ ============
evt in      11 ns      10.193       0.673        0.203
evt out     10 ns      12.363       0.989        0.466
AHB in      10 ns      6.054        0.330        0.107
AHB out     9 ns       9.034        0.534        0.180
trg in      3.9 ns     2.124        0.749        0.218
trg out     4.3 ns     1.710        0.997        0.354
scan in     10 ns      27.154 (3)   0.589 (3)    0.158 (3)
scan out    10 ns      26.549 (3)   0.539 (3)    0.207 (3)
bank in     (internal) 4.441        0.489        0.148
bank out    (internal) 1.130        5.903        2.152
=========== ========== ============ ============ ============

(3) Shift mode, 25 MHz.

ECO stage
=========

build/pnr/reports/eco.rpt, shortened:

::

   eco on route.odb, margins hold 0.1 ns and setup 0.1 ns
   before
     hold   slow        worst   0.200 ns against 0.100
     hold   fast        worst   0.062 ns against 0.100
     hold   shift_fast  worst   0.062 ns against 0.100
     setup  slow        worst   0.962 ns against 0.100
     slew 0, capacitance 0, fanout 0 pins over their limit
   repair: hold to 0.1 ns
   changed: 2079 cells added, 111 resized, 0 removed, 3995 nets rerouted
     added sg13g2_buf_1 2047, sg13g2_buf_2 6, sg13g2_dlygate4sd1_1 21,
     sg13g2_dlygate4sd2_1 5
   after
     hold   slow        worst   0.335 ns against 0.100
     hold   fast        worst   0.109 ns against 0.100
     hold   shift_fast  worst   0.109 ns against 0.100
     setup  slow        worst   0.962 ns against 0.100
     slew 0, capacitance 0, fanout 0 pins over their limit
   nothing misses after the repair

Sign-off then read +0.113 ns of hold and +1.076 ns of setup on its own
extraction. ``make eco-proof`` ran the stage on a copy with a planted 0.2 ns
hold margin: it added 8,948 cells, resized 594, rerouted 17,994 nets, and
its check then passed. ``make eco-proof-fault`` failed on hold with the
stage skipped, as it must.

Own checks
==========

=========================== ==============================================
check                       result
=========================== ==============================================
latency                     374,624 cycles watched, 0 port lines failed,
                            LATENCY PASS
latency-fault               fails on both faults
stream-time-fault           fails: a record offered 11,576 cycles after
                            close, the faulty model expects 11,577
scan-shift                  eight chains pass (1,365, 1,366 x 5, 388 and
                            99 flops)
scan-shift-fault            fails on chains 3 and 6 alone
xcheck (RTL, netlist)       five runs each pass (together, core, fe, ahb,
                            frame)
xcheck-fault                fails with trg_valid and trg_last unknown
equiv-final                 placed equal to the RTL (scan_en 0), routed
                            equal to placed, both EQUIVALENT, exit 0
equiv-final-fault           fails on one changed gate
clock_report                2.443 ns at most 3.0, 0.262 ns within 0.6
clock_report_fault          fails on a 50 ps skew limit
gating_report               96.9% of the registers behind a gate, at
                            least 75%
gating_report_fault         fails with every gate's output cut (0.0%)
floorplan-check             every item passes
check_floorplan_fault       fails on the rotated bank
eco-proof                   the planted 0.2 ns hold miss is repaired
eco-proof-fault             fails on hold with the stage skipped
handoff-check               HANDOFF CHECK PASS: model within 20 ps of the
                            flat block at every corner and interface, LEF
                            size and 181 pins equal the DEF, 54,081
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
cachalote.gds                      68,936,768 99bb04069db01356647aea96e8030bd43eb2ab725976e13ca9753684585394e2
cachalote.v                        9,082,412  ac84b4d6bdd20d15d9f50ce19bf9c2547e9ac38c3ec995c1bdafbd9249570896
cachalote_pg.v                     10,705,174 2e0f3e23e878a837c0bc2c0ac1b87248ba517ee7c69a78d4c13373ae95ef9be9
cachalote_slow_1p08V_125C.spef     60,883,556 0be1e5fc8040e904182e7127ce405cdc7a124bc58c36dae82799d73bdf280c39
cachalote_typ_1p20V_25C.spef       60,883,553 5b3947357851e8fef134ed52627abb9272d39d033e5d65a023c2446779491856
cachalote_fast_1p32V_m40C.spef     60,883,556 438c12f0aebae9a226e6be481a595daedec56c85335c5dfa8dcb94662fc9ebeb
cachalote.lef                      65,046     eebceca33279b5e81745f71f0e9733e6e017497ca56d70385ea3beca00e552aa
cachalote_slow_1p08V_125C.lib      548,541    a3d032271e896656be94a5590ab552c2dd94ed4cafced5ad9a72b50193599832
cachalote_typ_1p20V_25C.lib        550,228    1a2763a78fb70463581111c2beb9c614049f202826c396511894281a678b0a61
cachalote_fast_1p32V_m40C.lib      546,693    4ed8cec76cad16f346ab1d2ddbb04c5da30d8d458da3c942e6119b3f74b9c2e9
cachalote_func.sdc                 6,394      f2b5ed0241d63dd954730069bafe95db307641a14cd9ecaf9908b69666421c76
cachalote_shift.sdc                6,108      a8c19307910c365f95cb16f2452bb40ca7969c6e72bea5d9d4b177095fff8694
================================== ========== ================================================================

Run outside the regression
==========================

The negative floor of the 1.024 s stack (the survivor at rtl/test_pipe.sv
line 356) lies beyond the bench's time, so ``make bench-floor`` runs the
bench's floor test over 371 windows; it is not part of ``make signoff``. It
ran on 2026-12-23 from 19:40 to 20:49 UTC on the RTL of commit 252fe7c,
which is that of the release commit, with the run built by Verilator
(tools/README.rst section 2.5):

::

   NOTE  11327.700 ns [floor] sky pixel 44 driven down over 371 windows
   NOTE  1694311627.700 ns [floor] first frame with a saturated stack: 368 of 371
   NOTE  1694312627.700 ns [floor] 371 frame records, 125 trigger records,
         0 exports, 0 aborts, 67741285 events, 57 AHB transfers
   NOTE  1694312627.700 ns [floor] 496 records offered in the cycle the model gives
   BENCH PASS
   (3,854 s of simulation, 1,040 MB; 745 s in run r10 before the gating)

Every frame record was compared with the model, the stack of pixel 44
ended at -2^26, and frames 369 and 370 showed the saturation held. The
simulation took five times as long as on the RTL of release 1.0; the gated
clocks are the change between them, and the cause inside the simulator was
not examined.

``make bench-floor-fault`` ran the same test on a test pipe whose negative
saturation gives -1, which is the survivor's effect (2026-12-23, 20:38 to
21:50 UTC, 3,954 s of simulation); it failed as it must:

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
no package. Power comes from a run without cell delays, so glitches, and any
glitch power at the gates' outputs, are left out. The rtl check leaves 74
compare points to its random cycles. Sign-off's crossing check did not
search shift mode and took core_rst_n's listed crossing on its reason. The
scan shift is a zero-delay simulation of function, shift timing rests on
sign-off's slack in shift mode, and the capture cycle is neither timed nor
simulated; in particular the fall of scan_en into capture, which opens or
closes every gate, is timed in neither mode (design review, case G8). No
chip-level route over the block's LEF was tried.
