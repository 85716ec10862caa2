.. ----------------------------------------------------------------------------
.. r08_own_checks.rst       store port latencies and the project's own checks
.. ----------------------------------------------------------------------------

=================================================
r08 Store port latencies and the project's checks
=================================================

This run took the project's own checks through the RTL and the routed
layout, after r06 and r07, and made the RTL changes that they called for.
Each check has a fault target that must fail, and each was seen failing.

Store port latencies
====================

``make latency`` runs the workload of the bench (sustained events across
five closes, three exports) while tb/latency matches every access at every
bank pin to its cause and checks its cycle against the figures that the
reference model states. On commit 101131e it reported one class of ports
late:

::

   LATENCY sg_a0  read  close       7       expected 6    checked 55040 failed 55040
   LATENCY 374624 cycles watched, 4 lines failed
   LATENCY FAIL

The frame sequence counted its cycle 0 from the first cycle of the next
window, so pass 0 presented its first read at C+7. Commit d119faa starts
the pass one cycle earlier, after which all 64 lines pass, the read of pass
0 coming at C+6, one cycle after the last event write at C+5. The table of
specification section 2.5 gives every figure. ``make latency-fault`` fails
on an expected figure shifted by one cycle and on a bank wrapper with one
more register ahead of the macro (every figure of the fifo-pop and request
causes one cycle late, 45 lines failed).

Scan shift
==========

``make scan-shift`` traces each chain of the routed netlist from scan_out
back to scan_in through buffers, checks its length, clock and scan enable,
and shifts zeros, ones and a random block through all eight chains at once
in shift mode, from X, with the kit's cell models. All eight chains pass
(1,364 to 1,365 flops in the core chains, 388 in fe_clk, 99 in ahb_clk).
``make scan-shift-fault`` takes a copy with chain 3 one flop short and
chain 6 cut at a flop's D net, and fails on those two chains alone.

Unknowns after reset
====================

``make xcheck`` runs five four-state runs on the RTL and on the routed
netlist (resets together, each reset released last and pulsed again alone,
and a run through a frame and its export) and requires every control output
to be known from the first cycle of its clock. On the routed netlist of
commit 45035c4 seven scan outputs were unknown in func mode, because chains
ended on registers without a reset; after the stitcher avoided those,
scan_out[5] followed a bank capture flop, and then scan_out[0] a request
register that carries a bank's unknown read data. Commit f590c84 gates each
scan output with test_mode, so every scan output reads 0 in func mode.
All ten runs then pass. ``make xcheck-fault`` never asserts core_rst_n and
fails with trg_valid and trg_last unknown.

Equivalence of the routed netlist
=================================

A direct proof of the routed netlist against the RTL ended undecided after
about ten minutes (tools/logs/equiv_final.txt). ``make equiv-final`` proves
the routed netlist equal to the placed one with no input held, which with
``make equiv`` (placed netlist against the RTL, scan held off) carries the
RTL to the routed netlist. It passes in a few seconds, and
``make equiv-final-fault`` fails on a copy with one NAND made a NOR.

Other RTL changes
=================

The rtl sign-off check of r06 led to the change of commit 4429a1f (every
indexed read of the peak finder defined, see r06). The event FIFO had 8
entries where specification section 4.5 sizes it at 16, which commit
fd98110 corrects. The mutation check left eight survivors in r06; new
directed cases kill five (commit 130aebe). The three that remain are listed
below.

=========== ======================================================== ===================
mutant      effect                                                   status
=========== ======================================================== ===================
peak_find   a constant of the default arm of the replay word select, equivalent: the code
line 58     used only for timescale code 3                           is never taken
test_pipe   negative saturation of the 1.024 s stack                 reachable only after
line 289                                                             about 369 windows
peak_find   take_direct without its room term: records leave up to   no check can see it,
line 987    115 cycles earlier or later, with the same words         order and content
                                                                     are kept
=========== ======================================================== ===================

The random run drives a same-bank burst with fe_clk at 6 ns, above the
specified 40 MHz, since only then does the FIFO fill and the mutant of the
full flag (evt_fifo line 94) change what the ports see.

Bench figures
=============

The bench's report latency depends on the random event stream, which the
two simulators draw differently: 45,007 cycles in Verilator (sign-off) and
45,150 in the four-state simulator on the same RTL.
