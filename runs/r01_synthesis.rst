.. ----------------------------------------------------------------------------
.. r01_synthesis.rst        first synthesis and the lane count
.. ----------------------------------------------------------------------------

======================================
r01 First synthesis and the lane count
======================================

The first synthesis of the whole RTL ran at the planned 32 lanes, with the
slow-corner Liberty, the technology LEF for wires and every register kept.
It counted 44,456 cells, 8,973 registers and 2.270 mm2 with the macros,
against a planned 31,000 cells. The count by unit is given in this table
(from build/synth/cells_by_unit.rpt), next to the first estimate of each unit.

============ ====== ======== ========
unit         copies cells    estimate
============ ====== ======== ========
peak_find    1      13,103   3,000
corr_lane    32     8,669    6,700
test_pipe    1      7,830    5,000
mask_ring    1      3,446    1,200
corr_ctrl    1      2,944    700
shadow_acc   1      2,155    1,500
trg_out      1      1,174    500
frame_ctrl   1      966      900
regfile      1      904      )
reg_bridge   1      761      ) 2,500
ahb_slave    1      179      )
evt_fifo     1      679      700
sram_if      10     640      2,100
other        -      1,002    300
total        -      44,456   26,000
============ ====== ======== ========

The lane count is the only size parameter, and each lane costs about 270
cells. At the lowest accepted count, 24 lanes, the same RTL gave 43,034
cells, still 39% above the planned size. No lane count in the accepted range comes
near 31,000, so the rule of the specification applies: LANES is set to 24,
which comes nearest, and the planned size is corrected in the specification
(section 10) rather than the design being cut.

The peak finder is four times its estimate. It keeps no record store, and
instead marks trigger pixels in the sky banks and replays the marked rows in
raster order, which costs about 6,000 cells. The estimate of the sram_if
wrappers counted hold delay cells that belong to the layout, not to
synthesis.

The synthesis estimate of the worst slack was -1.43 ns, on the mean update of
the test pipe (u_test_pipe.ts_q to u_test_pipe.g_product). The test pipe was
split over more stages before the commit, and run r02 gives the placed
figure.
