.. ----------------------------------------------------------------------------
.. r16_clock_order.rst      trial layouts of the clock-ordered chains
.. ----------------------------------------------------------------------------

=====================================================
r16 Trial layouts of the clock-ordered scan chains
=====================================================

Three layouts were built in the working tree on 2026-12-24 between 03:40
and 04:15 UTC, each from floorplan to GDS with ``make final`` (about four
minutes a layout at four router threads), while the scan order, the capture
mode and the ECO options were written. Each was judged by the ECO report,
``make hold_cells`` and a partial sign-off (``signoff run ... --only``). The
figures of this record are those of the last layout, trial C, unless a
trial is named. Trial C is the layout that run r17 rebuilt from a clean
checkout.

Trial A
=======

The chains were stitched again in clock order after the tree (flow/
scan_order.tcl), and the capture mode was added with the crossings bounded
as in func. Chain 1 held only correlator lane registers, which have no
reset, and the stage stopped; the chain now takes a register that may end
it from its neighbour in exchange for its last one.

The clock tree stage's hold repair then found 3,747 ends under its margin,
the worst -2.202 ns at the scan enable pins, and padded the scan_en tree
with strings of delay cells (a path of 27 ns at the slow corner). The
constraints had set scan_en's minimum delay with -add_delay for every
clock, so reading them again after the tree kept the first reading's
minimum, which has no reference pin and counts from the ideal edge. On the
clock-ordered database the same report read -1.19 ns with the old file and
+0.01 ns with the minimum set without -add_delay for the first clock.

The ECO stage added 1,535 cells for 23 ends under its 0.1 ns margin:

::

   [INFO RSZ-0046] Found 23 endpoints with hold violations.
       final |     164 |    1535 |            0 |    +0.4% |   0.126 |   0.000 | ...
   [INFO RSZ-0032] Inserted 1535 hold buffers.

The router's hold repair pads ends that meet the margin narrowly as well as
those under it. With ``-hold_missed_only`` (tools/tools.mk) the same
database took 17 cells. 63 of the 1,535 reached scan data pins, 1,040
register data pins. A partial sign-off of trial A (structure, equiv,
crossings and the timing group) passed 11 checks in all three modes.

Trial B
=======

The constraints were fixed as above. The scan_en tree lost its padding
(capture setup at the slow corner +21.3 ns against +12.4 ns), and the ECO
stage added 28 cells. The read-back check of the hand-off views then failed
on the capture model of scan_en:

::

   FAIL  model capture slow scan_en setup top  23.5955  flat  21.3244  gap +2.2711 ns (at most 0.020)

The worst flat path ran from scan_en, timed against fe_clk, to a core_clk
register under the crossing bound, which ignores clock latency. No timing
view of the block can carry such a bound on a port, and the constraints
time the clocks in phase in capture instead, as in shift (specification
section 5.7).

Trial C
=======

The clocks are timed in phase in capture. The clock tree stage's report
of the second stitching:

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

Of 151 links between clock groups, 23 capture on a register clocked later
than the launching one, by 41 ps at most (slow corner, placement
parasitics). The links' length between register centres is 263.6 mm,
against 170.1 mm for the chains stitched by place (scan_chains.txt of r15).

On the routed database before the ECO stage, ends under the 0.1 ns hold
margin at the fast corner in func:

============================= ====== ========
pin                           r15    trial C
============================= ====== ========
register data (D)             10     18
scan data (SCD)               53     1
bank inputs                   19     18
all                           82     37
============================= ====== ========

The clock tree stage added 542 hold cells (r15: 690). The ECO stage added
17 cells, none on a scan link (hold_cells.rpt). Every link of the routed
chains, by ``make hold_cells`` of commit 82bbb8c:

=============================== ====== ========
link                            r15    trial C
=============================== ====== ========
same leaf net                   3,648  7,404
same gate, other leaves         1,604  1,080
both ungated, other leaves      31     40
different gates                 3,148  130
gated and ungated               243    20
from a scan input               8      8
=============================== ====== ========

A partial sign-off of trial C (--only timing,crossings, build/signoff/t2)
passed 9 checks: setup +1.097 ns (func, slow), hold +0.094 ns (fast, every
mode), capture setup +22.197 ns (slow) and hold +0.094 ns (fast). The
three equivalence proofs passed and equiv-order-fault failed as it must;
``make scan-shift`` and ``make scan-capture`` passed, and
``make scan-capture-fault`` failed on the registers of the tied gate alone.
``make handoff-check`` passed 43 items, the capture model among them
(scan_en setup gap -0.002 ns at the slow corner). Global routing left 6
gcells over capacity (r15: 3), and detailed routing was clean; the wire is
3.78 m (r15: 3.64 m).
