# ------------------------------------------------------------------------------
# cachalote_base.toml       base grade, 115 MHz, on the routed block
# ------------------------------------------------------------------------------
include = ["signoff/cachalote.limits.toml", "signoff/cachalote.common.toml"]
design  = "build/base-grade/design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# One SDC serves the three modes; it reads SIGNOFF_MODE, and CACHALOTE_GRADE
# selects the core period of the speed grade
[[mode]]
name = "func"
sdc  = ["constraints/cachalote.sdc"]
vars = { CACHALOTE_GRADE = "115" }

[[mode]]
name = "shift"
sdc  = ["constraints/cachalote.sdc"]
vars = { CACHALOTE_GRADE = "115" }

[[mode]]
name = "capture"
sdc  = ["constraints/cachalote.sdc"]
vars = { CACHALOTE_GRADE = "115" }

[files]
synth = "build/synth/cachalote.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"
