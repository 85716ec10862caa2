# ------------------------------------------------------------------------------
# cachalote_compact_base.toml  base grade of the compact derivative
# ------------------------------------------------------------------------------
include = ["signoff/cachalote_compact.limits.toml", "signoff/cachalote.common.toml"]
design  = "build/compact/base-grade/design.json"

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
synth = "build/compact/synth/cachalote.v"
def   = "build/compact/pnr/final.def"
gds   = "build/compact/pnr/final.gds"
