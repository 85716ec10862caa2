# ------------------------------------------------------------------------------
# metal_eco.tcl                metal-only change from spare cells
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/spare_geometry.tcl
source flow/trace.tcl

set eco_dir     [setting_from_env METAL_ECO_DIR   build/metal-eco]
set patch_file  [setting_from_env METAL_PATCH     ""]
set input_db    [setting_from_env METAL_ECO_INPUT $layout_dir/fill.odb]
set leaf_limit  8
set reset_levels 4

if {$patch_file eq ""} {
  error "METAL_PATCH names no patch"
}
file mkdir $eco_dir/reports
set report [open $eco_dir/reports/metal_eco.rpt w]
proc note {text} {
  puts $::report $text
  puts $text
  flush $::report
}

read_corner_libraries
read_db $input_db
set ::clock_tree_built 1
load_scenes
set_thread_count $route_threads

set block [ord::get_db_block]
note "metal-only change of [file tail $input_db] by [file tail $patch_file]"

# ------------------------------------------------------------------------------
# Cells before the change
# ------------------------------------------------------------------------------
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set cells_before [cell_table $block]

# ------------------------------------------------------------------------------
# Patch commands
# ------------------------------------------------------------------------------
set reach   $spare_reach
set anchor  ""
set labels  [dict create]
set touched [dict create]
set used    {}
set clocked {}
set reset_done {}

proc fail {text} {
  note "stop: $text"
  close $::report
  error "metal-only change stopped: $text"
}

proc cell_of {name} {
  if {[dict exists $::labels $name]} {
    return [dict get $::labels $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell or label $name"
  }
  return $inst
}

proc pin_of_cell {name pin} {
  set iterm [[cell_of $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  return $iterm
}

proc net_of {name} {
  if {[regexp {^pin:(.+)/([^/]+)$} $name -> cell pin]} {
    set net [[pin_of_cell $cell $pin] getNet]
  } elseif {[regexp {^port:(.+)$} $name -> port]} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "no port $port"
    }
    set net [$bterm getNet]
  } else {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc is_tie_net {net} {
  return [string match "${::spare_prefix}g*_tie_*" [$net getName]]
}

proc is_free {inst} {
  foreach iterm [signal_inputs_of $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_tie_net $net]} {
      return 0
    }
  }
  foreach iterm [signal_outputs_of $inst] {
    if {[$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc touch {net} {
  dict set ::touched [$net getName] $net
  $net setDoNotTouch 0
}

# Moves an input pin onto a net
proc move_input {iterm net} {
  if {![$iterm isInputSignal]} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not an input"
  }
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

# Loads on a net other than its driver
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A net that reaches a bank input through buffers and delay cells alone lies
# between the memory test's multiplexer and the macro pin
proc feeds_bank_input {net {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[[$cell getMaster] isBlock]} {
      return 1
    }
    set inputs 0
    set output "NULL"
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$inputs == 1 && [feeds_bank_input $output [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# A net that clocks a bank or a clock gate is no leaf for a spare flop: bank
# clocks lead the registers by design, and gates own their branch
proc clocks_block_or_gate {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([$master isBlock] || [string match *lgcp* [$master getName]])} {
      return 1
    }
  }
  return 0
}

# Nets that a net drives through buffers alone, itself left out
proc buffered_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_buffer [$inst getMaster]]} {
      continue
    }
    set below [[lindex [signal_outputs_of $inst] 0] getNet]
    if {$below ne "NULL"} {
      lappend found $below {*}[buffered_nets $below]
    }
  }
  return $found
}

# The net itself if it has a free place, else the nearest net with a free
# place that the same parent net drives through buffers. A reset may climb
# more levels of its buffer tree than a clock, whose leaves are balanced.
proc free_leaf {net inst {levels 1}} {
  if {[load_count $net] < $::leaf_limit} {
    return $net
  }
  lassign [inst_centre_um $::block $inst] x y
  set ancestor $net
  for {set level 1} {$level <= $levels} {incr level} {
    set driver [net_driver $ancestor]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      break
    }
    set ancestor [[lindex [signal_inputs_of [$driver getInst]] 0] getNet]
    set best ""
    set best_distance 1e9
    foreach leaf [buffered_nets $ancestor] {
      if {[load_count $leaf] >= $::leaf_limit || [clocks_block_or_gate $leaf]} {
        continue
      }
      lassign [inst_centre_um $::block [[net_driver $leaf] getInst]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  fail "[$net getName] is full and no net of its tree within $levels levels above it has a free place"
}

set channel [open $patch_file]
set number 0
while {[gets $channel text] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $text ""]]
  if {$text eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set command [lindex $words 0]
  switch -- $command {
    reach {
      set reach [lindex $words 1]
    }
    anchor {
      set anchor [cell_of [lindex $words 1]]
      note "line $number: anchor [$anchor getName]"
    }
    use {
      lassign $words - label kind
      if {$anchor eq ""} {
        fail "line $number: use before anchor"
      }
      if {[dict exists $labels $label]} {
        fail "line $number: label $label is taken"
      }
      lassign [inst_centre_um $block $anchor] ax ay
      set best ""
      set best_distance 1e9
      set within 0
      foreach inst [$block getInsts] {
        if {![is_spare $inst] || [[$inst getMaster] getName] ne $kind || $inst in $used || ![is_free $inst]} {
          continue
        }
        lassign [inst_centre_um $block $inst] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$distance <= $reach} {
          incr within
        }
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance > $reach} {
        fail [format "line %d: no free %s within %.0f um of %s" $number $kind $reach [$anchor getName]]
      }
      dict set labels $label $best
      lappend used $best
      note [format "line %d: %s is %s, %.1f um from the anchor" $number $label [$best getName] $best_distance]
      note [format "line %d: %d free %s within %.0f um of the anchor, %d once %s is taken" \
        $number $within $kind $reach [expr {$within - 1}] $label]
    }
    new {
      lassign $words - name label pin
      if {[$block findNet $name] ne "NULL"} {
        fail "line $number: net $name exists"
      }
      set iterm [pin_of_cell $label $pin]
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        fail "line $number: $label/$pin is not an open output"
      }
      set net [odb::dbNet_create $block $name]
      [$iterm getInst] setDoNotTouch 0
      $iterm connect $net
      touch $net
    }
    join {
      lassign $words - name cell pin
      set net [net_of $name]

      # The read path leaves no room for another load on a bank's output
      set source [net_driver $net]
      if {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]} {
        fail "line $number: [$net getName] is a bank's read data; take it from the capture flop's Q"
      }
      # A join after the test's multiplexer would cut the test's path to the
      # bank, so a bank input is changed ahead of the multiplexer
      set iterm [pin_of_cell $cell $pin]
      if {[feeds_bank_input $net] || [feeds_bank_input [$iterm getNet]] || [[[$iterm getInst] getMaster] isBlock]} {
        fail "line $number: $cell/$pin or [$net getName] lies between the memory test's multiplexer and a bank input; join ahead of the multiplexer"
      }
      move_input $iterm $net
      note "line $number: $cell/$pin joins [$net getName]"
    }
    clock {
      lassign $words - label like register
      set flop [cell_of $label]
      set net [free_leaf [[pin_of_cell $register CLK] getNet] $flop]
      move_input [$flop findITerm CLK] $net
      lappend clocked $flop
      note "line $number: $label clock joins [$net getName], now [load_count $net] sinks"
    }
    reset {
      lassign $words - label how source
      set flop [cell_of $label]
      if {$how eq "like"} {
        set net [free_leaf [[pin_of_cell $source RESET_B] getNet] $flop $::reset_levels]
      } elseif {$how eq "high"} {
        set net [net_of $source]
      } else {
        fail "line $number: reset takes like or high"
      }
      move_input [$flop findITerm RESET_B] $net
      lappend reset_done $flop
      note "line $number: $label reset joins [$net getName]"
    }
    default {
      fail "line $number: unknown command $command"
    }
  }
}
close $channel

# ------------------------------------------------------------------------------
# Checks of the patched netlist
# ------------------------------------------------------------------------------
foreach inst $used {
  if {[is_sequential [$inst getMaster]]} {
    if {$inst ni $clocked || $inst ni $reset_done} {
      fail "[$inst getName] has no clock or no reset line"
    }
  }
  foreach iterm [signal_outputs_of $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [load_count $net] == 0} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] drives nothing"
    }
  }
}
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1 && [load_count $net] > 0} {
    fail "net $name has $drivers drivers"
  }
}

proc same_cells {before block what} {
  set after [cell_table $block]
  set added 0
  set removed 0
  set moved 0
  set resized 0
  dict for {name row} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $row 0]} {
      incr resized
    } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $row 1 end]} {
      incr moved
    }
  }
  dict for {name row} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  note "cells $what: $added added, $removed removed, $moved moved, $resized resized"
  if {$added + $removed + $moved + $resized > 0} {
    fail "the cells changed $what"
  }
}
same_cells $cells_before $block "after rewiring"
note "[llength $used] spares used, [dict size $touched] nets touched: [lsort [dict keys $touched]]"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/reports/metal_eco_drc.rpt \
  -droute_time_limit $route_time_limit -verbose 1
global_connect
same_cells $cells_before $block "after routing"

set violations [check_antennas -report_file $eco_dir/reports/antennas.rpt]
note "antenna check: $violations violations"
if {$violations > 0} {
  fail "the patched wires break antenna rules"
}

set layout_dir $eco_dir
save_stage fill 1
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $eco_dir/final_pg.v

# ------------------------------------------------------------------------------
# Timing of the patched block
# ------------------------------------------------------------------------------
read_corner_parasitics fill
foreach {scene mode corner} $scenes {
  note [format "worst hold  %-11s %7.3f ns" $scene [worst_slack -min -scene $scene]]
}
foreach scene {slow shift_slow capture_slow} {
  note [format "worst setup %-11s %7.3f ns" $scene [worst_slack -max -scene $scene]]
}
foreach {kind command} {
  slew        max_slew_violation_count
  capacitance max_capacitance_violation_count
  fanout      max_fanout_violation_count
} {
  note [format "%-11s %d pins over their limit" $kind [sta::$command]]
}

# Patched paths: through each used spare's output
foreach inst $used {
  foreach iterm [signal_outputs_of $inst] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach {scene delay} {slow max fast min} {
      set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene]
      if {[llength $paths] > 0} {
        note [format "  %-40s %-5s %s slack %7.3f ns" $pin $scene $delay [get_property [lindex $paths 0] slack]]
      } else {
        note [format "  %-40s %-5s %s no path" $pin $scene $delay]
      }
    }
  }
}
close $report
puts "metal-only change written to $eco_dir"
