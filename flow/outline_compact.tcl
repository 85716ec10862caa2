# ------------------------------------------------------------------------------
# outline_compact.tcl          outline settings of the compact derivative
# ------------------------------------------------------------------------------
# Read by flow/settings.tcl when LAYOUT_OUTLINE is compact, after every
# setting of the released block, which it overrides.

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The released width, with the core height set by the bank slots below
set outline_width          2551.50

# Slot of each bank in rows of 3.78 um: the bank's 51 rows and its channel.
# Each column holds 398 rows, a die of 1,527.12 um. The channels of sg_a1
# (event pins) and sky1_0 (trigger pins and a column register of the memory
# test) carry the most nets and get three rows more.
set slot_rows {
  sg_a0   79
  sg_a1   82
  sg_b0   79
  sg_b1   79
  sky2_0  79
  sky0_0  79
  sky0_1  79
  sky1_0  82
  sky1_1  79
  sky2_1  79
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# At half a stage the clock pin of sky0_0, the bank nearest the clock pin,
# stayed 61 ps early and the skew over every sink reached 0.588 ns of 0.6
set balance_share          0.3
