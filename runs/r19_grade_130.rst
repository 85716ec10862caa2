.. ----------------------------------------------------------------------------
.. r19_grade_130.rst        release 1.3's routed block timed at 130 MHz
.. ----------------------------------------------------------------------------

=====================================================
r19 Release 1.3's routed block timed at 7.692 ns
=====================================================

The routed database of run r18 (commit c8d1ebf) was timed at the 130 MHz
grade's 7.692 ns with no layout change, on sign-off's extraction of it from
r18, by ``flow/closure_paths.tcl`` of commit f3a69d5 with the constraints'
grade at 130 (func mode, slow and fast corners, one session each). The
setup uncertainty stays 0.261 ns and the derates 5%.

No setup endpoint is under 0 ns at the slow corner. The 60 endpoints under
0.1 ns are all read captures of bank sg_b0, whose worst is +0.093 ns. Hold
does not depend on the period and is that of r18 (+0.101 ns, fast corner).
The worst slack of each group at the slow corner, from the report with the
cell names shortened:

::

   group        check   slack  startpoint                              endpoint
   bank_in      setup   2.703  u_peak_find.write_data[57]              sky2_0 A_DIN[57]
   bank_out     setup   0.093  sg_b0 A_DOUT[62]                        sg_b0.rdata[62]
   gate_en      setup   1.286  trg_ready                               u_trg_out.u_port_gate
   trg_in       setup   1.286  trg_ready                               u_trg_out.u_port_gate
   trg_out      setup   0.735  u_trg_out.trg_data[21]                  trg_data[21]
   u_peak_find  setup   0.117  u_peak_find.replay_timescale[1]         u_peak_find.block_sum[30]
   u_test_pipe  setup   0.188  u_test_pipe.b_mean[1]                   u_test_pipe.c_mean_new[28]
   u_corr_ctrl  setup   0.264  u_corr_ctrl.cast_first[1]               g_lane[15].u_lane.acc[28]
   u_shadow_acc setup   0.524  u_evt_fifo.read_bin[3]                  u_shadow_acc.dropped_total[16]
   u_evt_fifo   setup   1.177  u_evt_fifo.read_bin[1]                  u_evt_fifo.read_gray[0]

   setup endpoints by class: under 0 ns, under 0.1 ns, worst slack
     bank_read           0     60    0.093

The read path of sg_b0: the bank's clock pin at 2.456 ns (late), its data
6.779 ns later at the capture flop's D, against the capture flop's clock
at 2.165 ns (early) plus 0.059 ns of common path, the 0.261 ns of
uncertainty and 0.326 ns of setup. The bank's clock arrives 0.232 ns after
its capture flop's, net of the common path; the wire to the flop is short
(58 ps of slew at D).

The synchronizers into core_clk keep 6.65 to 6.73 ns on their first link
at 7.692 ns (specification section 13.5). The same clock script, extended
to give each bank's lead over its 64 capture flops (commit 5f226b1), failed
on this layout as it must: the leads were -0.105 ns (sg_b0) to +0.092 ns
(sg_a0), all under the 0.1 ns floor.

This run decided the plan of specification section 13: the layout already
met 130 MHz by 93 ps, so the fixes are synthesis and layout at the new
period and a 0.3 ns lead of the bank clocks.
