.. ----------------------------------------------------------------------------
.. r17_release_candidate.rst whole sign-off of the clock-ordered layout
.. ----------------------------------------------------------------------------

================================================================
r17 Whole sign-off of the clock-ordered layout, own check failed
================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 6141807, in a folder beside the lock files, with an empty
build folder and an empty HOME, on 2026-12-24 from 04:17 to 05:20 UTC. The
layout was byte for byte that of trial C of run r16 (same final DEF). The
command ended with SIGNOFF PASS, 30 checks passed in func, shift and
capture at the slow, typical and fast corners; frozen, levels, faults and
record had nothing to judge:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        51 of 51 items passed, 457 s
   PASS  drc          3 of 3 items passed, 2614 s
   SIGNOFF PASS cachalote: 30 passed; not applicable: frozen, levels, faults, record

Of the project's own checks that follow, one failed:

::

   signoff: the command exited 0; own checks failed: eco-proof

``make eco-proof`` plants a 0.2 ns hold margin on a copy of the routed
database and must see the ECO stage mend it. With ``-hold_missed_only`` the
repair aims exactly at the margin, and the detailed routing of its 6,676
new cells left the worst end at the fast corner 4 ps short:

::

   changed: 6676 cells added, 262 resized, 0 removed, 13168 nets rerouted
   still missing: hold
     hold   fast         worst   0.196 ns against 0.200
   eco-proof: the repaired copy still misses

The ECO stage of the layout itself met its 0.1 ns margin the same way, at
+0.101 ns. ``-hold_beyond 0.02`` of the router did not move the repair's
aim (it again reported 0.200 and routed to 0.197), so the ECO stage now asks
the repair for the margin plus 0.02 ns (``eco_hold_allowance`` in
flow/settings.tcl) and checks the margin itself. Release 1.3 is signed off
by run r18 with that change.

The rehearsal of the metal-only change (``make metal-eco-proof
SIGNOFF_CORES=4``, from 04:25 UTC in the same checkout) passed its 14
checks with cells added, removed, resized and moved 0 and 14 nets
rerouted. The other figures of r17 equal those of r18 but for the cells
and wires that the ECO stage changes; r18's record gives them.
