# ------------------------------------------------------------------------------
# metal_eco_proof.toml      sign-off of the rehearsed metal-only change
# ------------------------------------------------------------------------------
include = ["signoff/cachalote.limits.toml", "signoff/cachalote.common.toml"]
design  = "build/metal-eco-proof/design.json"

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
synth = "build/metal-eco-proof/synth/cachalote.v"
def   = "build/metal-eco-proof/layout/final.def"
gds   = "build/metal-eco-proof/layout/final.gds"

# The routed block before the patch; only metal and via layers may change
[frozen]
start  = "build/metal-eco-proof/layout/start.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change rewires spare cells that the release already holds"
