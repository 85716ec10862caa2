.. ----------------------------------------------------------------------------
.. r04_signoff.rst          first whole sign-off run and the mutation baseline
.. ----------------------------------------------------------------------------

===================================================
r04 First whole sign-off run and the mutation check
===================================================

``make signoff`` was run from a clean checkout of commit a34e82e. It rebuilt
every stage to the routed DEF and the merged GDS and then ran the sign-off
command over the whole configuration, in 28 minutes on 4 cores. The command
ended with SIGNOFF FAIL: 20 checks passed and 10 failed, from two causes and
one missing record.

::

   PASS  lock design size coverage bench goals
   PASS  placement macros grid routing antenna lvs drc
   PASS  corners electrical slack clocks constrained exceptions sdc
   ERROR rtl structure equiv crossings power ir gatesim(final)
         yosys: Cannot add cell `\clock_trunk_0' because a signal with
         the same name was already created
   FAIL  parasitics  2 of 54405 loaded nets have no or partial
         parasitics: clock_trunk_0, clock_trunk_1
   ERROR mutants  with no mutant on, run test=workload does not pass on
         the RTL as Yosys reads it: frame 0 trigger 0 word 1: expected
         0x00000025, seen 0x00000044
   ERROR record  runs/signoff.csv has no row for cachalote

The figures of the run include a setup slack of +0.865 ns, a hold slack of
+0.024 ns, 42,601 synthesized cells and 3.56 m of signal wire. Gate-level
simulation of the synthesized netlist passed all ten runs from every start;
the routed netlist could not be read.

Causes and fixes
================

The two trunk buffers of the clock tree drove nets of their own names, which
the netlist reader refuses. Every check that reads the routed netlist
stopped there, and the extraction left both nets without parasitics. The
trunk's nets now end in ``_out`` (commit 717ae87).

The mutation check simulates the RTL as Yosys reads it. The band update of
the accumulate loop wrote a 16-bit field through a variable part-select,
which that reading turns into a select from a negative index, so no event
was ever counted and the workload run failed before any mutant was drawn.
The update is now a loop over the four bands, and reads of the sky banks and
of per-timescale settings whose index reaches an unused code while idle go
through case functions with a default (commit 3696d7c). With that change the
mutation check, run alone, passed its bars in 397 s, with these eight
survivors.

========== ================ ==================================================
mutant     place            change
========== ================ ==================================================
0          peak_find 58     bit 12 of the idle default of the bank select
9          ahb_slave 54     haddr[9] stuck at 0 in the address decode
13         evt_fifo 94      read_bin_fe[0] stuck at 1 in the full flag
20         test_pipe 289    b_stack_sum[27] stuck at 0
91         peak_find 968    recompute_room stuck at 0
106        corr_ctrl 329    export buffer last-word write always enabled
108        shadow_acc 248   window_count bit 15 stuck at 0
110        corr_ctrl 327    export buffer push always enabled
========== ================ ==================================================

Each survivor is a weakness of the bench, and none has a better test yet.
Mutant 0 sits on a default that no input reaches. Mutant 9 needs an access
to an unmapped address with bit 9 set, mutant 20 a stack pushed exactly to
its saturation edge, mutant 108 a window with more than 32,767 counted
events, and mutants 106 and 110 an export stalled while its buffer is full.

Not run
=======

The whole run has not yet been repeated on the fixed commits, so the checks
that read the routed netlist (rtl, structure, equiv, crossings, power, ir,
gate-level simulation of the routed netlist) have not passed in a whole run.
