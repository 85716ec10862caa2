# ------------------------------------------------------------------------------
# spares.tcl                   spare cell groups in free row space
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/spare_geometry.tcl

load_stage cts
load_timing

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Registers and keep-outs
# ------------------------------------------------------------------------------
set registers [register_points $block]
set keepouts  [spare_keepouts $block]
puts "[llength $registers] registers, [llength $keepouts] keep-out boxes"

# ------------------------------------------------------------------------------
# Group centres
# ------------------------------------------------------------------------------
# Centres may stand on a grid of candidates outside the keep-outs. The capture
# flops of each channel are reached first, along their rows from the core
# edge inwards; the spine then takes the points of a square lattice turned by
# 45 degrees, whose diamonds of spare_centre_reach tile the plane, wherever
# one reaches a register still out of reach.
set core    [core_box_um $block]
set step    $spare_candidate_step
set reach   $spare_centre_reach
lassign $core core_llx core_lly core_urx core_ury

set candidates {}
for {set x [expr {$core_llx + $step / 2}]} {$x < $core_urx} {set x [expr {$x + $step}]} {
  for {set y [expr {$core_lly + $step / 2}]} {$y < $core_ury} {set y [expr {$y + $step}]} {
    if {![inside_any $x $y $keepouts]} {
      lappend candidates [list $x $y]
    }
  }
}
puts "[llength $candidates] candidate centres"

proc nearest_candidate {x y} {
  set best {}
  set best_distance 1e9
  foreach candidate $::candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Registers within reach of a point, by index
proc reached {x y} {
  set found {}
  set index 0
  foreach point $::registers {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $::reach} {
      lappend found $index
    }
    incr index
  }
  return $found
}

array set out_of_reach {}
for {set index 0} {$index < [llength $registers]} {incr index} {
  set out_of_reach($index) 1
}
set centres {}
proc take_centre {x y why} {
  set found [reached $x $y]
  foreach index $found {
    unset -nocomplain ::out_of_reach($index)
  }
  lappend ::centres [list $x $y $why $found]
}

# Capture flops, channel by channel
foreach bank [concat $west_column $east_column] {
  lassign [bank_channel $block $bank] llx lly urx ury
  set inward [expr {$bank in $west_column ? 1 : -1}]
  set members {}
  set index 0
  foreach point $registers {
    lassign $point x y
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      lappend members [list $index $x $y]
    }
    incr index
  }
  set members [lsort -real -index 1 $members]
  if {$inward < 0} {
    set members [lreverse $members]
  }
  foreach member $members {
    lassign $member index x y
    if {![info exists out_of_reach($index)]} {
      continue
    }
    lassign [nearest_candidate $x $y] cx cy
    set along [expr {$reach - abs($cy - $y) - $step}]
    lassign [nearest_candidate [expr {$x + $inward * $along}] $cy] cx cy
    take_centre $cx $cy "channel $bank"
  }
}
puts "[llength $centres] centres reach the channels"

# Spine lattice, from the inner edges of the two bank columns
set spine_llx $core_llx
set spine_urx $core_urx
set middle [expr {($core_llx + $core_urx) / 2}]
foreach box $keepouts {
  lassign $box llx lly urx ury
  if {$urx < $middle} {
    set spine_llx [expr {max($spine_llx, $urx)}]
  } elseif {$llx > $middle} {
    set spine_urx [expr {min($spine_urx, $llx)}]
  }
}
set lattice {}
for {set a 0} {$a * $reach < $spine_urx - $spine_llx + $reach} {incr a} {
  for {set b 0} {$b * $reach < $core_ury - $core_lly + $reach} {incr b} {
    if {($a + $b) % 2 == 0} {
      set x [expr {min($spine_llx + $a * $reach, $spine_urx)}]
      set y [expr {min($core_lly + $b * $reach, $core_ury)}]
      if {[inside_any $x $y $keepouts]} {
        lappend lattice [nearest_candidate $x $y]
      } else {
        lappend lattice [list $x $y]
      }
    }
  }
}
set lattice [lsort -unique $lattice]
set lattice_reach [lmap point $lattice {reached {*}$point}]

proc left_in {found} {
  set count 0
  foreach index $found {
    if {[info exists ::out_of_reach($index)]} {
      incr count
    }
  }
  return $count
}

while {[array size out_of_reach] > 0} {
  set best -1
  set best_count 0
  for {set k 0} {$k < [llength $lattice]} {incr k} {
    set count [left_in [lindex $lattice_reach $k]]
    if {$count > $best_count} {
      set best $k
      set best_count $count
    }
  }
  if {$best < 0} {
    break
  }
  take_centre {*}[lindex $lattice $best] spine
}
puts "[llength $centres] centres with the spine lattice"

# Each register that no lattice point reaches takes, of the candidates within
# reach of it, the one that reaches the most such registers
while {[array size out_of_reach] > 0} {
  set index [lindex [lsort -integer [array names out_of_reach]] 0]
  lassign [lindex $registers $index] x y
  set best {}
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {abs($cx - $x) + abs($cy - $y) > $reach} {
      continue
    }
    set count 0
    foreach left [array names out_of_reach] {
      lassign [lindex $registers $left] px py
      if {abs($px - $cx) + abs($py - $cy) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "no candidate centre lies within $reach um of [lindex $registers $index 2]"
  }
  take_centre {*}$best register
}

# Centres whose registers all have another centre in reach are dropped,
# those that reach the fewest first
array set reached_by {}
foreach centre $centres {
  foreach index [lindex $centre 3] {
    incr reached_by($index)
  }
}
set kept {}
foreach centre [lsort -command {apply {{a b} {
  expr {[llength [lindex $a 3]] - [llength [lindex $b 3]]}
}}} $centres] {
  set needed 0
  foreach index [lindex $centre 3] {
    if {$reached_by($index) < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $centre
  } else {
    foreach index [lindex $centre 3] {
      incr reached_by($index) -1
    }
  }
}
set centres [lsort -real -index 1 [lsort -real -index 0 $kept]]
puts "[llength $centres] centres reach every register within $reach um"

# Channels and edges without a centre get one of their own
foreach bank [concat $west_column $east_column] {
  lassign [bank_channel $block $bank] llx lly urx ury
  set inside 0
  foreach centre $centres {
    lassign $centre x y
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      set inside 1
    }
  }
  if {!$inside} {
    lassign [nearest_candidate [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]] x y
    lappend centres [list $x $y "channel $bank"]
    puts "channel of $bank gets a centre of its own at [format {%.1f %.1f} $x $y]"
  }
}

foreach {edge pattern} $spare_edge_ports {
  lassign [edge_pin_centre $block $pattern] pin_x pin_y
  set near 0
  foreach centre $centres {
    lassign $centre x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $spare_edge_reach - $step} {
      set near 1
    }
  }
  if {!$near} {
    set x [expr {min(max($pin_x, $core_llx + $step), $core_urx - $step)}]
    set y [expr {min(max($pin_y, $core_lly + $step), $core_ury - $step)}]
    lassign [nearest_candidate $x $y] x y
    lappend centres [list $x $y "edge $edge"]
    puts "$edge edge pins get a centre of their own at [format {%.1f %.1f} $x $y]"
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
set free [free_row_space $block $keepouts 1]

# Cells of one group, widest first, then its tie cells
set group_cells {}
foreach {master_name kind_count} $spare_group {
  for {set k 0} {$k < $kind_count} {incr k} {
    lappend group_cells $master_name
  }
}
set tie_master [$db findMaster $spare_tie_cell]
set input_count 0
foreach master_name $group_cells {
  incr input_count [llength [signal_inputs [$db findMaster $master_name]]]
}
set tie_count [expr {int(ceil(double($input_count) / $spare_tie_fanout))}]
set group_cells [lsort -command {apply {{a b} {
  set wa [[[ord::get_db] findMaster $a] getWidth]
  set wb [[[ord::get_db] findMaster $b] getWidth]
  expr {$wb - $wa}
}}} $group_cells]
puts "a group holds [llength $group_cells] cells with $input_count inputs and $tie_count tie cells"

proc build_group {number x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "%sg%02d_" $::spare_prefix $number]
  set inputs {}
  set serial [dict create]
  set masters $::group_cells
  for {set k 0} {$k < $::tie_count} {incr k} {
    lappend masters $::spare_tie_cell
  }
  set ties {}
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    set short [string map {sg13g2_ ""} $master_name]
    dict incr serial $short
    set name "$prefix${short}_[expr {[dict get $serial $short] - 1}]"
    lassign [take_free_site $block $::free [$master getWidth] $x $y] row_orient cell_x cell_y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $row_orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    if {$master_name eq $::spare_tie_cell} {
      lappend ties $inst
    } else {
      foreach iterm [signal_inputs_of $inst] {
        lappend inputs $iterm
      }
    }
  }
  for {set k 0} {$k < [llength $ties]} {incr k} {
    set tie [lindex $ties $k]
    set net [odb::dbNet_create $block "${prefix}tie_$k"]
    [tie_output $tie] connect $net
    foreach iterm [lrange $inputs [expr {$k * $::spare_tie_fanout}] [expr {($k + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
}

# The groups hold their packed sites and the logic around them is legalized
# out of the way. The stage follows the tree and its repairs, and the later
# stages move no unchanged cell, so the reach below is measured where the
# registers stay.
proc legalize_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
}

set number 0
foreach centre $centres {
  lassign $centre x y
  build_group $number $x $y
  incr number
}
global_connect
legalize_spares

# ------------------------------------------------------------------------------
# Reach from the legal cells
# ------------------------------------------------------------------------------
# A register still out of reach gets a group at the candidate within half the
# reach of it that reaches the most registers still out of reach
for {set round 0} {$round < 60} {incr round} {
  set groups [spare_group_boxes $block]
  set missing {}
  foreach point $registers {
    lassign $point x y
    lassign [nearest_group $groups $x $y] distance group
    if {$distance > $spare_reach} {
      lappend missing $point
    }
  }
  if {[llength $missing] == 0} {
    break
  }
  lassign [lindex $missing 0] x y
  set best {}
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {abs($cx - $x) + abs($cy - $y) > $reach / 2} {
      continue
    }
    set count 0
    foreach point $missing {
      lassign $point px py
      if {abs($px - $cx) + abs($py - $cy) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lassign $best x y
  puts "round $round: [llength $missing] registers out of reach, a group goes to [format {%.1f %.1f} $x $y]"
  lappend centres [list $x $y "register"]
  build_group $number $x $y
  incr number
  legalize_spares
}
if {[llength $missing] > 0} {
  error "[llength $missing] registers are still more than $spare_reach um from a group"
}

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------
global_connect
check_placement -verbose

set spare_insts {}
set protected {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  lappend spare_insts $inst
  $inst setPlacementStatus FIRM
  if {![is_sequential [$inst getMaster]]} {
    lappend protected [$inst getName]
  }
}
set_dont_touch [get_cells $protected]
set_dont_touch [get_nets "${spare_prefix}*"]

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![is_fill [$inst getMaster]]} {
    incr placed
  }
}
puts [format "spares: %d groups, %d cells, %.2f%% of %d placed cells" \
  $number [llength $spare_insts] [expr {100.0 * [llength $spare_insts] / $placed}] $placed]
save_stage spares 1
