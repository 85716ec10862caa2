# ------------------------------------------------------------------------------
# metal_eco_proof_compact.toml  rehearsed metal-only change, compact derivative
# ------------------------------------------------------------------------------
include = ["signoff/cachalote_compact.limits.toml", "signoff/cachalote.common.toml"]
design  = "build/compact/metal-eco-proof/design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# One SDC serves the three modes; it reads SIGNOFF_MODE, and CACHALOTE_GRADE
# selects the core period of the speed grade
[[mode]]
name = "func"
sdc  = ["constraints/cachalote.sdc"]
vars = { CACHALOTE_GRADE = "130" }

[[mode]]
name = "shift"
sdc  = ["constraints/cachalote.sdc"]
vars = { CACHALOTE_GRADE = "130" }

[[mode]]
name = "capture"
sdc  = ["constraints/cachalote.sdc"]
vars = { CACHALOTE_GRADE = "130" }

[files]
synth = "build/compact/metal-eco-proof/synth/cachalote.v"
def   = "build/compact/metal-eco-proof/layout/final.def"
gds   = "build/compact/metal-eco-proof/layout/final.gds"

# The routed block before the patch; only metal and via layers may change
[frozen]
start  = "build/compact/metal-eco-proof/layout/start.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change rewires spare cells that the release already holds"
