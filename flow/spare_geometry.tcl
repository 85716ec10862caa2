# ------------------------------------------------------------------------------
# spare_geometry.tcl           queries shared by the spare cell scripts
# ------------------------------------------------------------------------------

proc is_sequential {master} {
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc is_fill {master} {
  return [regexp {^sg13g2_(fill|decap)} [$master getName]]
}

proc inst_centre_um {block inst} {
  set box [$inst getBBox]
  return [list [microns $block [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
               [microns $block [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc core_box_um {block} {
  set core [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $block $value}]
}

# Centres of the block's registers, spares left out
proc register_points {block} {
  set points {}
  foreach inst [$block getInsts] {
    if {[is_sequential [$inst getMaster]] && ![is_spare $inst]} {
      lappend points [concat [inst_centre_um $block $inst] [list [$inst getName]]]
    }
  }
  return $points
}

# Banks with their halos and the capture rows under their pins, and hard
# placement blockages, as {llx lly urx ury} in um
proc spare_keepouts {block} {
  set row_h [microns $block [[[lindex [$block getRows] 0] getSite] getHeight]]
  set band [expr {$::macro_halo + $::capture_rows * $row_h}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $block $value}] llx lly urx ury
    set south [expr {[$inst getOrient] eq "R0" ? $band : $::macro_halo}]
    set north [expr {[$inst getOrient] eq "R0" ? $::macro_halo : $band}]
    lappend boxes [list [expr {$llx - $::macro_halo}] [expr {$lly - $south}] \
                        [expr {$urx + $::macro_halo}] [expr {$ury + $north}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $block $value}]
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return 1
    }
  }
  return 0
}

# Middle of the pins of the ports that match a pattern, in um
proc edge_pin_centre {block pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no pin matches $pattern"
  }
  return [list [microns $block [expr {$sum_x / $count}]] [microns $block [expr {$sum_y / $count}]]]
}

proc signal_inputs {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc signal_inputs_of {inst} {
  return [lmap name [signal_inputs [$inst getMaster]] {$inst findITerm $name}]
}

proc signal_outputs_of {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc tie_output {inst} {
  set outputs [signal_outputs_of $inst]
  if {[llength $outputs] != 1} {
    error "[$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

# ------------------------------------------------------------------------------
# Free row space
# ------------------------------------------------------------------------------
# ::free_gaps(ROW) holds the free intervals of a row in database units, and
# ::row_info(ROW) its lower edge, upper edge, orientation, start and site width.
# With movable 1, logic cells that legalization may still move leave their
# sites free, so that each group packs tightly and the logic makes room.
proc free_row_space {block keepouts {movable 0}} {
  array unset ::free_gaps
  array unset ::row_info
  set rows [$block getRows]
  set by_y [dict create]
  set index 0
  foreach row $rows {
    set box [$row getBBox]
    set site_w [[$row getSite] getWidth]
    set ::row_info($index) [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] $site_w [$box xMax]]
    dict set by_y [$box yMin] $index
    set used($index) {}
    incr index
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {$movable && [$inst getPlacementStatus] eq "PLACED" && ![is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $by_y [$box yMin]]} {
      set key [dict get $by_y [$box yMin]]
      lassign $::row_info($key) ylo yhi
      if {[$box yMax] <= $yhi} {
        lappend used($key) [list [$box xMin] [$box xMax]]
        continue
      }
    }
    foreach key [array names ::row_info] {
      lassign $::row_info($key) ylo yhi
      if {[$box yMin] < $yhi && [$box yMax] > $ylo} {
        lappend used($key) [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach box $keepouts {
    lassign [lmap value $box {dbu $block $value}] llx lly urx ury
    foreach key [array names ::row_info] {
      lassign $::row_info($key) ylo yhi
      if {$lly < $yhi && $ury > $ylo} {
        lappend used($key) [list $llx $urx]
      }
    }
  }
  foreach key [array names ::row_info] {
    lassign $::row_info($key) ylo yhi orient row_x0 site_w row_x1
    set gaps {}
    set cursor $row_x0
    foreach interval [lsort -integer -index 0 $used($key)] {
      lassign $interval x0 x1
      if {$x0 > $cursor} {
        lappend gaps [list $cursor [expr {min($x0, $row_x1)}]]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $row_x1} {
      lappend gaps [list $cursor $row_x1]
    }
    set ::free_gaps($key) $gaps
  }
}

# Takes the free site nearest (x, y) um for a cell of the given width in
# database units; returns its row orientation and lower left corner
proc take_free_site {block free width x y} {
  set tx [dbu $block $x]
  set ty [dbu $block $y]
  set best_cost 1e18
  set best {}
  foreach key [array names ::free_gaps] {
    lassign $::row_info($key) ylo yhi orient row_x0 site_w
    set row_cost [expr {abs(($ylo + $yhi) / 2.0 - $ty)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    set gap_index 0
    foreach gap $::free_gaps($key) {
      lassign $gap g0 g1
      set low  [expr {$row_x0 + int(ceil(double($g0 - $row_x0) / $site_w)) * $site_w}]
      set high [expr {$row_x0 + int(floor(double($g1 - $width - $row_x0) / $site_w)) * $site_w}]
      if {$high >= $low} {
        set want [expr {$row_x0 + round(double($tx - $width / 2.0 - $row_x0) / $site_w) * $site_w}]
        set cell_x [expr {min(max($want, $low), $high)}]
        set cost [expr {$row_cost + abs($cell_x + $width / 2.0 - $tx)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $key $gap_index $cell_x]
        }
      }
      incr gap_index
    }
  }
  if {$best eq ""} {
    error "no free row space for a cell near [format {%.1f %.1f} $x $y] um"
  }
  lassign $best key gap_index cell_x
  lassign [lindex $::free_gaps($key) $gap_index] g0 g1
  set pieces {}
  if {$cell_x > $g0} {
    lappend pieces [list $g0 $cell_x]
  }
  if {$cell_x + $width < $g1} {
    lappend pieces [list [expr {$cell_x + $width}] $g1]
  }
  set ::free_gaps($key) [lreplace $::free_gaps($key) $gap_index $gap_index {*}$pieces]
  lassign $::row_info($key) ylo yhi orient
  return [list $orient $cell_x $ylo]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Group number of a spare from its name, or -1
proc spare_group_of {inst} {
  if {[regexp "^${::spare_prefix}g(\\d+)_" [$inst getName]  -> number]} {
    return [scan $number %d]
  }
  return -1
}

# Box round the cell centres of each group: {number llx lly urx ury cells}
proc spare_group_boxes {block} {
  array set boxes {}
  foreach inst [$block getInsts] {
    set number [spare_group_of $inst]
    if {$number < 0} {
      continue
    }
    lassign [inst_centre_um $block $inst] x y
    if {![info exists boxes($number)]} {
      set boxes($number) [list $x $y $x $y 0]
    }
    lassign $boxes($number) llx lly urx ury cells
    set boxes($number) [list [expr {min($llx, $x)}] [expr {min($lly, $y)}] \
                             [expr {max($urx, $x)}] [expr {max($ury, $y)}] [expr {$cells + 1}]]
  }
  set groups {}
  foreach number [lsort -integer [array names boxes]] {
    lappend groups [concat $number $boxes($number)]
  }
  return $groups
}

# Distance to a group is taken to the farthest corner of the box round its
# cell centres, which is never less than the distance to its farthest cell
proc group_distance {group x y} {
  lassign $group number llx lly urx ury
  return [expr {max(abs($x - $llx), abs($x - $urx)) + max(abs($y - $lly), abs($y - $ury))}]
}

proc nearest_group {groups x y} {
  set best 1e9
  set best_group -1
  foreach group $groups {
    set distance [group_distance $group $x $y]
    if {$distance < $best} {
      set best $distance
      set best_group [lindex $group 0]
    }
  }
  return [list $best $best_group]
}
