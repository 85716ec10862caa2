.. ----------------------------------------------------------------------------
.. r07_clock_hold.rst       H-tree to the channel taps, hold on extracted wires
.. ----------------------------------------------------------------------------

===============================================
r07 H-tree to the channel taps and routed hold
===============================================

The RTL of commit 45035c4 was taken from synthesis to the merged GDS with
``make final`` twice, once with the flow of that commit and once with the
changes below, and the sign-off slack check was run on each routed DEF with
``signoff run signoff/cachalote.toml --only slack -j 4``. No other sign-off
check was run.

Clock tree
==========

The trunk now ends at a hub at the centre of the spine. From there an
H-tree of sg13g2_buf_16 stages runs to an arm buffer at each edge of the
spine (814.6 and 1,725.3 um) and along each edge to a tap at the middle of
every channel mouth, all on Metal4 and Metal5 under the double width and
spacing rule. Each register goes to its nearest tap, and the tree builder
works below the ten taps (110 to 903 registers each) and behind the three
clock gates. In the routed DEF the trunk, hub and arm nets lie on Metal4
and Metal5 at the rule's width, apart from a few um on Metal3 at the pins.

The taps' trees came out of the builder 0.50 to 0.71 ns deep, so the
balance step matters more than with one tap. With buf_4 stages alone the
group means spread over 0.18 ns, and the skew was 0.404 ns at the tree. Each
balance buffer is now sized among buf_1 to buf_8 to bring its group nearest
the latest, which left the means within 0.09 ns. The spread that remains
comes mostly from the bank clock pins and their capture flops, which hang
one stage below a leaf.

Hold
====

The worst hold at sign-off on the old flow was -0.004 ns at the fast
corner, from ``u_peak_find.write_data[42]`` to ``sky1_1`` A_DIN[42] (r05
had +0.014 ns on the same kind of path). The flow had repaired it to
+0.13 ns on global-route estimates, which put about 0.07 ns too much on
the last buffer and wire into the bank pin, and whose slower edge there gave
0.02 ns less hold time. Its own extraction then read +0.013 ns. Sign-off extracts with another engine and scales capacitance by
0.88 at the fast corner (1.12 at the slow one), which took 0.017 ns more.
Reading sign-off's SPEF into the flow's session of both corners gave
-0.0041 ns, so neither the corners nor the port budgets account for any of
the gap. The route stage now extracts after detailed routing, scales the
capacitance by corner as sign-off does, repairs hold to 0.1 ns on that view
(1,248 hold cells, mostly one on each bank input) and routes the changed
nets again. On sign-off's own extraction the flow's scaled view reads
individual paths within about 0.02 ns of sign-off.

The setup margin was raised from 0.1 to 0.4 ns. At 0.1 ns the repair left
the test pipe's adders at +0.47 ns once the tree changed, while the banks'
read path, which binds, has about 1.0 ns.

Results
=======

The figures of both runs are in this table. Setup and hold are from
sign-off's slack check (worst over both modes and all corners), insertion
delay and skew from ``flow/clock_report.tcl`` at the slow corner.

============================== ================ ================
figure                         flow of 45035c4  this run
============================== ================ ================
insertion, skew on cts.odb     2.369, 0.360 ns  2.320, 0.326 ns
insertion, skew on route.odb   2.094, 0.507 ns  1.925, 0.409 ns
setup slack                    +0.913 ns        +1.047 ns
hold slack                     -0.004 ns (fail) +0.115 ns
router violations              0                0
signal wire                    3.67 m           3.62 m
routed cells without fill      53,588           54,232
cell and macro area            2.449 mm2        2.456 mm2
cts, route stage wall time     53 s, 22 s       49 s, 29 s
============================== ================ ================

The route stage now runs on 4 threads, as the other stages do, where it
ran on 8. ``make clock_report_fault`` still fails on the 50 ps limit and
``make check_floorplan_fault`` on the rotated bank, and ``make
floorplan-check`` passes.

Not run
=======

No whole sign-off was run, so DRC, LVS, antennas, IR drop, the clock
checks and the gate-level simulations of the new layout are unchecked.
