.. ----------------------------------------------------------------------------
.. r14_release_candidate.rst  first whole run of the spare cell layout
.. ----------------------------------------------------------------------------

==================================================================
r14 Whole sign-off run of the spare cell layout, own check failed
==================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit e7a6d30, the layout with 113 spare groups (specification
section 12) and its regenerated views, with an empty build folder and an
empty HOME, on 2026-12-24 from 00:17 to 01:29 UTC. The checkout stood in a
folder with no lock files beside it, so the lock check had nothing to
compare (N/A). ``make metal-eco-proof SIGNOFF_CORES=4`` ran in the same
checkout once the layout was built.

The command ended with SIGNOFF PASS, 29 checks passed. Of the project's own
checks, ``make scan-shift`` failed: every chain shifted correctly, but the
check counted the 113 spare flops as flops on no chain, which the plan
intends. Commit 39968bd lists a flop apart when its clock, data, scan and
reset pins all come from tie-low cells and nobody reads its output, and adds
``make scan-shift-spare-fault``; the release run r15 is of that commit. All
other own checks passed and their fault targets failed as they must.

::

   N/A   lock         [no lock folder beside this checkout, so nothing was compared]
   PASS  rebuilt      6 of 6 items passed, 1 s
   ...                (27 more checks passed; the lines are those of r15)
   PASS  drc          3 of 3 items passed, 2506 s
   SIGNOFF PASS cachalote: 29 passed; not applicable: lock, frozen, levels, faults, record
   ...
   scan-shift: 113 flops are on no chain, e.g. spare_g00_sdfrbpq_1_0 (sg13g2_sdfrbpq_1)
   SCAN FAIL (0 of 8 chains failed)
   signoff: the command exited 0; own checks failed: scan-shift

The lock line is given in brackets in the words of this record, not the
command's. The run's figures equal those of r15 (the same layout, see below).

Rehearsal of a metal-only change
================================

``make metal-eco-proof`` applied eco/error_flag/rtl.patch to a copy of the
RTL in the build folder, resynthesized it, applied eco/error_flag/metal.patch
to a copy of the routed database with ``make metal-eco``, and ran sign-off
with signoff/metal_eco_proof.toml (the locked limits through the shared
configuration, a frozen table against the routed block before the patch):

::

   N/A   lock         [no lock folder beside this checkout, so nothing was compared]
   PASS  placement    3 of 3 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 197 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  corners      12 of 12 items passed, 208 s
   PASS  frozen       3 of 3 items passed, 224 s
   PASS  clocks       22 of 22 items passed, 414 s
   PASS  routing      6 of 6 items passed, 477 s
   PASS  lvs          10 of 10 items passed, 1147 s
   PASS  rtl          7 of 7 items passed, 1794 s
   PASS  drc          3 of 3 items passed, 2357 s
   SIGNOFF PARTIAL metal_eco_proof (not signed off): 13 passed; not applicable: lock; not run: ...

The frozen check kept the base layers, the pins and the outline with 0
changes each, and its figures were cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 12. The project's clock
script on the patched block read 2.448 ns of insertion and 0.273 ns of skew,
as before the patch. The rehearsal was run again in the release run r15,
where the lock check could compare.

Layout repeats
==============

The routed DEF, the routed netlist and the merged GDS of this run's clean
checkout were byte for byte those of the working build of the same scripts,
made earlier at the same thread counts (SHA-256 of final.def 2a5beb03...,
final.v 7b7f61e8..., final.gds f0d32c49...), and the six committed views
equalled the ones that the run built. The layouts of releases 1.0
(commit ad289df) and 1.1 (commit 0cd61f7), rebuilt from clean checkouts for
the count below, gave exactly the ECO cell counts of their release runs
(1,296 and 2,079).

What the ECO stage's cells serve
================================

``make hold_cells`` compares the routed database before and after the ECO
stage and follows each new cell's output, through other new buffers, to the
pins it reaches. The same script was run on the rebuilt layouts of r10 and
r13.

================================ ======= ======= =======
pins reached                     r10     r13     r14
================================ ======= ======= =======
scan data (SCD) only             781     1,392   1,394
register data (D) only           83      368     371
both D and SCD                   4       103     100
bank inputs (A_DIN, A_ADDR and   327     118     121
others)
other logic and ports            101     98      128
total cells added                1,296   2,079   2,114
================================ ======= ======= =======

Two thirds of the cells mend hold on scan links, which only shift mode
times: the launching flop's Q drives the next flop's SCD over a few microns,
so any clock skew between the two must be covered by buffers. Of the 1,181
scan links that the new cells of r14 reach (counted by the script of commit
3b6c563, run on this layout), 1,039 join registers behind
different clock gates and 141 a gated and an ungated register; one joins two
ungated leaves and none two registers of one leaf. The chains are stitched
by place (flow/scan_stitch.tcl), and since release 1.1 neighbours in place
mostly hang on different gate trees, whose arrivals differ by up to the
tree's skew of about 0.27 ns. The register data cells rose for the same
reason between gated and ungated groups. The bank inputs needed fewer cells
than in r10 because the banks' clock pins are balanced with the registers
since release 1.1. Stitching each chain in the order of the clock tree's
leaves, within each gate's group, would remove most of the scan cells; it
changes the scan netlist, so it is left for a later release.

The spare groups added 35 cells to the ECO stage's count (2,114 against
2,079): their 1,469 cells moved the clock buffers and hold cells a little,
and the count follows no spare directly, since no spare has a timed path.
