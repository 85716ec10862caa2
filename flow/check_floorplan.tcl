# ------------------------------------------------------------------------------
# check_floorplan.tcl          holds the layout to its floorplan and scan targets
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/trace.tcl
set sync_paths [read_sync_paths $hier_netlist_file]

read_db [setting_from_env CHECK_DB $layout_dir/place.odb]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set required_utilization  0.53
set required_tolerance    0.01
set required_aspect       1.5
set required_keep_out     20.0
set required_top_layer    Metal5
set required_chains       {core_clk 6 fe_clk 1 ahb_clk 1}
set required_west         {sg_a0 sg_a1 sg_b0 sg_b1 sky2_0}
set required_east         {sky0_0 sky0_1 sky1_0 sky1_1 sky2_1}

# The compact derivative keeps the released width and spine under a height
# and area ceiling, in place of the 3:2 outline at 53% utilization
set required_width        2551.50
set required_max_height   1528.0
set required_max_area     3900000.0
set required_spine        921.0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc box_um {block box} {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
               [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set grid   [microns $block [$tech getManufacturingGrid]]
lassign [box_um $block [$block getDieArea]]  die_llx die_lly die_urx die_ury
lassign [box_um $block [$block getCoreArea]] core_llx core_lly core_urx core_ury
set die_w  [expr {$die_urx - $die_llx}]
set die_h  [expr {$die_ury - $die_lly}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set compact [expr {$outline_name eq "compact"}]
if {$compact} {
  check {abs($die_w - $required_width) <= $grid} [format "outline %.2f um wide, the released width" $die_w]
  check {$die_h <= $required_max_height} [format "outline %.2f um high, at most %.0f" $die_h $required_max_height]
  check {$die_w * $die_h <= $required_max_area} \
    [format "die area %.0f um2, at most %.0f" [expr {$die_w * $die_h}] $required_max_area]
} else {
  check {$target_utilization == $required_utilization && $aspect_ratio == $required_aspect} \
    "settings aim at $required_utilization utilization in a $required_aspect outline"
  check {abs($die_w - $required_aspect * $die_h) <= $grid} \
    [format "outline %.2f x %.2f um is 3:2 (width / height %.4f)" $die_w $die_h [expr {$die_w / $die_h}]]
}
check {$macro_halo >= $required_keep_out} "settings keep $macro_halo um around the banks"

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [box_um $block [$inst getBBox]]
  set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned_cells  [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set planned_macros [odb::dbDoubleProperty_find $block floorplan_macro_area_um2]
if {$planned_cells eq "NULL" || $planned_macros eq "NULL"} {
  check 0 "the floorplan recorded its cell and macro areas"
} else {
  set utilization [expr {([$planned_macros getValue] + [$planned_cells getValue]) / $core_area}]
  if {$compact} {
    puts [format "note  utilization at the floorplan %.2f%%" [expr {100 * $utilization}]]
  } else {
    check {abs($utilization - $required_utilization) <= $required_tolerance} \
      [format "utilization at the floorplan %.2f%% is %.0f%% +/- %.0f" [expr {100 * $utilization}] \
        [expr {100 * $required_utilization}] [expr {100 * $required_tolerance}]]
  }
  check {abs([$planned_macros getValue] - $macro_area) < 1.0} \
    [format "macro area %.0f um2 is the floorplan's" $macro_area]
}
puts [format "note  utilization now %.2f%% (cells %.0f um2)" \
  [expr {100 * ($macro_area + $cell_area) / $core_area}] $cell_area]

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------
set site_w [microns $block [[[lindex [$block getRows] 0] getSite] getWidth]]
check {[llength $macros] == [llength $required_west] + [llength $required_east]} \
  "[llength $macros] macros, one for each bank"

proc column_checks {block banks orientation side} {
  global core_llx core_lly core_urx core_ury site_w channel_min
  set previous ""
  foreach bank $banks {
    if {[catch {find_macro $block $bank} inst]} {
      check 0 "bank $bank: $inst"
      continue
    }
    lassign [box_um $block [$inst getBBox]] llx lly urx ury
    check {[$inst getOrient] eq $orientation} "$bank is in $orientation ([$inst getOrient])"
    check {[$inst isFixed]} "$bank is fixed"
    if {$side eq "west"} {
      check {abs($llx - $core_llx) < $site_w} [format "%s is flush with the core's west edge (x %.2f)" $bank $llx]
    } else {
      check {abs($urx - $core_urx) < $site_w} [format "%s is flush with the core's east edge (x %.2f)" $bank $urx]
    }
    if {$previous ne ""} {
      check {$ury < [lindex $previous 1]} "$bank lies south of the bank above it"
    }
    set previous [list $llx $lly $urx $ury]
    lappend boxes($side) $previous
  }

  # the pin edge faces a channel: south of the west banks, north of the east ones
  set boxes($side) [lsort -real -index 1 $boxes($side)]
  for {set i 0} {$i < [llength $boxes($side)]} {incr i} {
    lassign [lindex $boxes($side) $i] llx lly urx ury
    if {$side eq "west"} {
      set facing [expr {$i == 0 ? $core_lly : [lindex $boxes($side) [expr {$i - 1}] 3]}]
      set channel [expr {$lly - $facing}]
    } else {
      set facing [expr {$i == [llength $boxes($side)] - 1 ? $core_ury : [lindex $boxes($side) [expr {$i + 1}] 1]}]
      set channel [expr {$facing - $ury}]
    }
    check {$channel >= $channel_min} [format "%s bank at y %.2f faces a channel of %.2f um" $side $lly $channel]
  }
}
column_checks $block $required_west R0 west
column_checks $block $required_east MX east

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set halo_dbu [dbu $block $required_keep_out]
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {[$box xMin] - $halo_dbu}]
  set lly [expr {[$box yMin] - $halo_dbu}]
  set urx [expr {[$box xMax] + $halo_dbu}]
  set ury [expr {[$box yMax] + $halo_dbu}]
  set intruders {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $llx && [$cell_box xMin] < $urx && [$cell_box yMax] > $lly && [$cell_box yMin] < $ury} {
      lappend intruders [$cell getName]
    }
  }
  check {[llength $intruders] == 0} \
    "no cell within $required_keep_out um of [plain_name [$inst getName]] ([llength $intruders] [lrange $intruders 0 2])"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set west_box  [box_um $block [[find_macro $block sg_a1] getBBox]]
set west_low  [box_um $block [[find_macro $block sg_b0] getBBox]]
set east_box  [box_um $block [[find_macro $block sky0_1] getBBox]]
set east_low  [box_um $block [[find_macro $block sky1_0] getBBox]]
set spine_llx [lindex [box_um $block [[find_macro $block sg_a0] getBBox]] 2]
set spine_urx [lindex [box_um $block [[find_macro $block sky0_0] getBBox]] 0]
set east_column_llx $spine_urx
if {$compact} {
  set spine [expr {$spine_urx - $spine_llx - 2 * $macro_halo}]
  check {$spine >= $required_spine} [format "spine of %.2f um between the halos, at least %.0f" $spine $required_spine]
}

set top_level [routing_level $max_signal_layer]
set misplaced {}
set clock_x ""
set reset_x ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [port_edge $name]
  set pins [$bterm getBPins]
  if {$edge eq "" || [llength $pins] != 1} {
    lappend misplaced "$name (edge '$edge', [llength $pins] pins)"
    continue
  }
  set pin [lindex $pins 0]
  set box [lindex [$pin getBoxes] 0]
  lassign [box_um $block $box] llx lly urx ury
  set x [expr {($llx + $urx) / 2}]
  set y [expr {($lly + $ury) / 2}]
  set level [[$box getTechLayer] getRoutingLevel]
  switch $edge {
    west   { set ok [expr {$llx <= $die_llx && $y > [lindex $west_low 3] && $y < [lindex $west_box 1]}] }
    east   { set ok [expr {$urx >= $die_urx && $y > [lindex $east_low 3] && $y < [lindex $east_box 1]}] }
    north  { set ok [expr {$ury >= $die_ury && $x > $spine_llx && $x < $spine_urx}] }
    south  { set ok [expr {$lly <= $die_lly && $x > $spine_llx && $x < $spine_urx}] }
    corner { set ok [expr {$ury >= $die_ury && $x > $east_column_llx}] }
  }
  if {!$ok || $level < 1 || $level > $top_level} {
    lappend misplaced [format "%s (%.2f, %.2f) on %s" $name $x $y [[$box getTechLayer] getName]]
  }
  if {$name eq "core_clk"} {
    set clock_x $x
  } elseif {$name eq "core_rst_n"} {
    set reset_x $x
  }
}
check {[llength $misplaced] == 0} "every port on its edge and place, on Metal5 or below ([lrange $misplaced 0 4])"
check {$clock_x ne "" && $reset_x ne "" && abs($clock_x - $reset_x) <= 10.0} \
  "core_rst_n lies beside core_clk at the northeast corner"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
check {$top_level <= [routing_level $required_top_layer]} "signal layers end at $max_signal_layer"
set high_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr high_guides
    }
  }
}
check {$high_guides == 0} "no route guide above $max_signal_layer ($high_guides)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Next scan data pins and scan outputs fed by a net, through buffers
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $iterm
      } elseif {[is_buffer [$inst getMaster]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$inst getMaster] getName] eq $::scan_out_gate && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    lappend scan_flops $inst
  }
}
set chain_count {}
foreach domain [lsort -unique $scan_domains] {
  lappend chain_count $domain [llength [lsearch -all -exact $scan_domains $domain]]
}
check {[lsort -stride 2 $chain_count] eq [lsort -stride 2 $required_chains]} \
  "chains by domain are $chain_count"

set on_chain [dict create]
set lengths [dict create]
for {set index 0} {$index < [llength $scan_domains]} {incr index} {
  set domain [lindex $scan_domains $index]
  set port [$block findBTerm "$scan_in_port\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set domains {}
  set end ""
  set last ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "a net with [llength $loads] scan loads"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set last [$load getInst]
    if {[dict exists $on_chain $last]} {
      set end "a flop on two chains"
      break
    }
    dict set on_chain $last $index
    lappend domains [clock_domain $last]
    incr length
    set net [[$last findITerm Q] getNet]
  }
  dict set lengths $index $length
  check {$end eq "$scan_out_port\[$index\]"} "chain $index runs from $scan_in_port\[$index\] to $end through $length flops"
  check {[lsort -unique $domains] eq [list $domain]} "chain $index shifts in $domain only ([lsort -unique $domains])"
  check {$last ne "" && ![unfit_chain_end $last]} "chain $index does not end inside a synchronizer"

  set gate [$block findInst "scan_out_gate_$index"]
  set enable [expr {$gate eq "NULL" ? "" : [source_port [$gate findITerm B]]}]
  check {$enable eq $test_mode_port} "scan_out\[$index\] is gated by $test_mode_port ($enable)"
}
check {[dict size $on_chain] == [llength $scan_flops]} \
  "every scan flop is on a chain ([dict size $on_chain] of [llength $scan_flops])"

foreach domain [lsort -unique $scan_domains] {
  set counts [lmap index [lsearch -all -exact $scan_domains $domain] {dict get $lengths $index}]
  set counts [lsort -integer $counts]
  check {[lindex $counts end] - [lindex $counts 0] <= 1} "chains in $domain are balanced ($counts)"
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set plain 0
set stray_enables 0
set loose_supplies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supplies
    }
  }
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![is_scan_flop $master]} {
    incr plain
  }
  if {[$master findMTerm SCE] ne "NULL" && [source_port [$inst findITerm SCE]] ne $scan_enable_port} {
    incr stray_enables
  }
}
check {$loose_supplies == 0} "every supply pin is on its net ($loose_supplies are not)"
check {$plain == 0} "every flop is a scan flop ($plain are not)"
check {$stray_enables == 0} "every scan enable and clock gate test enable comes from $scan_enable_port ($stray_enables do not)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
  error "floorplan check: $failures items failed"
}
puts "floorplan check passed"
