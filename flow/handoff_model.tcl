# ------------------------------------------------------------------------------
# handoff_model.tcl            timing model of the routed block, one corner
# ------------------------------------------------------------------------------
# HANDOFF_MODE and HANDOFF_CORNER name the mode and corner. Each corner is
# written in a session of its own, because with several corners loaded the
# fast model takes the slow corner's delays.
source flow/settings.tcl
source flow/handoff_settings.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

load_handoff_corner $corner

# The standalone SDC sets no driving cell, which the model would count into
# every arc.
read_sdc [handoff_sdc $mode]

file mkdir $handoff_work
set name [handoff_corner_name $corner]
write_timing_model -library_name ${design_name}_$name -cell_name $design_name \
  $handoff_work/${design_name}_${mode}_$name.lib

# ------------------------------------------------------------------------------
# Area and leakage
# ------------------------------------------------------------------------------
# The model takes the block's outline as its area. Leakage does not depend on
# the activity, so the default activity serves.
set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [expr {[microns $block [$die dx]] * [microns $block [$die dy]]}]

with_output_to_variable report {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  error "no total in the power report"
}
set channel [open $handoff_work/cell_${mode}_$name.txt w]
puts $channel [format "area_um2 %.3f" $area]
puts $channel [format "leakage_w %.6e" $leakage]
close $channel
