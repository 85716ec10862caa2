# ------------------------------------------------------------------------------
# fill.tcl                     fill, checks and timing of the routed block
# ------------------------------------------------------------------------------
source flow/settings.tcl

read_corner_libraries
read_db $layout_dir/eco.odb
set ::clock_tree_built 1
load_scenes
set_thread_count $route_threads

file mkdir $layout_dir/reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage fill 1

# ------------------------------------------------------------------------------
# Checks and timing on extracted wires
# ------------------------------------------------------------------------------
detailed_route -check_only -output_drc $layout_dir/reports/fill_check.rpt
check_antennas -report_file $layout_dir/reports/antennas.rpt

read_corner_parasitics fill
report_corner_timing fill
report_stage_timing fill
