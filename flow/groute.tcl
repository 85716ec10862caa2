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
global_route -allow_congestion -verbose \
  -congestion_report_file $layout_dir/reports/congestion.rpt
save_stage groute

set report [open $layout_dir/reports/congestion.rpt]
set overflow [regexp -all {violation type} [read $report]]
close $report
puts "global route overflow: $overflow gcells over capacity"

estimate_parasitics -global_routing
report_stage_timing groute
