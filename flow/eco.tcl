# ------------------------------------------------------------------------------
# eco.tcl                      repair of the routed block on extracted wires
# ------------------------------------------------------------------------------
source flow/settings.tcl

set eco_hold_margin  [setting_from_env ECO_HOLD_MARGIN  $hold_margin]
set eco_setup_margin [setting_from_env ECO_SETUP_MARGIN $eco_setup_margin]
set eco_check_only   [setting_from_env ECO_CHECK_ONLY   0]
set eco_input        [setting_from_env ECO_INPUT        route]
set eco_hold_options  [setting_from_env ROUTER_ECO_HOLD  ""]
set eco_setup_options [setting_from_env ROUTER_ECO_SETUP ""]

read_corner_libraries
read_db $layout_dir/$eco_input.odb
set ::clock_tree_built 1
load_scenes
set_thread_count $route_threads

set block [ord::get_db_block]
file mkdir $layout_dir/reports
set report_file $layout_dir/reports/[expr {$eco_check_only ? "eco_check" : "eco"}].rpt
set report [open $report_file w]

proc note {text} {
  puts $::report $text
  puts $text
}

# ------------------------------------------------------------------------------
# Misses on extracted wires
# ------------------------------------------------------------------------------
# Hold at each scene, setup at the slow scenes, and the design rules. A class
# misses when its worst figure is under the margin or any pin breaks a limit.
proc measure {} {
  set misses {}
  foreach {scene mode corner} $::scenes {
    set slack [worst_slack -min -scene $scene]
    note [format "  hold   %-12s worst %7.3f ns against %.3f" $scene $slack $::eco_hold_margin]
    if {$slack < $::eco_hold_margin} {
      lappend misses hold
    }
  }
  foreach scene {slow shift_slow capture_slow} {
    set slack [worst_slack -max -scene $scene]
    note [format "  setup  %-12s worst %7.3f ns against %.3f" $scene $slack $::eco_setup_margin]
    if {$slack < $::eco_setup_margin} {
      lappend misses setup
    }
  }
  foreach {kind command} {
    slew        max_slew_violation_count
    capacitance max_capacitance_violation_count
    fanout      max_fanout_violation_count
  } {
    set count [sta::$command]
    note [format "  %-11s %d pins over their limit" $kind $count]
    if {$count > 0} {
      lappend misses rules
    }
  }
  return [lsort -unique $misses]
}

read_corner_parasitics $eco_input
note "eco on $eco_input.odb, margins hold $eco_hold_margin ns and setup $eco_setup_margin ns"
note "before"
set misses [measure]

if {$eco_check_only} {
  if {[llength $misses]} {
    note "FAIL  misses: [join $misses {, }]"
    close $report
    exit 1
  }
  note "ok  nothing misses"
  close $report
  exit 0
}

if {![llength $misses]} {
  note "nothing to fix: eco.odb is $eco_input.odb unchanged"
  close $report
  file copy -force $layout_dir/$eco_input.odb $layout_dir/eco.odb
  exit 0
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Cells that the repair leaves alone are locked while the new and resized ones
# are legalized, so that routed cells stay where their wires reach them.
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental
if {"hold" in $misses} {
  note "repair: hold to $eco_hold_margin ns"
  repair_timing -hold -hold_margin [expr {$eco_hold_margin + $eco_hold_allowance}] {*}$eco_hold_options
}
if {"setup" in $misses} {
  note "repair: setup to $eco_setup_margin ns"
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
}
if {"rules" in $misses} {
  note "repair: slew, capacitance and fanout"
  repair_design
}

set added   {}
set resized {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists master_before($name)]} {
    lappend added $name
  } elseif {$master ne $master_before($name)} {
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [array names master_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose

detailed_route -output_drc $layout_dir/reports/eco_drc.rpt \
  -droute_time_limit $route_time_limit -verbose 1
save_stage eco

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
set touched {}
foreach name [concat $added $resized] {
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
note [format "changed: %d cells added, %d resized, %d removed, %d nets rerouted" \
  [llength $added] [llength $resized] $removed [dict size $touched]]
set by_master {}
foreach name $added {
  dict incr by_master [[[$block findInst $name] getMaster] getName]
}
dict for {master count} $by_master {
  note [format "  added %-20s %5d" $master $count]
}
set by_change {}
foreach name $resized {
  dict incr by_change "$master_before($name) to [[[$block findInst $name] getMaster] getName]"
}
dict for {change count} $by_change {
  note [format "  resized %-44s %5d" $change $count]
}

read_corner_parasitics eco
note "after"
set left [measure]
if {[llength $left]} {
  note "still missing: [join $left {, }]"
} else {
  note "nothing misses after the repair"
}
close $report
