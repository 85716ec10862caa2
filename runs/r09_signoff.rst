.. ----------------------------------------------------------------------------
.. r09_signoff.rst          fourth whole sign-off run, SIGNOFF PASS
.. ----------------------------------------------------------------------------

=====================================
r09 Fourth whole sign-off run, passed
=====================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 3cbdc4d, on the frozen RTL of commit fd98110. It rebuilt
every level to GDS, ran ``signoff run signoff/cachalote.toml --record``
(35 minutes, DRC the longest at 2,110 s) and then the project's own checks.
The command ended with SIGNOFF PASS, and every own check passed and each
fault target failed as it must. runs/signoff.csv holds the figures it
recorded. A second build of the same commit in another folder gave a
byte-identical routed netlist.

::

   PASS  lock design size structure equiv crossings coverage grid bench
   PASS  antenna macros placement parasitics electrical slack corners
   PASS  routing power constrained exceptions clocks sdc ir lvs gatesim
   PASS  rtl mutants drc goals
   N/A   frozen rebuilt levels faults record
   SIGNOFF PASS cachalote: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record
   signoff: the command exited 0; own checks failed: none

The command's notes that bear on what was judged are these.

::

   rtl       not a full proof: 79 of 28898 compare points rest on 20000
             random cycles (u_test_pipe.c_mean_new[30], ... and 76 more)
   mutants   survivor 0: rtl/peak_find.sv:58, survivor 20:
             rtl/test_pipe.sv:289, survivor 91: rtl/peak_find.sv:987
   coverage  29 points in constant functions, or in code that constants
             switch off, are not counted
   power     activity comes from a run without cell delays, so glitch
             power is left out
   ir        static, with ideal supplies: VDD over its 51 pin shapes on
             TopMetal1; VSS over its 48 pin shapes on TopMetal1
   drc, lvs  black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist

Figures
=======

The figures below are from this run on the routed design. Clock insertion
and skew are from ``make clock_report`` (flow/clock_report.tcl) on the
routed database at the slow corner, over every core_clk sink with the macro
clock pins.

============================== ======================
figure                         value
============================== ======================
setup slack, slow corner       +1.059 ns (func)
hold slack, worst              +0.116 ns (shift, fast)
hold slack, func fast          +0.128 ns
core_clk insertion, skew       1.915 ns, 0.367 ns
static IR drop                 0.259% (3.10 mV)
power, workload                54.8 mW
router and DRC violations      0, 0
lines, branches covered        98.4%, 97.0%
mutants caught                 93.3% (control 95.0%)
synthesized cells              43,492 without macros
placed cells with fill-free    54,946
cell area, utilization         0.972 mm2, 58.2%
signal wire                    3.61 m
die, core                      2,551.50 x 1,701.00 um, 2,531.04 x 1,678.32 um
bench fe_cycles_per_event      1.000
bench report_latency_cycles    45,007
============================== ======================

Own checks
==========

=========================== ==============================================
check                       result
=========================== ==============================================
latency                     64 port lines, every access as specified
latency-fault               fails on both faults
scan-shift                  SCAN PASS, eight chains
scan-shift-fault            fails on chains 3 and 6 alone
xcheck (RTL, netlist)       ten runs pass
xcheck-fault                fails with trg_valid and trg_last unknown
equiv-final                 routed equal to placed (and placed to RTL)
equiv-final-fault           fails on one NAND made a NOR
clock_report                1.915 ns at most 3.0, 0.367 ns within 0.6
clock_report_fault          fails on a 50 ps skew limit
floorplan-check             every item passes
check_floorplan_fault       fails on the rotated bank
=========================== ==============================================

What was not checked
====================

The banks are black boxes to DRC and LVS. The IR drop is static, fed at
every TopMetal1 pin shape, with no package. Power comes from a run without
cell delays. The scan shift is a zero-delay simulation of function, and
shift timing rests on sign-off's slack in shift mode. Beside sign-off's antenna check, a stricter copy of the kit's antenna deck,
made at run time outside the project, which excuses a net only for a
protection diode of over 0.16 um2 on it and otherwise holds every gate to
the limit without a diode, was run with KLayout on the merged GDS of this
run (17 minutes). Its report holds no item in any of
its 31 rules (Ant.a to Ant.i).
