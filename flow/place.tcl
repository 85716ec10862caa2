# ------------------------------------------------------------------------------
# place.tcl                    global placement, repair, scan stitch, legalization
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/trace.tcl

load_stage pdn
load_timing

# ------------------------------------------------------------------------------
# Capture flops under the pins
# ------------------------------------------------------------------------------
# The read path leaves about 1.6 ns after A_DOUT for wire, setup and skew, so
# each capture flop is fixed in its channel right under its pin. The flops are
# wider than the pin pitch, so the bits alternate between the rows next to the
# halo.
set block  [ord::get_db_block]
set site_w [microns $block [[[lindex [$block getRows] 0] getSite] getWidth]]

# Lower edge in um of row k under a bank's pins, counted from the halo
proc capture_row {block bank k} {
  set row_h [microns $block [[[lindex [$block getRows] 0] getSite] getHeight]]
  set core_lly [microns $block [[$block getCoreArea] yMin]]
  set box [[find_macro $block $bank] getBBox]
  if {$bank in $::west_column} {
    set edge [expr {[microns $block [$box yMin]] - $::macro_halo}]
    return [expr {$core_lly + (floor(($edge - $core_lly) / $row_h + 1e-6) - 1 - $k) * $row_h}]
  }
  set edge [expr {[microns $block [$box yMax]] + $::macro_halo}]
  return [expr {$core_lly + (ceil(($edge - $core_lly) / $row_h - 1e-6) + $k) * $row_h}]
}

proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at y [microns $block $y] um"
}

set fixed 0
foreach bank [concat $west_column $east_column] {
  set macro [find_macro $block $bank]
  foreach pin [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} {
      continue
    }
    set flop ""
    foreach load [[$pin getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [is_scan_flop [[$load getInst] getMaster]]} {
        set flop [$load getInst]
      }
    }
    if {$flop eq ""} {
      error "$bank A_DOUT\[$bit\] drives no flop"
    }
    set pin_box [$pin getBBox]
    set pin_x [microns $block [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set width [microns $block [[$flop getMaster] getWidth]]
    set x [expr {round(($pin_x - $width / 2.0) / $site_w) * $site_w}]
    set y [dbu $block [capture_row $block $bank [expr {$bit % $capture_rows}]]]
    $flop setOrient [row_orient $block $y]
    $flop setLocation [dbu $block $x] $y
    $flop setPlacementStatus FIRM
    incr fixed
  }
}
puts "$fixed capture flops fixed under their pins"

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------
# The banks block Metal1 to Metal4, so a cell in a channel reaches the spine
# and the other channels only through the channel's mouth, where such wires
# overflowed. A soft blockage over each channel, and over a strip of the spine
# before its mouth, keeps global placement out. The capture flops stay, and
# tie cells and later buffers are still legalized there.

foreach bank [concat $west_column $east_column] {
  lassign [bank_channel $block $bank] llx lly urx ury
  if {$bank in $west_column} {
    set urx [expr {$urx + $mouth_depth_spine}]
  } else {
    set llx [expr {$llx - $mouth_depth_spine}]
  }
  create_blockage -region [list $llx $lly $urx $ury] -soft
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# Cells that a pin drives, looking through the buffers and inverters that
# timing-driven placement puts on a net, whatever their names
proc loads_through_buffers {pin} {
  set loads {}
  set driver [$pin getInst]
  foreach sink [[$pin getNet] getITerms] {
    set cell [$sink getInst]
    if {$cell eq $driver || ![$sink isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers $output]
        }
      }
    } else {
      lappend loads $cell
    }
  }
  return $loads
}

# ------------------------------------------------------------------------------
# Memory test cells
# ------------------------------------------------------------------------------
# The compare gates of each bank are left where timing-driven placement puts
# them, at the mouth of the bank's channel on the capture flops' wires. Moved
# into the rows above their flops, each beside its own, they cost 0.37 ns of
# setup and 16 more overflowing gcells at global route, because each of the
# 64 mismatch bits then runs the channel's length beside the read data. The
# functional loads of a capture flop belong to the units (u_*), so the
# others are the compare; their distance to their flops is reported.
foreach bank [concat $west_column $east_column] {
  set macro [find_macro $block $bank]
  set count 0
  set total 0.0
  set worst 0.0
  foreach pin [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$pin getMTerm] getName]]} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop [$flop getMaster]]} {
        continue
      }
      lassign [$flop getLocation] flop_x flop_y
      foreach cell [loads_through_buffers [$flop findITerm Q]] {
        if {[is_scan_flop [$cell getMaster]] || [string match "u_*" [plain_name [$cell getName]]]} {
          continue
        }
        lassign [$cell getLocation] x y
        set distance [microns $block [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]
        set total [expr {$total + $distance}]
        set worst [expr {max($worst, $distance)}]
        incr count
      }
    }
  }
  if {$count < 64} {
    error "$bank: only $count compare cells found for 64 capture flops"
  }
  puts [format "%-7s %3d compare cells, %6.1f um from their flops on average, %6.1f um at most" \
    $bank $count [expr {$total / $count}] $worst]
}

# The two column registers of the test, and their clock gates, stand just
# in front of the middle channel of each column, beyond the channel blockage.
foreach {column bank} {0 sg_b0 1 sky1_0} {
  lassign [bank_channel $block $bank] llx lly urx ury
  set y [expr {($lly + $ury) / 2.0}]
  if {$bank in $west_column} {
    set x [expr {$urx + $mouth_depth_spine + 5.0}]
  } else {
    set x [expr {$llx - $mouth_depth_spine - 15.0}]
  }
  set placed 0
  foreach cell [$block getInsts] {
    if {[string match "u_mem_bist.g_column\\\[$column\\\].*" [plain_name [$cell getName]]]} {
      $cell setLocation [dbu $block $x] [dbu $block $y]
      incr placed
    }
  }
  puts "$placed cells of column register $column placed at the mouth of $bank"
  if {$placed < 16} {
    error "column register $column: only $placed cells found"
  }
}
save_stage place_global

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
save_stage place_repair

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The chain heads and tails reach the scan ports over long wires, so the
# stitched nets get a second repair.
source flow/scan_stitch.tcl

# Every switching port gets a buffer of its own, the scan outputs too, which
# reach their chains only now
buffer_ports
estimate_parasitics -placement
repair_design
save_stage place_stitch

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage place 1

estimate_parasitics -placement
report_stage_timing place
