.. ----------------------------------------------------------------------------
.. r12_signoff.rst          first whole sign-off of the gated RTL, failed
.. ----------------------------------------------------------------------------

===================================================
r12 First whole sign-off of the gated RTL, failed
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 05274af with an empty build folder and an empty HOME,
from 18:23 UTC on 2026-12-23. It was stopped after 28 of the command's
checks had ended, with the DRC check still running, because the bench had
failed and the fix changes the RTL. The own checks did not run.

The command's check lines, as it printed them (notes left out):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 127 s
   FAIL  bench        14 of 15 items passed, 294 s
   ERROR coverage     1 of 2 items passed, 301 s
   PASS  slack        36 of 36 items passed, 351 s
   ERROR mutants      0 of 1 items passed, 408 s
   PASS  clocks       22 of 22 items passed, 473 s
   PASS  lvs          10 of 10 items passed, 644 s
   PASS  power        5 of 5 items passed, 660 s
   PASS  gatesim      20 of 20 items passed, 694 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  rtl          7 of 7 items passed, 850 s

The other 15 checks that ended passed as well (design, size, structure,
placement, grid, antenna, crossings, parasitics, electrical, corners,
routing, macros, constrained, exceptions, sdc).

1 Failure
=========

The bench run ``bridge`` failed in the sign-off's simulator, Verilator, on
the first read of each configuration register after the first reset:

::

   ERROR 2247.700 ns [bridge] read reset value 0x020: expected 0x000704e0 (care 0xffffffff), seen 0x00000000
   ERROR 2467.700 ns [bridge] read reset value 0x024: expected 0x00001010 (care 0xffffffff), seen 0x00000000

Coverage and mutants need every run to pass, so they stopped with errors.
The same run passed in the project's four-state simulator, and the
gate-level runs (gatesim) passed in Verilator.

2 Diagnosis and fix
===================

Each configuration register is behind its own gate, which opens only on a
write to it. Verilator is a two-state simulator: the synchronized core
reset starts low at time 0, with no falling edge, so a register with an
asynchronous reset is cleared there only on a clock edge, and a register
behind a closed gate sees none. The four-state simulator sees the reset go
from X to 0 as a falling edge, and the netlist's flop models clear on the
level, which is what the silicon does.

The ``clk_gate`` wrapper now ORs the inverted reset of its domain into the
enable, so every group is clocked while its domain is in reset
(specification section 11.2). A first version did this for every gate, and
the ``fifo`` run then failed in both simulators: the event FIFO's entries,
which have no reset and may still be read by the core while the front end
is in reset, took new data during an fe_clk reset, and an event was counted
twice. The FIFO entries and the register bridge's held access therefore
keep their gates shut through a reset. With that, every bench run passed in
both simulators (sign-off's bench check alone, 15 of 15 items, and the
project's runs), with the latency bench, the four-state check and lint.

3 Figures of the stopped run
============================

These figures belong to the layout of commit 05274af, which the next run
rebuilt. Power by kind, from the power check's table summed by
``scripts/power_units.py``:

::

   kind              cells        mW
   registers          8682     11.73
   clock tree         2131      6.13
   clock gates         136      0.32
   macros               10      3.59
   other cells      171409      4.96
   total            182368     26.74

Not reached: DRC, the levels, goals, faults and record checks, and every
own check.
