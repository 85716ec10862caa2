.. ----------------------------------------------------------------------------
.. r22_memory_test.rst      first layouts of the memory test RTL
.. ----------------------------------------------------------------------------

==============================================
r22 First layouts of the memory test RTL
==============================================

The memory test RTL (commit 7f1b0d1, the plan of specification section 14
after its review) was taken through synthesis and the layout stages in the
working tree on 2026-12-24 between 15:35 and 16:15 UTC, at 4 threads, with
the constraints at the 130 MHz grade. Synthesis gave 45,125 cells with the
ten macros (40,432 in r21), 9,075 registers (8,682). Three trials decided
the placement of the test's cells, judged at global route; the third was
taken on to the merged GDS and timed by sign-off.

The first trial ran the RTL of the plan before its review, with one
multiplexer select for each column, and moved nothing: global route gave
+0.08 ns with 3 overflowing gcells. After the review (finding M1) each bank
has its own select and the expected value a bit of its own, and the next
two trials differ only in where the compare gates of each bank stand.

=========================================== ========= ========= ==========
trial                                       placed    global    overflow
                                            WNS (ns)  route WNS (gcells)
=========================================== ========= ========= ==========
0  plan before review, nothing moved        n/a       +0.08     3
A  compare gates moved beside their flops   -0.57     -0.22     26
B  compare gates where placement puts them  -0.52     +0.15     10
=========================================== ========= ========= ==========

In trial A the placement script moved the 666 compare gates into the rows
above the capture flops, each beside its own flop, after global placement.
Each of the 64 mismatch bits of a bank then ran the channel's length to the
column's fail register beside the read data, which leaves the channel
anyway, and the channel mouths overflowed; the read data paths into the
peak finder lost 0.37 ns at global route. Trial B leaves the compare gates
to timing-driven placement, which puts them at the channel mouths on the
read data's way out (337 to 825 um from their flops on average by the place
log, where a flop stands about 392 um from its mouth on average, half the
784 um channel), and the place script reports that distance. The column registers
stand at the mouths of the ``sg_b0`` and ``sky1_0`` channels in both.
Trial B was taken (specification section 14.9).

Trial B to GDS: the tree gave +0.33 ns, the ECO and fill stages +0.34 ns on
the router's extraction, detailed routing ended with 0 violations, and
sign-off's slack and electrical checks (``signoff run --only
slack,electrical``) passed on it:

::

   PASS  electrical   28 of 28 items passed, 265 s
   PASS  slack        51 of 51 items passed, 266 s
   figures: period_ns=7.692 setup_slack_ns=0.40591 hold_slack_ns=0.11123

The clock script passed with an insertion of 2.779 ns (2.546 in r21) and a
skew of 0.509 ns (0.544), each bank leading its capture flops by 0.242 to
0.503 ns, and the gating report with 97.0% of the registers behind a gate.
The release run r23 rebuilds this layout from a clean checkout.
