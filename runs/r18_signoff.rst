.. ----------------------------------------------------------------------------
.. r18_signoff.rst          whole sign-off run of release 1.3, SIGNOFF PASS
.. ----------------------------------------------------------------------------

===================================================
r18 Whole sign-off run of release 1.3, passed
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit c8d1ebf, in a folder beside the lock files, with an empty
build folder and an empty HOME, on 2026-12-24 from 05:34 to 06:27 UTC. The
target built the hand-off views first, so the run rebuilt every level from
the RTL to GDS and the views, ran ``signoff run signoff/cachalote.toml
--record`` (DRC the longest check) and then the project's own checks. The
command ended with SIGNOFF PASS: 30 checks passed in func, shift and capture
at the slow, typical and fast corners, with the lock of the testbench and
limits, the outline goal and the eight rebuilt views among them; every own
check passed and each fault target failed as it must. runs/signoff.csv
holds the figures that it recorded. ``make metal-eco-proof
SIGNOFF_CORES=4`` ran in the same checkout from 05:40 to 06:16 UTC, once the
layout was built (section "Rehearsal" below).

The RTL is that of release 1.1 (commit 252fe7c) and the spare cells those
of release 1.2. The chains are stitched again in clock order after the tree
(specification section 5.6), the capture mode is timed (section 5.7), and
the ECO stage mends only the ends under its 0.1 ns hold margin, aiming
0.02 ns past it. The layout is that of run r17 up to the routing stage; run
r17 failed the project's ECO proof, which led to the ECO stage's aim past
the margin (runs/r17_release_candidate.rst).

The command's check lines, as it printed them (notes left out):

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  bench        15 of 15 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 400 s
   PASS  electrical   28 of 28 items passed, 409 s
   PASS  corners      15 of 15 items passed, 416 s
   PASS  slack        51 of 51 items passed, 424 s
   PASS  crossings    11 of 11 items passed, 442 s
   PASS  routing      6 of 6 items passed, 449 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  macros       7 of 7 items passed, 488 s
   PASS  exceptions   3 of 3 items passed, 608 s
   PASS  clocks       33 of 33 items passed, 608 s
   PASS  constrained  26 of 26 items passed, 608 s
   PASS  sdc          31 of 31 items passed, 609 s
   PASS  power        5 of 5 items passed, 657 s
   PASS  lvs          10 of 10 items passed, 771 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  gatesim      20 of 20 items passed, 882 s
   PASS  rtl          7 of 7 items passed, 1020 s
   PASS  mutants      2 of 2 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 2201 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cachalote: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks ended with:

::

   signoff: the command exited 0; own checks failed: none

Against release 1.2
===================

The table compares r18 with r15, the whole sign-off of release 1.2, on the
same RTL. Slacks are sign-off's, on its extraction.

=================================== ============= =============
figure                              r15           r18
=================================== ============= =============
placed cells                        55,323        53,769
cell area (um2)                     1,016,238     1,006,065
utilization                         59.3%         59.0%
cells added by the ECO stage        2,114         205
  of them on scan data only         1,394         13
  on register data                  371           166
  at bank inputs                    121           17
clock tree stage's hold cells       690           542
scan links across clock branches    3,391         150
scan link length (mm)               170.1         263.6
wire (m)                            3.64          3.78
global-route overflow (gcells)      3             6
power, workload (mW)                27.41         27.40
setup, func slow (ns)               +1.063        +1.097
setup, func typical (ns)            +2.853        +2.840
setup, func fast (ns)               +3.358        +3.364
hold, func fast (ns)                +0.112        +0.101
hold, func typical (ns)             +0.192        +0.177
hold, func slow (ns)                +0.338        +0.310
setup, shift slow (ns)              +24.930       +24.806
hold, shift fast (ns)               +0.112        +0.101
setup, capture slow (ns)            not timed     +22.189
setup, capture typical (ns)         not timed     +24.774
setup, capture fast (ns)            not timed     +26.225
hold, capture slow (ns)             not timed     +0.310
hold, capture typical (ns)          not timed     +0.177
hold, capture fast (ns)             not timed     +0.101
insertion, own script (ns)          2.448         2.437
skew, own script (ns)               0.273         0.265
IR drop VDD / VSS                   0.158/0.213%  0.189/0.186%
=================================== ============= =============

The scan links across clock branches are those whose two registers hang on
different clock gates or on a gated and an ungated branch, counted by
``make hold_cells`` of commit 82bbb8c on each run's routed database; the
scan link length is the distance between the centres of successive
registers, from the placement stage's report for r15 and the clock tree
stage's for r18. The ECO cells of r15 padded ends that met the margin too;
those of r18 mend only ends under it (tools/README.rst, section 2.6).

The worst slack of scan_en in capture (``make closure-paths``):

=============================== ============== =============
end                             setup, slow    hold, fast
=============================== ============== =============
scan enable pin of a flop       +22.191 ns     +0.276 ns
test enable of a clock gate     +22.566 ns     +0.583 ns
=============================== ============== =============

Both setup ends are bank capture flops and gates, and the hold ends are a
correlator lane register and the test pipe's tag gate.

Scan order and ECO cells
========================

The clock tree stage's report of the second stitching:

::

   chain  domain      flops  groups crossing later_to  worst_ns  wire_mm
   7      ahb_clk        99       4        3        0     0.004      1.9
   0      core_clk     1365      37       37        6     0.013     48.6
   1      core_clk     1366       5        4        1     0.014     33.6
   2      core_clk     1366       7        6        1     0.016     33.6
   3      core_clk     1366      46       46        8     0.022     53.3
   4      core_clk     1366      20       20        3     0.041     41.3
   5      core_clk     1366      19       19        3     0.009     42.9
   6      fe_clk        388      17       16        1     0.002      8.7

``make hold_cells``:

::

   Cells that the ECO stage added to route.odb: 205 (34 resized)
        166  flop data
         13  flop scan data
          9  bank A_ADDR
          7  bank A_DIN
   scan links that new cells reach, by the clocks of their two ends
         10  different gates
          3  from no register
   every scan link of the chains, by the clocks of its two ends
       7404  same leaf net
       1080  same gate, other leaves
        130  different gates
         40  both ungated, other leaves
         20  gated and ungated
          8  from a scan input

The three links "from no register" start at a scan input port.

Capture test
============

The head of ``make scan-capture`` on the routed netlist:

::

   scan-capture: build/pnr/final.v: 8682 flops on 8 chains, 113 unused spare flops left out, 86 held input bits
   scan-capture: reference build/synth/cachalote.v: 8682 registers, 136 clock gates, evaluated in 5 s
   scan-capture: patterns per clock: core_clk 32, fe_clk 32, ahb_clk 32
   clock        compared    changed mismatches     masked   unknowns
   core_clk       266752      55443          0      11072          0
   fe_clk         277824        641          0          0          0
   ahb_clk        277824        179          0          0          0
   compared bits 822400, mismatches 0, unknowns 0, masked 11072
   masked share 1.33% of 833472 bits
     masked   11072 bits at   640 registers  bank read data: capture flop whose gate the loaded read flag opens
   SCAN CAPTURE PASS

``make scan-capture-fault`` tied the test enable of the mask ring's gate
(1,024 registers) high and the test failed on registers behind that gate
alone. ``make equiv-order-fault`` showed the clock-ordered and the placed
netlists differ with scan_en free, and the three proofs passed.

Rehearsal
=========

``make metal-eco-proof`` patched a copy of the routed database with
eco/error_flag/metal.patch and ran sign-off with
signoff/metal_eco_proof.toml:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    3 of 3 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  frozen       3 of 3 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 379 s
   PASS  electrical   28 of 28 items passed, 422 s
   PASS  corners      15 of 15 items passed, 435 s
   PASS  slack        51 of 51 items passed, 435 s
   PASS  routing      6 of 6 items passed, 459 s
   PASS  clocks       33 of 33 items passed, 1046 s
   PASS  lvs          10 of 10 items passed, 1270 s
   PASS  rtl          7 of 7 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 2162 s

The frozen check found base layers, pins and outline unchanged, with cells
added, removed, resized and moved 0 and 14 nets rerouted; the verdict is
PARTIAL by design, since the rehearsal runs the checks that bear on a
metal-only change. The bench was not run on the changed RTL.

Paths
=====

``make closure-paths`` on sign-off's extraction:

::

   == func slow
   worst     setup   1.096  sg_b0.u_macro.u_macro/A_DOUT[62]         sg_b0.rdata[62]$_DFF_PN0_/D
   worst     hold    0.310  u_test_pipe.g_stack[3]$_DFF_P_/Q         u_test_pipe.h_stack[3]$_DFF_P_/D
   == func fast
   worst     hold    0.101  u_test_pipe.g_tag[2].entry[19]$_DFF_P_/Q u_test_pipe.a_value[19]$_DFF_P_/D
   == capture slow
   worst     setup  22.191  scan_en                                  u_shadow_acc.g_bank[1].req_data[0]$_DFF_PN0_/SCE
   == capture fast
   worst     hold    0.101  u_test_pipe.g_tag[2].entry[19]$_DFF_P_/Q u_test_pipe.a_value[19]$_DFF_P_/D

The read path of bank sg_b0 now binds setup, 0.03 ns ahead of the peak
finder's path that bound in r15. The layout picture is doc/layout.png.

Views
=====

``make handoff-check`` passed, the capture model of scan_en within 2.1 ps
of the flat block at every corner. The views' sums:

::

   file                                      bytes  sha256
   cachalote.gds                          68931010  e3e8d4aed89750bf5854a20fe4797b928053b22058ec16a45a70da67654f8c18
   cachalote.lef                             65212  5c509d86d683a17173d03b14de4b501eef50ec859c2e1b1534aab01effb6747a
   cachalote.v                             9080560  e91b201b2625e806e1563abff5bbef90574e10a74cbf89141a9f7915bc1b3c68
   cachalote_capture.sdc                      6295  2ff2fa24f8a6e7b008afb48c541e48347e3344b4c5a5f019e7df0d9c1d308a4e
   cachalote_fast_1p32V_m40C.lib            555147  da0f1a01c367c39ddf3881d4e3509d1128f98bef59bc56ebc4787d492e6e74d8
   cachalote_fast_1p32V_m40C.spef         60953616  a099cdbec0c11cb8d4305ea9a463d1fb222e2c4111a9a526437ca53171f97d64
   cachalote_func.sdc                         6394  17ac7f8abae2f73bf0598948cc55ef0b5e06fc5d51f65232ffed0f2729c10ba1
   cachalote_pg.v                         10694262  d432526be8c47503085dd1bf5aade0303d15106df3b68a04eb354c8a16370ac0
   cachalote_scan_chains.txt                393518  1d5bd656c3b032127dd6eae67a854e54424ff4f345c021bd0bf7513858734857
   cachalote_shift.sdc                        6108  e6235ab292a1768a9bb40bccc2e48b66f7c75f86f48ffd25d88a85d9a8599674
   cachalote_slow_1p08V_125C.lib            557525  bcec2fb3c1c27f1958fc9aecf00299f93d54b146740ea31ef2be448f2334683c
   cachalote_slow_1p08V_125C.spef         60953616  5c6c1b24f81418f6e763e4d1325c08ad9e78db3ba8d228d68e63145596d293ba
   cachalote_typ_1p20V_25C.lib              556934  f505078ea5dbcfc6ee9ea2df8e14478b2b1328a8074cd2e929f01fd6cf2cf7dc
   cachalote_typ_1p20V_25C.spef           60953613  94e9567fd5bde6430ad4623db05a068e076be50ae47ef8145c30efe26ef07dcb

Not run or not checked
======================

- The bench was not run on the rehearsal's changed RTL.
- The capture test uses random patterns; it measures no fault coverage,
  and no ATPG was run (README, open items).
- The banks' read data is masked in capture, and the reset pins are held
  inactive, so neither is tested by scan.
