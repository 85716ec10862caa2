# ------------------------------------------------------------------------------
# route.tcl                    global and detailed routing, antennas
# ------------------------------------------------------------------------------
source flow/settings.tcl

read_corner_libraries
read_db $layout_dir/spares.odb
set ::clock_tree_built 1
load_scenes
set_thread_count $route_threads

file mkdir $layout_dir/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $layout_dir/reports/route_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $layout_dir/reports/route_congestion.rpt

# The router writes the congestion report only where gcells stay over capacity
if {[file exists $layout_dir/reports/route_congestion.rpt]} {
  set report [open $layout_dir/reports/route_congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
  puts "global route overflow: $overflow gcells over capacity"
} else {
  puts "global route overflow: none, no congestion report was written"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing on global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_timing groute_cts

# Cells that the repair leaves alone are locked while its buffers are
# legalized, so the registers keep their distance to the spare groups.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose
save_stage route_global

estimate_parasitics -global_routing
report_corner_timing route_global

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $layout_dir/reports/route_drc.rpt \
  -droute_time_limit $route_time_limit -verbose 1
save_stage route 1

read_corner_parasitics route
report_corner_timing route

