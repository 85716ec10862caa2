.. ----------------------------------------------------------------------------
.. r03_route.rst            channels, clock tree and routing to GDS
.. ----------------------------------------------------------------------------

==========================================
r03 Channels, clock tree and routing
==========================================

The RTL of commit a6816bb (24 lanes) was taken through placement, the clock
tree, routing, fill and the GDS merge with ``make place groute cts route
final clock_report check_floorplan``. The sign-off groups placement, grid,
macros, antenna, electrical, slack, clocks and routing were then run on
``build/pnr/final.def``, and drc and lvs on ``build/pnr/final.gds``. All of them passed.

Congestion
==========

In r02 the placer filled the channels with logic: 1,045 test pipe cells
stood in the channel above ``sky1_0`` and 851 peak finder cells in the one
above ``sky1_1``. The banks block Metal1 to Metal4, so a cell in a channel
reaches the spine and the other channels only through the channel's mouth,
or through the 10 um die margin beside the columns. Between 400 and 760 nets
crossed each east mouth, where Metal3 and Metal5 leave about 420 horizontal
tracks. The worst were the read multiplexers of the sky banks, which the
placer put in a channel at the x of their bit's pin, in line with the same
bit of the other banks, and joined to them over the die margin.

Two changes cured it. Each bank's 64 capture flops are now fixed under their
``A_DOUT`` pins, in the two rows next to the halo, and a soft placement
blockage covers each channel and a 40 um strip of the spine in front of its
mouth. Global placement keeps out of the channels, while tie cells, buffers
and hold cells are still legalized there next to the pins. A density cap
over the channels was tried first. The legalizer treats a capped blockage as
a hard one and moved cells up to 1.4 mm (wire length +43%), and with the cap
lifted after global placement the multiplexers still sat in the channels.
This table gives the variants at the global route check.

================================================= ======== ============
placement                                         overflow WNS (ns)
================================================= ======== ============
r02                                               2,209    +0.27
soft blockages over the mouths alone              2,134    -0.67 (1)
capture flops fixed                               1,875    +0.81
capture flops, mouths and a 20% cap               349      +0.71
capture flops, mouths and a 5% cap                93       +0.78
capture flops, soft blockage beyond their rows    19       +0.47
capture flops, soft blockage over each channel    7        +0.56
================================================= ======== ============

(1) A reset recovery path to capture flops far from the reset tree.

The nets that cross a channel's mouth fell from 762 to about 170 for the
channel above ``sky1_1``. With the port buffers added later (see below) the
placed design overflows 3 gcells, and 6 after the clock tree.

Clock tree
==========

A trunk of two ``sg13g2_buf_16`` stages runs 2,075 um from ``core_clk`` at
the northeast corner, through the top east channel, to a tap at the centre
of the spine (1,269.9, 846.7 um), on Metal4 and Metal5 at double width and
spacing. The three clock gates stand at the centre of their registers and
are clocked by a branch from the trunk's last stage. The tree builder works
below the tap and behind each gate (clusters of 8, 0.3 ns slew and skew,
buffers up to 500 um apart). An H-tree to taps at the channel mouths was not
built: the tree builder covers the whole core from the one tap.

The tree builder clocked the banks about 1 ns before the registers (0.72 ns
against 1.65 to 2.00 ns in a trial from the pin). The flow therefore takes
the bank clock pins off the net before the tree, and afterwards hangs each on
a copy of the leaf buffer of its nearest capture flop. The builder also
balances each gated tree on its own, which left the lane registers up to
0.5 ns ahead of the mask ring's. Buffers are added one at a time ahead of each group
of registers that is early by more than half a stage: one each for the two
lane gates and two for the mask ring gate, and 12 for ``fe_clk`` and 14 for
``ahb_clk``, whose trees must end with the core's in shift mode.

The figures from ``flow/clock_report.tcl`` at the slow corner follow.

============================== =========== ======== =====================
database                       insertion   skew     parasitics
============================== =========== ======== =====================
cts.odb                        2.494 ns    0.327 ns placement estimate
route.odb                      2.154 ns    0.416 ns extracted
============================== =========== ======== =====================

``make clock_report_fault`` runs the same check against a skew limit of 50 ps
and fails, as it must.

Timing and routing
==================

Setup is repaired at the slow corner and hold at both corners, in func and
in shift mode at once, with a hold margin of 0.1 ns. The first sign-off run
of a routed design had neither the shift scenes nor the balance of the
slower clocks, and failed two checks:

::

   fail port_buffers: 99 ports meet logic with no buffer or pad between
   fail hold/shift/slow_1p08V_125C: -0.80417 ns,
        u_reg_bridge.ahb_live$_DFF_PN0_/Q to u_reg_bridge.u_ahb_state.stage[0]$_DFF_PP0_/D

Every switching port now gets a buffer after the scan chains are stitched.
The figures by stage are in this table, with setup at the slow corner and
hold at the fast one, from the flow's own sessions.

=============== ========= ======== =========== ======== ====== =========
stage           WNS (ns)  TNS (ns) hold (ns)   overflow DRC    wall time
=============== ========= ======== =========== ======== ====== =========
place           +0.46     0.00     n/a         n/a      n/a    8 s
groute (check)  +0.37     0.00     n/a         3        n/a    2 s
cts             +0.47     0.00     +0.10       n/a      n/a    36 s
global route    +0.57     0.00     +0.10       6        n/a    (2)
route           +0.57     0.00     +0.06       6        0      16 s
sign-off        +0.542    0.00     +0.025 (3)  n/a      0      6 min
=============== ========= ======== =========== ======== ====== =========

(2) Part of the route stage. (3) Shift mode, fast corner; func mode holds
+0.049 ns at the fast corner.

The detailed route ended with no violation after 4.3 s on 8 threads, and no
antenna violation was left after the router's jumpers. The rows got 131,008
fill cells, without decap cells. The routed block has 53,486 cells
(0.948 mm2) at 58.2% utilization and 3.69 m of signal wire.

Not run
=======

The kit's DRC deck (30 minutes) and LVS (15 minutes) passed on the merged
GDS, with the banks as black boxes and without the density rules. Power and
IR drop, equivalence of the routed netlist, gate-level simulation and the
whole sign-off were not run. The hold slack of 0.025 ns at sign-off is thin.
