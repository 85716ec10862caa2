.. ----------------------------------------------------------------------------
.. r11_gating_layout.rst    trial layouts of the clock-gated RTL
.. ----------------------------------------------------------------------------

=============================================
r11 Trial layouts of the clock-gated RTL
=============================================

The gated RTL (specification section 11, RTL of commit d6c8dd3) was taken
from synthesis to the filled layout five times, each time with a changed
clock tree script, and the last two layouts were judged by sign-off's
clock, slack and electrical checks (``signoff run --only``), the third also
by its power and IR checks. Each layout took about 2.5 minutes on 4 threads.
Synthesis gave 40,050 cells with the banks (40,040 without them) against
43,401 in run r10, and 136 clock gates. The gating report counts 8,411 of
8,682 registers behind a gate (96.9%) in every attempt.

The attempts and their figures are given in the table below. Insertion and
skew are the project's clock script on the router's extraction at the slow
corner; setup and hold are the ECO stage's figures on the same extraction.

======= =========== ========= ======= ======== ======== ========= ====================
attempt script      insertion skew    setup    hold     ECO cells sign-off
======= =========== ========= ======= ======== ======== ========= ====================
A       uncommitted 2.741 ns  0.610   not read not read not read  not run
B       dd7aae4     2.427 ns  0.305   0.865    0.124    2,057     fanout, port skew
C       257a16c     2.435 ns  0.335   1.006    0.127    1,910     port skew
D       2b19b39     2.419 ns  0.300   1.037    0.120    2,103     clocks, slack and
                                                                  electrical pass
E       eac3bad     2.413 ns  0.318   0.927    0.122    2,061     hand-off views
                                                                  read back
======= =========== ========= ======= ======== ======== ========= ====================

A. The gates were fed from a branch of each tap and each bank clock pin hung,
behind a new buffer, on the leaf of its nearest ungated register, the bank's
read flag. The flags and bank pins came 0.3 to 0.5 ns after the rest of
their taps' trees:

::

  latest    sg_a0.read_q$_DFF_PN0_/CLK at 2.741 ns (register)
  latest    sg_a0.u_macro.u_macro/A_CLK at 2.736 ns (bank)
  FAIL  skew 0.610 ns is over 0.600 ns

B. Each bank pin got a buffer of its own from its channel's tap and became a
group of the balancing. Skew fell to 0.305 ns. Sign-off then failed the
fanout of the two arm buffers (10 against 8: five taps and five gate
branches) and the port skew of fe_clk and ahb_clk:

::

  fail fanout/func/slow_1p08V_125C: 2 pins over; worst clock_arm_east/X 10 (at most 8)
  fail port_skew/func/slow_1p08V_125C/ahb_clk: 1.112 ns (at most 0.6),
       u_reg_bridge.sent$_DFFE_PN0P_/CLK at 2.531, mean 3.643

C. The gate branches of each column moved to a gate arm of their own from
the hub, and the gates of fe_clk and ahb_clk to a branch from their port.
Fanout passed, but the port skew stayed (1.218 ns for ahb_clk). The tree
builder had taken each port branch as a sink of its port's tree, so the 12
to 16 buffers that the balancing put ahead of the ungated port tree delayed
the gates behind it as well, after each gate had been padded on its own:

::

  clock group ahb_clk: 13 registers, 16 buffers, at 2.608 ns against 2.614 ns
  clock group u_ahb_slave.u_read_gate.u_cell: 32 registers, 5 buffers, at 4.004 ns against 2.614 ns

D. Each port branch joins its port only after the tree is built. Every group
then ended within 0.05 ns of the latest, and sign-off's clocks, slack and
electrical checks passed (22, 36 and 19 items). The balancing used 661
buffers in 15 rounds, up from 28 in run r10. About 200 of them stand ahead of
the fe_clk and ahb_clk gates, one string for each gate, where one string
ahead of each port branch would serve. That is left as it is: they toggle at
40 and 50 MHz.

E. The hand-off read-back of attempt D failed: the Liberty model read the
slack of every evt_data input and of the fe_clk scan chain 21 to 24 ps
apart from the flat block, against its tolerance of 20 ps (2.5 ps in run
r10). Every bit was off by the same amount, so the cause lay in the clock:
the fe_clk gate branch stood at the centre of its gates, so the pin's net
ran several hundred um to it, which the flat block times with the
specification's driver on the pin and the model's characterization does
not. With the branch beside the pin, the worst gap fell to 2.8 ps and
``make handoff-check`` passed:

::

  ok    model func  slow evt  setup top  10.1398  flat  10.1397  gap +0.0001 ns (at most 0.020)
  ok    model shift slow scan setup top  26.8526  flat  26.8554  gap -0.0028 ns (at most 0.020)
  HANDOFF CHECK PASS

The hand-off views of attempt E are the ones committed with it.

Power and IR were measured on attempt C, whose core_clk tree is that of D.

::

  power_mw 26.445   clock_power_mw 8.320   sequential_power_mw 11.724
  macro_power_mw 3.593   ir_drop_pct 0.188 (2.254 mV)

The power check's table, summed by ``scripts/power_units.py``, shows where
the 54.9 mW of run r10 went: registers 34.65 to 11.72 mW, the clock tree
13.42 to 6.09 mW (1,528 to 2,080 buffers), and 0.32 mW in the 136 gates.
The registers that remain are mostly the mask ring (5.03 mW, gated since
release 1.0 and open in 59% of the workload) and the correlator (2.94 mW).

Not run on these layouts: the rest of sign-off, the own checks and the
hand-off views. Run r12 ran them on a whole sign-off and stopped on a bench
failure (its record); run r13, the release run of 1.1, ran them all.
