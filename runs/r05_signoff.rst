.. ----------------------------------------------------------------------------
.. r05_signoff.rst          second whole sign-off run
.. ----------------------------------------------------------------------------

=============================
r05 Second whole sign-off run
=============================

``make signoff`` ran from a clean checkout of commit 25158fd, which carries
the fixes of r04, and then ``signoff run signoff/cachalote.toml --record``
(47 minutes with the layout rebuild, 5 cores). It ended with SIGNOFF FAIL:
26 checks passed and three failed. runs/signoff.csv holds the figures it
recorded.

::

   PASS  lock design size grid antenna placement equiv routing macros
   PASS  parasitics electrical corners slack lvs power coverage bench ir
   PASS  constrained clocks exceptions sdc gatesim mutants drc goals
   FAIL  structure  11 unread inputs not listed under [[allow]]:
         evt_data[22] ... evt_data[31] and 1 more
   FAIL  crossings  synchroniser/u_evt_fifo.write_gray: stage 2 of 4
         (u_evt_fifo.g_read_sync[2].u_sync.stage[1]) ... feeds scan_out[6]
   FAIL  rtl        registers: 270 of 8455 registers' next states differ
         from the RTL: u_peak_find.find_tag_valid[0] ... and 265 more

These figures are from the run, on the routed design.

========================== ==============
figure                     value
========================== ==============
setup slack, slow          +0.413 ns
hold slack, worst corner   +0.014 ns
clock latency, core_clk    1.771 ns (slow)
clock skew                 0.462 ns
static IR drop             0.147% (1.77 mV)
power, workload            52.2 mW
synthesized cells          42,671
signal wire                3.70 m
========================== ==============

The structure failure is the event time tag (bits 31 to 22), which the
specification leaves unused, and htrans[0]; both are now allowed with their
reason. The crossing failure is a scan chain ending inside a synchronizer in
a generate loop, which the chain stitcher's path lookup missed; stage
registers are now also found by name and chain 6 ends on the write pointer.
Both fixes are committed after this run and have passed the early sign-off
and the floorplan check, not yet a whole run.

The rtl check compares the final netlist register by register with the RTL
as read by the command. The 270 registers sit in the peak finder and the
test pipe, and 24 netlist registers and 28 RTL registers have no partner,
so synthesis restructured them; the equiv check (final netlist against the
synthesized one) and the project's equivalence proof of the placed netlist
against the RTL both pass. The cause is not yet found, and the item stays
pending. Hold is +0.014 ns at worst, inside the limit with little margin.
