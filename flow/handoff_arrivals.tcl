# ------------------------------------------------------------------------------
# handoff_arrivals.tcl         port budgets and their clock reference
# ------------------------------------------------------------------------------
# HANDOFF_MODE and HANDOFF_CORNER name the mode and corner, HANDOFF_GRADE the
# speed grade and HANDOFF_VIEW the files. The constraints of the layout are
# read as sign-off reads them, and written back resolved, with the clock
# arrival at each reference register that they count from.
source flow/settings.tcl
source flow/handoff_settings.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view   [setting_from_env HANDOFF_VIEW $mode]
set ::env(CACHALOTE_GRADE) [setting_from_env HANDOFF_GRADE 130]

load_handoff_corner $corner

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $func_sdc
unset ::env(SIGNOFF_MODE)

file mkdir $handoff_work
write_sdc -digits 4 $handoff_work/project_${view}_$corner.sdc

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------
# Input budgets with -max count from the late arrival and those with -min
# from the early one. Outputs take them the other way round.
set channel [open $handoff_work/arrivals_${view}_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference eq ""} {
    error "$name has no reference register"
  }
  puts $channel [format "%s %.6f %.6f %s" $name [get_property $reference arrival_max_rise] \
    [get_property $reference arrival_min_rise] [get_full_name $reference]]
}
close $channel
