# ------------------------------------------------------------------------------
# cachalote.toml            sign-off of the cachalote block
# ------------------------------------------------------------------------------
include = ["signoff/cachalote.limits.toml", "signoff/cachalote.common.toml"]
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
synth = "build/synth/cachalote.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make handoff writes them from the routed database into build/handoff
[[rebuilt]]
committed = "views/cachalote.lef"
built     = "build/handoff/cachalote.lef"

[[rebuilt]]
committed = "views/cachalote_slow_1p08V_125C.lib"
built     = "build/handoff/cachalote_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/cachalote_typ_1p20V_25C.lib"
built     = "build/handoff/cachalote_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/cachalote_fast_1p32V_m40C.lib"
built     = "build/handoff/cachalote_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/cachalote_func.sdc"
built     = "build/handoff/cachalote_func.sdc"

[[rebuilt]]
committed = "views/cachalote_func_115.sdc"
built     = "build/handoff/cachalote_func_115.sdc"

[[rebuilt]]
committed = "views/cachalote_shift.sdc"
built     = "build/handoff/cachalote_shift.sdc"

[[rebuilt]]
committed = "views/cachalote_capture.sdc"
built     = "build/handoff/cachalote_capture.sdc"

[[rebuilt]]
committed = "views/cachalote_scan_chains.txt"
built     = "build/handoff/cachalote_scan_chains.txt"
