.. ----------------------------------------------------------------------------
.. r30_strict_peak.rst      development runs of release 1.8
.. ----------------------------------------------------------------------------

=================================================
r30 Development runs of release 1.8
=================================================

Release 1.8 changes the RTL twice: the peak finder keeps a pixel only if its
E is strictly greater than that of every interior neighbour (specification
section 3.5), and the memory test's column flags become packed vectors. The
runs below were made from the working tree of commits 98e1b1d to 3fa640b on
2026-12-25 from 15:53 to 16:41 UTC, at a fixed 4 threads for synthesis and
layout, in a development build folder. They decided that both levels could
go to the release run (r31) on one new layout each.

Bench and model
===============

With the locked reference model and its check, ``make model-check`` passed.
The bench run ``peaks`` (seed 4, 7.692 ns) on the earlier peak finder
failed, as the strict model requires:

::

   ERROR 1364396.722 ns [peaks] frame 1 trigger 3 word 1: expected 0x0000006b, seen 0x00000049
   ERROR 1364404.414 ns [peaks] frame 1 trigger 3 word 2: expected 0x00030648, seen 0x000305c4
   BENCH FAIL

On the strict peak finder it passed (3 frame records, 635 trigger records,
639 records offered in the model's cycle). Every one of the 11 bench runs
then passed at 7.692 ns and at 8.695 ns (``make bench-base``, both periods
side by side). ``make signoff-function`` with coverage passed lock, design,
bench, coverage and mutants; its bench gave bench_report_latency_cycles =
45,081 and bench_fe_cycles_per_event = 1, as before.

Synthesis and placement
=======================

Synthesis of the strict peak finder gave 45,661 cells (45,115 before), and
with the packed flags 45,706, under sign-off's ceiling of 46,500. The first
placement stopped in the stage's own count of compare cells:

::

   Error: place.tcl, 141 sky2_1: only 63 compare cells found for 64 capture flops

Timing-driven placement had put two inverters (one of ``u_peak_find``, one
new) between the capture flop of sky2_1's bit 23 and all of its loads, and
the count looked only at the flop's own net. It now follows buffers and
inverters of any name (commit ac41620); every bank then counts 64 or more.

The rtl check on the placed layout
==================================

The rtl check alone (``signoff run --only rtl``, on a copy of the
configuration that names the placed DEF, without the ``[[retimed]]`` entry)
failed as in run r23:

::

   FAIL  rtl          5 of 6 items passed, 193 s
           fail registers: 21 of 9066 registers' next states differ from the
           RTL: u_mem_bist.column_seen_q[0], u_mem_bist.column_seen_q[1],
           u_mem_bist.failed_q, u_mem_bist.first_east_q, u_mem_bist.first_q[0]
           and 16 more

The check's reading of the RTL, repeated with its own script, lays the
unpacked array ``logic column_seen_q [2]`` out with element 1 at bit 0: bit
0's next state is the OR of the east column's fail bits. Synthesis names the
flop of element 0 ``column_seen_q[0]``, and its next state in the netlist is
the OR of ``g_fail[0].bits_q``, the west column, as the RTL's element 0. The
check therefore compared the west flag with the east one. Both stay 0 in
random runs, so its matching of registers by behaviour could not pair them,
and every register that reads them (failed_q, first_east_q and first_q)
differed too. With the flags as ``logic [1:0]`` vectors the same check on a
new placed layout passed:

::

   PASS  rtl          7 of 7 items passed, 299 s
           note: not a full proof: 244 of 30107 compare points rest on 20000
           random cycles (u_peak_find.block_sum[10], ...)

Layouts
=======

``make final`` of both levels from commit 1daa40a (the RTL and flow of the
release) took about 8 minutes each (clock tree 6 minutes, route 1 to 1.5).
The ECO stage's own timing after its repair, on the router's extraction:

=================== ============== ============== ================ =========
level               setup slow     hold fast      ECO cells        groute
=================== ============== ============== ================ =========
released            +0.351 ns      +0.120 ns      94 added, 50     9 gcells
                                                  resized
compact             +0.428 ns      +0.120 ns      100 added, 31    24 gcells
                                                  resized
=================== ============== ============== ================ =========

Sign-off's slack, electrical, corners and clocks checks on these layouts
(``--only``, 3 cores each, side by side) passed: released setup +0.383 ns,
hold +0.110 ns; compact setup +0.439 ns, hold +0.097 ns. ``make handoff``
of each level gave the views committed in 3fa640b, which the release run
rebuilds. A proof from reset of sign-off's mutant that takes the reset off
odd_column (``equiv-mutant-odd``, mode reset, 900 s) ended with no answer,
and the same proof with unset registers taken as unseen found the release
module's own unreset data registers seen at rec_excess. The four-state runs
of the copy (``xcheck-odd``, together and frame) kept every output known in
20 s, and those of the copy without the clear at a job start
(``xcheck-odd-fault``) failed with no frame record within 160,000 core
cycles, as they must.
