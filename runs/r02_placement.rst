.. ----------------------------------------------------------------------------
.. r02_placement.rst        first placement on the designed floorplan
.. ----------------------------------------------------------------------------

=============================================
r02 First placement on the designed floorplan
=============================================

The RTL of commit a6816bb (24 lanes) was synthesized (42,493 cells, 8,484
registers, 0.730 mm2 of cells) and taken through the floorplan, the scan flop
swap, the power grid, global placement, stitching of eight chains, detailed
placement and a global route check, with ``make place groute
check_floorplan layout_image``.

Floorplan
=========

The floorplan script derived a core of 2,520.00 x 1,670.76 um (ratio 1.508
before the die margin, 1.500 for the die of 2,540.16 x 1,693.44 um) at
53.01% starting utilization, two macro columns with channels of 139.86 um,
and the pins by edge. The floorplan check passed: outline, utilization,
halos, orientations, pin edges, routing layers, eight balanced chains in
their domains and no chain ending inside a synchronizer. Placement ended at
57.5% utilization of the core.

The placement picture of this run showed logic filling the east channels;
doc/layout.png now shows the placement of run r03, which keeps them free.

Timing
======

The worst setup slack at the slow corner after placement is +0.35 ns, with
no negative endpoint, so the target of no worse than -0.435 ns holds. The
worst paths are the macro read paths into the capture flops, followed by the
mean update of the test pipe. These lines are from the placed timing report
(register to register, core_clk).

::

   sky1_0.u_macro.u_macro/A_DOUT[21]  sky1_0.rdata[21]/D           0.35
   sky1_0.u_macro.u_macro/A_DOUT[20]  sky1_0.rdata[20]/D           0.36
   sky0_0.u_macro.u_macro/A_DOUT[20]  sky0_0.rdata[20]/D           0.42
   sky2_0.u_macro.u_macro/A_DOUT[2]   sky2_0.rdata[2]/D            0.43
   u_test_pipe.b_mean[2]/Q            u_test_pipe.c_mean_new[29]/D 0.47

The read path takes 6.82 ns from A_CLK to A_DOUT, and then 0.92 ns through
two buffers that repair_design inserted because the capture flop was placed
away from the pin. Placing the capture flops under the pins is the first
gain left on this path.

Global route
============

The global route check found 2,209 gcells over capacity, with the worst
edges at about x = 1,740 um, y = 545 um, where the spine meets the east
column at the mouth of the channel above ``sky1_0``. The nets there are
peak finder and sky bank nets. The floorplan keeps its channels, and the
next run is to add a soft blockage at that mouth and spread the peak finder,
as the specification allows, before detailed routing is tried. The slack
after global routing is +0.27 ns.

Not run
=======

Clock tree, hold, detailed routing, DRC, LVS and IR drop were not run.
