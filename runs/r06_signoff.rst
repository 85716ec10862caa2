.. ----------------------------------------------------------------------------
.. r06_signoff.rst          third whole sign-off run
.. ----------------------------------------------------------------------------

============================
r06 Third whole sign-off run
============================

``make signoff SIGNOFF_CORES=6`` ran from a clean checkout of commit 45035c4,
which carries the structure and crossings fixes of r05, rebuilt every level
to GDS and ran ``signoff run signoff/cachalote.toml`` (about 40 minutes,
without ``--record``). It ended with SIGNOFF FAIL: 27 checks passed, slack
and record failed, and rtl stayed open under its pending row.

::

   PASS  lock design size structure placement grid antenna crossings equiv
   PASS  parasitics electrical corners macros bench constrained clocks
   PASS  exceptions sdc coverage routing lvs power ir gatesim mutants drc goals
   FAIL  slack   hold/func/fast_1p32V_m40C: -0.004166 ns (at least 0),
                 u_peak_find.write_data[42]$_DFFE_PP_/Q to
                 sky1_1.u_macro.u_macro/A_DIN[42]; 1 of 17699 endpoints miss
   FAIL  record  setup_slack_ns: 0.91317, recorded as 0.41255 (within 0.174)
   OPEN  rtl     registers: 272 of 8455 registers' next states differ from
                 the RTL: u_peak_find.find_tag_valid[0] ... and 267 more

Structure and crossings, which failed in r05, pass. The record check
compares the run's figures with runs/signoff.csv as r05 wrote it, and setup
slack had moved by more than its tolerance (+0.913 ns against +0.413 ns),
so the figures must be recorded again by the next whole run.

Hold
====

One bank input missed hold by 4 ps at the fast corner in both modes. The
flow had repaired hold on global-route estimates with a 0.1 ns margin, and
sign-off's extraction read the last buffer and wire into the bank pin about
0.1 ns faster. Run r07 traces the difference and moves the hold repair onto
extracted wires after detailed routing.

The rtl check
=============

points.txt of the check listed 166 unmatched, 59 differing and 116
undecided registers, nearly all in the peak finder, and 28 registers with
no partner: the 24 bits of ``u_peak_find.reported``, an unpacked array of
three bytes with a variable index, which the check reads as one 24-bit
register (``reported[21]``) and synthesis names by element
(``reported[2][5]``), and four low bits of ``u_test_pipe.h_threshold``,
which synthesis removed as unused.

A first try listed the peak finder under ``[[retimed]]``. The check then
stopped with "nothing behind [[retimed]] changed in the random cycles",
because 20,000 random cycles never reach a window close, after which alone
the peak finder acts. The cause was then found in the RTL. Thirteen reads in
the peak finder took an index (bank 0 to 5 in three bits, timescale 0 to 2
in two) that can pass the end of its array in states the design never
reaches. Simulation gives x there, and synthesis picks any value, so the
check, which compares next states from every matching state, saw them
differ. The reads now go through ``bank_slot`` and ``timescale_slot``, which
fold the unused codes onto the last entry, ``reported`` is a packed array,
and the test pipe keeps only the threshold bits that its comparison uses.
With these changes alone, on the placed netlist of a scratch build,
``signoff run ... --only rtl`` passed every item but the pending row, which
then matched nothing; 76 of 28,334 compare points rested on the random
cycles (test pipe multipliers).

Figures
=======

These figures are from the run, on the routed design of commit 45035c4.

========================== ==============
figure                     value
========================== ==============
setup slack, slow          +0.913 ns
hold slack, worst corner   -0.004 ns
static IR drop             passed
power, workload            51.9 mW
synthesized cells          42,671
signal wire                3.67 m
========================== ==============
