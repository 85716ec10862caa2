.. ----------------------------------------------------------------------------
.. r26_spare_stage.rst      spare stage after the clock tree
.. ----------------------------------------------------------------------------

==============================================
r26 Spare stage after the clock tree
==============================================

Release 1.5 missed the spare reach by 0.5 um: one register of 9,075
(``sg_a1.failed``) lay 150.5 um from its nearest complete group (run r25).
The registers of r25's stage databases were compared, stage against stage,
to find where they moved after the spare stage:

=================== ================ ==============
stages              registers moved  largest move
=================== ================ ==============
spares to tree      1,308            31.2 um
tree to route       230              3.8 um
route to fill       0                0
=================== ================ ==============

At the end of r25's spare stage the worst register lay 149.6 um from its
group; the tree's legalization then moved ``sg_a1.failed`` by 1.4 um, out of
reach. The groups themselves had been fitted into leftover gaps of the dense
spine, one cell at a time, and spanned 20.1 x 19.2 um on average and
64.6 x 49.1 um at most, so the stage needed twelve rounds of extra groups
(122 in all) to reach every register even before the tree.

The stage now reads the tree stage's database (commit 1687540). Only the
fixed cells, the banks with their halos and the capture rows are kept out,
so each group takes the sites nearest its centre and abuts; the spares are
then FIRM and ``detailed_placement`` moves the logic out of their sites
(largest move 24.8 um, mean 0.1 um). The reach is measured after that
legalization, and the route stage locks the cells that its repair leaves
unchanged. The working tree of commits 1687540 to 837a6bc was taken from the
placed database of r25 to GDS on 2026-12-24 from 22:05 to 22:21 UTC, at 4
threads.

=================================== ============= =============
figure                              r25           r26
=================================== ============= =============
spare groups                        122           110
spare cells, share of placed cells  1,586, 2.63%  1,430, 2.41%
group span, mean                    20.1 x 19.2   13.4 x 13.8 um
group span, largest                 64.6 x 49.1   20.9 x 18.9 um
rounds of extra groups              12            0
farthest register from its group    150.5 um      138.7 um
registers moved after the stage     1,308 / 230   177 (route)
placed cells                        60,388        59,346
cells of the ECO stage              144           92
insertion delay, skew               2.852, 0.476  2.634, 0.516 ns
global route overflow (route stage) 53 gcells     35 gcells
=================================== ============= =============

The route stage's timing repair still moves registers itself: 177 moved by
up to 3.8 um between the spare stage and routing, 19 of them resized. The
margin of 11.3 um covers that, but no rule of the flow bounds it.

Global route overflow
=====================

The route stage's first global route left 53 gcells over capacity in r25
and 3 in r21. Its report, rewritten by the incremental route after the
repair, lists the gcells below, by tiles of 250 um (x to the right, y up),
for r26:

::

   y\x     0   250   500   750  1000  1250  1500  1750  2000  2250  2500
   1000    .     .     .     .     .     .     1     .     .     .     .
    750    .     .     .    20     .     .     4     .     .     .     .
    500    .     .     .     2     3     .    20     .     .     .     .

49 of the 50 are vertical. They lie at the inner ends of the middle
channels of each bank column, x 750 to 1,050 um by the sg_b0 and sg_b1
channels and x 1,500 to 1,800 um by sky1_0 and sky1_1. These are the places
where the placement script puts the memory test's two column registers
(release 1.5), beside the read data that leaves those channels and the
shadow accumulator's and peak finder's pipes; the nets of the report belong
mostly to u_shadow_acc, u_corr_ctrl, the sg_b0 bank and u_peak_find. r21,
without the memory test, had 3 gcells in the east cluster. The router
reports every such edge with free tracks left (GRT-9010): the overflow is
against the capacity after the layer adjustments, which keep a margin for
detailed routing, and detailed routing ended with no violation in r25 and
r26. No change was made for it; r26's 35 gcells follow from the spare stage
above, which leaves the spine's logic where the tree put it.

Sign-off checks
===============

``signoff run signoff/cachalote.toml`` with every layout check (``--only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,
drc,lvs,timing,power,ir,sdc,constrained,exceptions,clocks,gatesim``, 4
cores) started at 22:25 UTC on r26's layout in the working tree of commit
60e2ba5. The bench and design.json of release 1.6 were merged into that
tree at 22:33, while it ran, so its power, IR and gate-level results are not
counted for either bench; the release run repeats them.

::

   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  placement    3 of 3 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  crossings    11 of 11 items passed, 605 s
   PASS  routing      6 of 6 items passed, 830 s
   PASS  grid         7 of 7 items passed, 894 s
   PASS  parasitics   3 of 3 items passed, 1209 s
   PASS  electrical   28 of 28 items passed, 1209 s
   PASS  slack        51 of 51 items passed, 1212 s
   PASS  corners      15 of 15 items passed, 1212 s
   PASS  macros       7 of 7 items passed, 1350 s
   PASS  lvs          10 of 10 items passed, 2033 s
   PASS  power        5 of 5 items passed, 2974 s
   PASS  exceptions   3 of 3 items passed, 3087 s
   PASS  constrained  26 of 26 items passed, 3087 s
   PASS  clocks       33 of 33 items passed, 3087 s
   PASS  sdc          31 of 31 items passed, 3088 s
   PASS  ir           2 of 2 items passed, 3205 s
   PASS  drc          3 of 3 items passed, 3252 s
   PASS  gatesim      22 of 22 items passed, 3386 s
   PASS  rtl          7 of 7 items passed, 3631 s
   figures: synth_cells=45115 die_area_um2=4.3401e+06 core_area_um2=4.2479e+06 cell_area_um2=1.0825e+06 wire_length_um=4.2209e+06 power_mw=31.803 period_ns=7.692 setup_slack_ns=0.38454 hold_slack_ns=0.10076 timed_endpoints=69362 exceptions=13 excepted_endpoints=534 max_delays_ns=7.692
   SIGNOFF PARTIAL cachalote (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, frozen, rebuilt, levels, goals, faults, record

The metal-only rehearsal (``make metal-eco-proof SIGNOFF_CORES=4``) ran on a
copy of r26's build:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  frozen       3 of 3 items passed, 332 s
   PASS  parasitics   3 of 3 items passed, 689 s
   PASS  electrical   28 of 28 items passed, 690 s
   PASS  slack        51 of 51 items passed, 728 s
   PASS  corners      15 of 15 items passed, 728 s
   PASS  routing      6 of 6 items passed, 746 s
   PASS  clocks       33 of 33 items passed, 1031 s
   PASS  lvs          10 of 10 items passed, 1386 s
   PASS  rtl          7 of 7 items passed, 2250 s
   PASS  drc          3 of 3 items passed, 2898 s
   figures: die_area_um2=4.3401e+06 core_area_um2=4.2479e+06 cell_area_um2=1.0825e+06 wire_length_um=4.2212e+06 period_ns=7.692 setup_slack_ns=0.38454 hold_slack_ns=0.10076
   SIGNOFF PARTIAL metal_eco_proof (not signed off): 14 passed; not run: design, bench, coverage, mutants, gatesim, size, structure, crossings, macros, grid, power, ir, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its patch took group 105's flop, NOR2, inverter and mux, the only free cell
of each kind within 150 um of the anchor. The anchor's reset net was full,
and the stage joined the spare flop's reset one level up the same tree. The
clock script on the patched block passed (insertion 2.634 ns, skew
0.516 ns), with 0 cells added, removed, moved or resized.
