.. ----------------------------------------------------------------------------
.. r28_compact_layout.rst   first layouts of the compact derivative
.. ----------------------------------------------------------------------------

==============================================
r28 First layouts of the compact derivative
==============================================

The compact derivative (specification section 15) was built from the working
tree of commits 5f2707d to 867a76a on 2026-12-25 from 03:29 to 03:58 UTC, at
4 threads, with ``make final OUTLINE=compact`` into build/compact/. The
synthesis is that of the release RTL (45,125 cells with the banks). The
layout was judged at placement and global route first, and only then taken
to GDS, twice: once with the released tree balance and once with the
balance that the derivative keeps.

Floorplan and placement
=======================

The floorplan script gave the outline of section 15.1 and the slots of
section 15.2:

::

   die 2551.50 x 1527.12 um, core 2531.04 x 1504.44 um, utilization 59.04%
   sg_a1   slot of 82 rows, channel 117.18 um, at y 1024.38 um
   sky1_0  slot of 82 rows, channel 117.18 um, at y 608.58 um
   ok    outline 2551.50 um wide, the released width
   ok    outline 1527.12 um high, at most 1528
   ok    die area 3896447 um2, at most 3900000
   ok    spine of 921.76 um between the halos, at least 921

The floorplan check passed its 109 items on the placed database. The spine's
placement density, the cell area between the two columns' halos over the
spine's area, was measured by flow/channel_nets.tcl:

========================== ============== ============== ==============
stage                      released (r27) compact (r28)  spine (um)
========================== ============== ============== ==============
placement                  59.1%          65.7%          921.76 wide
final layout (fill)        64.3%          70.7%
========================== ============== ============== ==============

Global route at placement
=========================

``make groute`` on the placed derivative left 6 gcells over capacity, as
many as the released block's placed database of r27 routed with the same
script (6, tightest area 103%). The tightest area was 102% of what detailed
routing can fill, and 0.1% of the die was above 100%. By tiles of 250 um
(x to the right, y up), with the horizontal ones in parentheses:

::

   y\x     0   250   500   750  1000  1250  1500  1750  2000  2250  2500
    750    .     .     .     3     .     .   2(1)    .     .     .     .
    500    .     .     .     .     .     .     1     .     .     .     .

None lies at a mouth. Three are vertical edges at x 950 um, y 763 to 785 um,
in the western spine on nets of ``u_corr_ctrl``; the others lie at x 1,555
to 1,642 um, y 712 to 770 um, in the eastern spine beside the ``sky1_0``
bank, on nets of ``u_test_pipe`` and ``u_peak_find``. Each is one track
over.

The nets and tracks across the slots' inner edges, from the same script on
the placed databases, are given for the two busiest mouths in this table
(tracks after the router's layer adjustments, section 15.2):

======== ============ ====== ============== ============ =======
mouth    layout       nets   channel tracks slot tracks  use
======== ============ ====== ============== ============ =======
sg_a1    r27 placed   492    454            841          58.5%
sg_a1    r28 placed   492    381            769          64.0%
sg_a1    r28 fill     548    381            769          71.3%
sky1_0   r27 placed   520    454            841          61.8%
sky1_0   r28 placed   535    381            769          69.6%
sky1_0   r28 fill     542    381            769          70.5%
======== ============ ====== ============== ============ =======

The other eight mouths carried 419 to 477 nets after placement (57.6% to
65.2%) and 463 to 500 in the final layout (63.2% to 68.3%), all under the
75% of section 15.2. No mouth needed a change at its cause, and the router's
effort was left as in the released flow.

Layout to GDS
=============

The first layout, with the released tree balance (a stage while a group is
early by half a stage), routed with no violation. The clock script then
gave an insertion delay of 2.487 ns and a skew of 0.588 ns against 0.6:
``sky0_0``, the bank nearest the clock pin, had stopped 61 ps short of its
aim, one buffer fewer than the other banks, and its clock pin came at
1.899 ns against 1.99 to 2.03 ns for the others. The derivative's outline
settings now give a stage while a group is early by 0.3 of a stage
(specification section 15.4). The second layout, in build/compact-trial/
and again in build/compact/ with equal DEF sums, had every group within
39 ps of its aim (70 ps before):

=================================== ============= ============= =============
figure                              r27 released  r28 first     r28 second
=================================== ============= ============= =============
setup, core_clk, flow, slow         +0.38 ns      +0.38 ns      +0.32 ns
hold, fast                          +0.12 ns      +0.12 ns      +0.12 ns
insertion delay, skew (own script)  2.634, 0.516  2.487, 0.588  2.499, 0.510
cells of the ECO stage              92            229           162
global route overflow, route stage  35 gcells     33 gcells     41 gcells
detailed route violations           0             0             0
design area, utilization            2.584 mm2 61% n/a           2.569 mm2 67%
=================================== ============= ============= =============

The route stage's overflow of the second layout lies at x 1,500 to 1,750 um,
y 500 to 1,000 um (47 of 48 report entries, 43 of them vertical), in the
eastern spine in front of the ``sky1_0`` channel, where the trigger
channel's nets and the memory test's second column register turn north and
south. Every such edge keeps free tracks against the layer adjustments, as
in r26, and detailed routing ended with no violation. The release run
(r29) signs off this second layout.

The placed layout is doc/layout_compact_placed.png.

.. image:: ../doc/layout_compact_placed.png

Not checked in this run
=======================

Sign-off's timing, power, IR, DRC and LVS were not run on these layouts;
the whole sign-off of the derivative is run r29.
