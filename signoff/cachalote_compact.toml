# ------------------------------------------------------------------------------
# cachalote_compact.toml    sign-off of the compact derivative
# ------------------------------------------------------------------------------
include = ["signoff/cachalote_compact.limits.toml", "signoff/cachalote.common.toml"]
design  = "design.json"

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

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload that gives power runs at the fast grade's period, as
# design.json gives it to every run of the bench
[power]
workload = "test=workload +period_ns=7.692"

[files]
synth = "build/compact/synth/cachalote.v"
def   = "build/compact/pnr/final.def"
gds   = "build/compact/pnr/final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make handoff OUTLINE=compact writes them from the routed database into
# build/compact/handoff
[[rebuilt]]
committed = "views/compact/cachalote.lef"
built     = "build/compact/handoff/cachalote.lef"

[[rebuilt]]
committed = "views/compact/cachalote_slow_1p08V_125C.lib"
built     = "build/compact/handoff/cachalote_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/compact/cachalote_typ_1p20V_25C.lib"
built     = "build/compact/handoff/cachalote_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/compact/cachalote_fast_1p32V_m40C.lib"
built     = "build/compact/handoff/cachalote_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/compact/cachalote_func.sdc"
built     = "build/compact/handoff/cachalote_func.sdc"

[[rebuilt]]
committed = "views/compact/cachalote_func_115.sdc"
built     = "build/compact/handoff/cachalote_func_115.sdc"

[[rebuilt]]
committed = "views/compact/cachalote_shift.sdc"
built     = "build/compact/handoff/cachalote_shift.sdc"

[[rebuilt]]
committed = "views/compact/cachalote_capture.sdc"
built     = "build/compact/handoff/cachalote_capture.sdc"

[[rebuilt]]
committed = "views/compact/cachalote_scan_chains.txt"
built     = "build/compact/handoff/cachalote_scan_chains.txt"
