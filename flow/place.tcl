# ------------------------------------------------------------------------------
# place.tcl                    global placement, repair, scan stitch, legalization
# ------------------------------------------------------------------------------
source flow/settings.tcl

load_stage pdn
load_timing

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
save_stage place_global

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
save_stage place_repair

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The chain heads and tails reach the scan ports over long wires, so the
# stitched nets get a second repair.
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design
save_stage place_stitch

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage place 1

estimate_parasitics -placement
report_stage_timing place
