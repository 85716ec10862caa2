# ------------------------------------------------------------------------------
# groute.tcl                   global route of the placed design
# ------------------------------------------------------------------------------
source flow/settings.tcl

load_stage place
load_timing

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $layout_dir/reports
file delete -force $layout_dir/reports/congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $layout_dir/reports/congestion.rpt
save_stage groute

# The router writes the congestion report only where gcells stay over capacity
if {[file exists $layout_dir/reports/congestion.rpt]} {
  set report [open $layout_dir/reports/congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
  puts "global route overflow: $overflow gcells over capacity"
} else {
  puts "global route overflow: none, no congestion report was written"
}

estimate_parasitics -global_routing
report_stage_timing groute
