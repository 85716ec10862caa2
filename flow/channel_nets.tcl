# ------------------------------------------------------------------------------
# channel_nets.tcl             nets and tracks at each channel's mouth
# ------------------------------------------------------------------------------
source flow/settings.tcl

set stage [setting_from_env CHANNEL_STAGE place]
load_stage $stage

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
file mkdir $layout_dir/reports
set report [open $layout_dir/reports/channel_nets.rpt w]

# Horizontal signal layers and the share of their tracks that global routing
# leaves after the layer adjustments
set horizontal {}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set share 1.0
    if {[dict exists $layer_adjustments $layer]} {
      set share [expr {1.0 - [dict get $layer_adjustments $layer]}]
    }
    lappend horizontal $layer $share
  }
}

proc pin_point {block term} {
  if {[catch {$term getAvgXY} point] || [lindex $point 0] == 0} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $point 1 2]
}

proc inside {point box} {
  lassign $point x y
  lassign $box llx lly urx ury
  return [expr {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury}]
}

# Share of each horizontal layer that the banks leave open, from the
# obstructions of their abstract
set master [$db findMaster $macro_master]
set master_area [expr {double([$master getWidth]) * [$master getHeight]}]
set open_over_bank {}
foreach {layer share} $horizontal {
  set covered 0.0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $layer} {
      set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
    }
  }
  dict set open_over_bank $layer [expr {max(0.0, 1.0 - $covered / $master_area)}]
}
set macro_h [microns $block [$master getHeight]]

# Tracks across a slot's inner edge: the channel on every horizontal layer,
# and the bank on the layers that it leaves open
puts $report [format "%-7s %8s %6s %7s %7s %6s %6s %6s %6s" bank channel nets channel slot "use %" cells flops holds]
foreach bank [concat $west_column $east_column] {
  lassign [bank_channel $block $bank] llx lly urx ury
  set box [lmap value [list $llx $lly $urx $ury] {dbu $block $value}]
  set height [expr {$ury - $lly}]

  set tracks 0.0
  set slot_tracks 0.0
  foreach {layer share} $horizontal {
    set tracks [expr {$tracks + $share * $height / $track_pitch_y}]
    set slot_tracks [expr {$slot_tracks + $share * [dict get $open_over_bank $layer] * $macro_h / $track_pitch_y}]
  }
  set slot_tracks [expr {$slot_tracks + $tracks}]

  # A net crosses the mouth when it has pins both in the channel and outside it
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set in 0
    set out 0
    foreach iterm [$net getITerms] {
      if {[inside [pin_point $block $iterm] $box]} { set in 1 } else { set out 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[inside [pin_point $block $bterm] $box]} { set in 1 } else { set out 1 }
    }
    if {$in && $out} {
      incr crossing
    }
  }

  set cells 0
  set flops 0
  set holds 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![inside [list $x $y] $box]} {
      continue
    }
    incr cells
    if {[$master isSequential]} { incr flops }
    if {[string match "sg13g2_dlygate*" [$master getName]]} { incr holds }
  }
  puts $report [format "%-7s %8.2f %6d %7.0f %7.0f %6.1f %6d %6d %6d" $bank $height $crossing $tracks \
    $slot_tracks [expr {100.0 * $crossing / $slot_tracks}] $cells $flops $holds]
}

# Placement density of the spine between the two columns' halos
set core [$block getCoreArea]
set spine_llx [expr {[[[find_macro $block [lindex $west_column 0]] getBBox] xMax] + [dbu $block $macro_halo]}]
set spine_urx [expr {[[[find_macro $block [lindex $east_column 0]] getBBox] xMin] - [dbu $block $macro_halo]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $spine_llx && [$box xMax] <= $spine_urx} {
    set cell_area [expr {$cell_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
}
set spine_w [microns $block [expr {$spine_urx - $spine_llx}]]
set spine_h [microns $block [expr {[$core yMax] - [$core yMin]}]]
puts $report [format "spine %.2f x %.2f um, cells %.0f um2, density %.1f%%" $spine_w $spine_h $cell_area \
  [expr {100.0 * $cell_area / ($spine_w * $spine_h)}]]
close $report
puts [exec cat $layout_dir/reports/channel_nets.rpt]
