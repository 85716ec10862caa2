# ------------------------------------------------------------------------------
# bist_power.tcl               power and IR drop during the memory test
# ------------------------------------------------------------------------------
source flow/settings.tcl

set out_dir      [setting_from_env BIST_POWER_DIR          build/bist-power]
set def_file     [setting_from_env BIST_POWER_DEF          $layout_dir/final.def]
set spef_file    [setting_from_env BIST_POWER_SPEF         build/handoff/${design_name}_typ_1p20V_25C.spef]
set vcd_file     [setting_from_env BIST_POWER_VCD          $out_dir/activity.vcd]
set run_log      [setting_from_env BIST_POWER_LOG          $out_dir/simulation.log]
set report_file  [setting_from_env BIST_POWER_REPORT       $out_dir/report.txt]
set vcd_scope    [setting_from_env BIST_POWER_SCOPE        cachalote_tb/dut]
set bank         [setting_from_env BIST_POWER_BANK         ""]
set period_ns    [setting_from_env BIST_POWER_PERIOD_NS    7.692]
set power_limit  [setting_from_env BIST_POWER_LIMIT_MW     38.0]
set drop_limit   [setting_from_env BIST_POWER_DROP_LIMIT   3.0]
set dumped_limit [setting_from_env BIST_POWER_DUMPED_LIMIT 0.95]
set spef_limit   0.95
set supply_volts 1.2

set typ_lib       $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_typ_lib $macro_dir/${macro_master}_typ_1p20V_25C.lib
set banks         {sg_a0 sg_a1 sg_b0 sg_b1 sky0_0 sky0_1 sky1_0 sky1_1 sky2_0 sky2_1}

file mkdir $out_dir
file delete $report_file
set failures 0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc give_up {message} {
  puts "FAIL  $message"
  exit 1
}

proc verdict {condition} {
  return [expr {[uplevel 1 [list expr $condition]] ? "ok" : "FAIL"}]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc milliwatts {watts} {
  return [expr {1000.0 * $watts}]
}

proc power_value {watts} {
  return [format "%.2f mW" [milliwatts $watts]]
}

proc percent {share} {
  return [format "%.1f%%" [expr {100.0 * $share}]]
}

proc bank_macro {block name} {
  return [get_full_name [sta::db_inst_to_sta [find_macro $block $name]]]
}

proc activity_source {pin} {
  return [lindex [get_property $pin activity] 2]
}

# ------------------------------------------------------------------------------
# Routed block at the typical corner
# ------------------------------------------------------------------------------
# The DEF is read with the kit's LEF, not the flow's database: set_layer_rc of
# setRC.tcl is kept in the database's layers, whose Metal1 then has 1.37 ohm/sq
# in place of 0.135, and the grid analysis showed a false 23 mV drop at the
# ends of the rails.
foreach file [list $def_file $spef_file $vcd_file $run_log $typ_lib $macro_typ_lib] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
if {$bank ne "" && !([string is integer -strict $bank] && $bank >= 0 && $bank < [llength $banks])} {
  give_up "bank $bank is not one of 0 to [expr {[llength $banks] - 1}]"
}

read_physical_libraries
read_liberty $typ_lib
read_liberty $macro_typ_lib
read_def $def_file
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $func_sdc
set core_period [get_property [get_clocks core_clk] period]
check {abs($core_period - $period_ns) < 0.0005} \
  [format "core_clk has a period of %.3f ns, %.3f ns asked" $core_period $period_ns]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef $spef_file
report_parasitic_annotation > $out_dir/parasitics.rpt
if {![regexp {Found (\d+) unannotated drivers} [read_text $out_dir/parasitics.rpt] -> bare_drivers]} {
  give_up "no count of unannotated drivers in $out_dir/parasitics.rpt"
}
set net_count  [llength [get_nets *]]
set spef_share [expr {1.0 - double($bare_drivers) / $net_count}]
check {$spef_share >= $spef_limit} \
  [format "%d of %d nets have no parasitics from %s" $bare_drivers $net_count [file tail $spef_file]]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
# The window is the one that the harness printed, converted to the dump's own
# time steps
set window_pattern {^POWER window from ([0-9.]+) ns to ([0-9.]+) ns, ([0-9]+) core cycles$}
set window_from ""
foreach line [split [read_text $run_log] \n] {
  regexp $window_pattern $line -> window_from window_to window_cycles
}
if {$window_from eq ""} {
  give_up "$run_log has no line of the window"
}

set channel [open $vcd_file]
set head [read $channel 4096]
close $channel
if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> step unit]} {
  give_up "no time scale in the head of $vcd_file"
}
set step_ns    [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin_step [expr {round($window_from / $step_ns)}]
set end_step   [expr {round($window_to / $step_ns)}]
check {$end_step > $begin_step} \
  [format "window of %d core cycles from %.3f ns to %.3f ns" $window_cycles $window_from $window_to]

read_vcd -nets -scope $vcd_scope -begin_time $begin_step -end_time $end_step $vcd_file

# A pin counts as dumped when its activity comes from the file. Clock pins
# ahead of the gates take the clock's own and are counted apart.
set pin_count 0
set sources [dict create vcd 0 clock 0]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pin_count
    dict incr sources [activity_source $pin]
  }
}
if {$pin_count == 0} {
  give_up "the block has no connected pins"
}
set dumped_share [expr {double([dict get $sources vcd]) / $pin_count}]
set clock_share  [expr {double([dict get $sources clock]) / $pin_count}]
check {$dumped_share >= $dumped_limit} \
  [format "%.1f%% of %d pins have activity from the dump, at least %.1f%%" \
     [expr {100.0 * $dumped_share}] $pin_count [expr {100.0 * $dumped_limit}]]

# Every connected pin of every bank takes its activity from the dump, or
# from the clock for the clock pin
foreach name $banks {
  set missing 0
  set total 0
  foreach pin [get_pins -of_objects [get_cells [bank_macro $block $name]]] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr total
    if {[activity_source $pin] ni {vcd clock}} {
      incr missing
    }
  }
  check {$total > 0 && $missing == 0} "bank $name: $missing of $total pins have no activity from the dump"
}

# The bank under test is enabled through the whole window
if {$bank ne ""} {
  set test_name  [lindex $banks $bank]
  set test_macro [bank_macro $block $test_name]
  set duty [lindex [get_property [get_pins $test_macro/A_MEN] activity] 1]
  check {$duty >= 0.99} [format "bank %s is enabled %.1f%% of the window" $test_name [expr {100.0 * $duty}]]
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
report_power -digits 6 > $out_dir/power.rpt
report_power -digits 6 -format json > $out_dir/power.json
report_power -digits 6 -format json -instances [get_cells -filter "ref_name == $macro_master" *] \
  > $out_dir/banks.json

set total_pattern {"Total": \{[^\}]*"total": ([-+0-9.eE]+)}
set bank_pattern  {"name": "([^"]+)",[^\}]*"total": ([-+0-9.eE]+)}
if {![regexp $total_pattern [read_text $out_dir/power.json] -> total_watts]
    || ![string is double -strict $total_watts]} {
  give_up "no total in $out_dir/power.json"
}
set bank_watts [dict create]
foreach {-> name watts} [regexp -all -inline $bank_pattern [read_text $out_dir/banks.json]] {
  if {[string is double -strict $watts]} {
    dict set bank_watts $name $watts
  }
}
if {[dict size $bank_watts] != [llength $banks]} {
  give_up "$out_dir/banks.json gives [dict size $bank_watts] banks, not [llength $banks]"
}

set macro_watts 0.0
foreach watts [dict values $bank_watts] {
  set macro_watts [expr {$macro_watts + $watts}]
}
set rest_watts [expr {$total_watts - $macro_watts}]
check {[milliwatts $total_watts] <= $power_limit} \
  [format "total power %.2f mW at %.3f ns, at most %.1f mW" [milliwatts $total_watts] $period_ns $power_limit]

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------
# Each TopMetal1 strap is fed at its two ends on the die edge alone, the worst
# case that flow/pdn.tcl sizes the grid for.
proc write_sources {net volts file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set width  [microns $block [expr {[$box xMax] - [$box xMin]}]]
      set x      [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
      set bottom [expr {[microns $block [$box yMin]] + $width / 2}]
      set top    [expr {[microns $block [$box yMax]] - $width / 2}]
      puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $bottom $width $volts]
      puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $top $width $volts]
      incr straps
    }
  }
  close $channel
  return $straps
}

# Pin count and worst voltage of the CSV: lowest on power, highest on ground
proc worst_voltage {file ground} {
  set channel [open $file]
  gets $channel
  set worst ""
  set rows 0
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] 5]
    if {![string is double -strict $volts]} {
      continue
    }
    incr rows
    if {$worst eq "" || ($ground ? $volts > $worst : $volts < $worst)} {
      set worst $volts
    }
  }
  close $channel
  return [list $rows $worst]
}

set drops [dict create]
foreach {name volts ground} [list VDD $supply_volts 0 VSS 0.0 1] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    give_up "the block has no net $name"
  }
  set_pdnsim_net_voltage -net $name -voltage $volts
  set source_file $out_dir/$name.sources
  set straps [write_sources $net $volts $source_file]
  if {$straps == 0} {
    give_up "$name has no TopMetal1 strap to feed"
  }
  set voltage_file $out_dir/$name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $name -vsrc $source_file -voltage_file $voltage_file
  lassign [worst_voltage $voltage_file $ground] rows worst
  if {$rows == 0} {
    give_up "no pin voltage could be read from $voltage_file"
  }
  set drop [expr {$ground ? $worst : $supply_volts - $worst}]
  dict set drops $name $drop
  check {100.0 * $drop / $supply_volts <= $drop_limit} \
    [format "static IR drop on %s %.1f mV (%.2f%%) over %d pins, fed at %d strap ends, at most %.1f%%" \
       $name [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply_volts}] $rows [expr {2 * $straps}] $drop_limit]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set rows {}
lappend rows [list "total power" [power_value $total_watts] "" [format "%.2f mW" $power_limit] \
  [verdict {[milliwatts $total_watts] <= $power_limit}]]
lappend rows [list "banks, ten macros" [power_value $macro_watts] [percent [expr {$macro_watts / $total_watts}]] "" ""]
if {$bank ne ""} {
  set test_watts [dict get $bank_watts $test_macro]
  lappend rows [list "  bank under test" [power_value $test_watts] [percent [expr {$test_watts / $total_watts}]] "" ""]
}
lappend rows [list "rest of the block" [power_value $rest_watts] [percent [expr {$rest_watts / $total_watts}]] "" ""]
foreach name {VDD VSS} {
  set share [expr {[dict get $drops $name] / $supply_volts}]
  lappend rows [list "static IR drop, $name" [format "%.1f mV" [expr {1000.0 * [dict get $drops $name]}]] \
    [format "%.2f%%" [expr {100.0 * $share}]] [format "%.2f%%" $drop_limit] [verdict {100.0 * $share <= $drop_limit}]]
}
lappend rows [list "pins with dumped activity" [dict get $sources vcd] [percent $dumped_share] [percent $dumped_limit] \
  [verdict {$dumped_share >= $dumped_limit}]]
lappend rows [list "  clock pins, from the clock" [dict get $sources clock] [percent $clock_share] "" ""]
lappend rows [list "nets with parasitics" [expr {$net_count - $bare_drivers}] [percent $spef_share] \
  [percent $spef_limit] [verdict {$spef_share >= $spef_limit}]]

set channel [open $report_file w]
puts $channel "Power and static IR drop of $design_name during the memory test"
puts $channel ""
set head "%-10s %s"
puts $channel [format $head layout $def_file]
puts $channel [format $head wires $spef_file]
puts $channel [format $head corner "typical, 1.20 V, 25 C, core_clk at $period_ns ns"]
puts $channel [format $head activity $vcd_file]
puts $channel [format $head window [format "%.3f to %.3f ns, %d core cycles" $window_from $window_to $window_cycles]]
if {$bank ne ""} {
  puts $channel [format $head test "March C- of bank $bank ($test_name), solid and alternating"]
} else {
  puts $channel [format $head test "none checked, the window is set by time"]
}
puts $channel ""
set row "%-28s %10s %8s %10s  %s"
puts $channel [format $row figure value share limit result]
foreach fields $rows {
  puts $channel [string trimright [format $row {*}$fields]]
}
puts $channel ""
puts $channel [expr {$failures == 0 ? "PASS" : "FAIL, $failures checks failed"}]
close $channel

puts [read_text $report_file]
if {$failures > 0} {
  puts "$failures power checks failed"
  exit 1
}
