# ------------------------------------------------------------------------------
# metal_eco_proof.toml      sign-off of the rehearsed metal-only change
# ------------------------------------------------------------------------------
include = "signoff/cachalote.common.toml"
design  = "build/metal-eco-proof/design.json"

[files]
synth = "build/metal-eco-proof/synth/cachalote.v"
def   = "build/metal-eco-proof/layout/final.def"
gds   = "build/metal-eco-proof/layout/final.gds"

# The routed block before the patch; only metal and via layers may change
[frozen]
start  = "build/metal-eco-proof/layout/start.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change rewires spare cells that the release already holds"
