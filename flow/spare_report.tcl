# ------------------------------------------------------------------------------
# spare_report.tcl             spare groups of the routed block
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/spare_geometry.tcl

set spare_stage  [setting_from_env SPARE_STAGE  fill]
set spare_fault  [setting_from_env SPARE_FAULT  0]
set report_file  [setting_from_env SPARE_REPORT $layout_dir/reports/spares.rpt]
set share_limits {1.0 3.0}

read_db $layout_dir/$spare_stage.odb
set block [ord::get_db_block]

file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0
proc line {text} {
  puts $::report $text
  puts $text
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    line "ok    $message"
  } else {
    line "FAIL  $message"
    incr ::failures
  }
}

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# The fault copy loses every group in the channel of the first bank of the
# west column, and one spare input elsewhere leaves its tie net.
if {$spare_fault} {
  set bank [lindex $west_column 0]
  lassign [bank_channel $block $bank] llx lly urx ury
  set removed 0
  foreach group [spare_group_boxes $block] {
    lassign $group number gllx glly gurx gury
    set x [expr {($gllx + $gurx) / 2}]
    set y [expr {($glly + $gury) / 2}]
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      foreach inst [$block getInsts] {
        if {[spare_group_of $inst] == $number} {
          $inst setDoNotTouch 0
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
              [$iterm getNet] setDoNotTouch 0
            }
          }
          odb::dbInst_destroy $inst
          incr removed
        }
      }
    }
  }
  set cut ""
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [$inst getMaster] ne "NULL" && [string match *nand2* [$inst getName]]} {
      set cut [$inst findITerm A]
      $inst setDoNotTouch 0
      [$cut getNet] setDoNotTouch 0
      $cut disconnect
      break
    }
  }
  line "fault: $removed spare cells removed from the channel of $bank, [[$cut getInst] getName]/A cut from its tie net"
}

# ------------------------------------------------------------------------------
# Cells by kind and share
# ------------------------------------------------------------------------------
set kinds [dict create]
set spares {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master]} {
    continue
  }
  incr placed
  if {[is_spare $inst]} {
    lappend spares $inst
    dict incr kinds [$master getName]
  }
}
set share [expr {100.0 * [llength $spares] / $placed}]
line "spare cells on $spare_stage: [llength $spares] of $placed placed cells (fill and banks left out)"
foreach kind [lsort [dict keys $kinds]] {
  line [format "  %-22s %5d" $kind [dict get $kinds $kind]]
}
lassign $share_limits low high
check {$share >= $low && $share <= $high} [format "spare share %.2f%% lies within %.0f%% to %.0f%%" $share $low $high]

# ------------------------------------------------------------------------------
# Complete groups
# ------------------------------------------------------------------------------
set wanted [dict create]
set input_count 0
foreach {master_name count} $spare_group {
  dict set wanted $master_name $count
  incr input_count [expr {$count * [llength [signal_inputs [[ord::get_db] findMaster $master_name]]]}]
}
dict set wanted $spare_tie_cell [expr {int(ceil(double($input_count) / $spare_tie_fanout))}]

array set group_kinds {}
foreach inst $spares {
  set number [spare_group_of $inst]
  if {![info exists group_kinds($number)]} {
    set group_kinds($number) [dict create]
  }
  dict incr group_kinds($number) [[$inst getMaster] getName]
}
set incomplete {}
foreach number [lsort -integer [array names group_kinds]] {
  foreach {master_name count} $wanted {
    if {![dict exists $group_kinds($number) $master_name] || [dict get $group_kinds($number) $master_name] < $count} {
      lappend incomplete $number
      break
    }
  }
}
set groups {}
foreach group [spare_group_boxes $block] {
  if {[lindex $group 0] ni $incomplete} {
    lappend groups $group
  }
}
check {[llength $incomplete] == 0} "[llength $groups] complete groups of [dict size $wanted] kinds ([llength $incomplete] incomplete: [lrange $incomplete 0 9])"

# ------------------------------------------------------------------------------
# Ties, outputs, clock and scan
# ------------------------------------------------------------------------------
set loose {}
set driven {}
set not_firm {}
foreach inst $spares {
  set number [spare_group_of $inst]
  set prefix [format "%sg%02d_" $spare_prefix $number]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend not_firm [$inst getName]
  }
  if {[[$inst getMaster] getName] eq $spare_tie_cell} {
    set net [[tie_output $inst] getNet]
    if {$net eq "NULL" || ![string match "${prefix}tie_*" [$net getName]]} {
      lappend loose "[$inst getName] drives [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
    continue
  }
  foreach iterm [signal_inputs_of $inst] {
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL" && [string match "${prefix}tie_*" [$net getName]]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $spare_tie_cell
            && [spare_group_of [$other getInst]] == $number} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach iterm [signal_outputs_of $inst] {
    if {[$iterm getNet] ne "NULL"} {
      lappend driven "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {[llength $loose] == 0} "every spare input is on a tie net of its own group ([llength $loose] are not: [lrange $loose 0 4])"
check {[llength $driven] == 0} "every spare output is open ([llength $driven] are not: [lrange $driven 0 4])"
check {[llength $not_firm] == 0} "every spare is held in place ([llength $not_firm] are not: [lrange $not_firm 0 4])"

# A flop whose clock, scan data and scan enable are tied and whose output is
# open can be neither a clock sink nor on a chain; both are counted again here
set on_tree 0
set on_chain 0
foreach inst $spares {
  if {![is_sequential [$inst getMaster]]} {
    continue
  }
  foreach pin {CLK SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![string match "${spare_prefix}*tie_*" [$net getName]]} {
      if {$pin eq "CLK"} { incr on_tree } else { incr on_chain }
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    incr on_chain
  }
}
set flops [expr {[dict exists $kinds sg13g2_sdfrbpq_1] ? [dict get $kinds sg13g2_sdfrbpq_1] : 0}]
check {$on_tree == 0 && $on_chain == 0} "no spare flop of $flops is a clock sink ($on_tree) or on a scan chain ($on_chain)"

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
set registers [register_points $block]
set worst 0.0
set worst_at ""
set out 0
foreach point $registers {
  lassign $point x y name
  lassign [nearest_group $groups $x $y] distance number
  if {$distance > $worst} {
    set worst $distance
    set worst_at [format "%s at (%.1f, %.1f) um, group %d" $name $x $y $number]
  }
  if {$distance > $spare_reach} {
    incr out
  }
}
check {$out == 0} [format "every one of %d registers is within %.0f um of a complete group (%d are not); largest %.1f um, %s" \
  [llength $registers] $spare_reach $out $worst $worst_at]

# ------------------------------------------------------------------------------
# Channels and edges
# ------------------------------------------------------------------------------
foreach bank [concat $west_column $east_column] {
  lassign [bank_channel $block $bank] llx lly urx ury
  set inside {}
  foreach group $groups {
    lassign $group number gllx glly gurx gury
    if {$gllx > $llx && $gurx < $urx && $glly > $lly && $gury < $ury} {
      lappend inside $number
    }
  }
  check {[llength $inside] > 0} "channel of $bank holds [llength $inside] groups ($inside)"
}

foreach {edge pattern} $spare_edge_ports {
  lassign [edge_pin_centre $block $pattern] pin_x pin_y
  lassign [nearest_group $groups $pin_x $pin_y] distance number
  check {$distance <= $spare_edge_reach} [format "%s edge: group %d lies %.1f um from the middle of the %s pins (%.1f, %.1f), within %.0f" \
    $edge $number $distance $pattern $pin_x $pin_y $spare_edge_reach]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
set table [open [file rootname $report_file]_groups.tsv w]
puts $table "group\tx_um\ty_um\twidth_um\theight_um\tcells"
foreach group $groups {
  lassign $group number llx lly urx ury cells
  puts $table [format "%d\t%.1f\t%.1f\t%.1f\t%.1f\t%d" $number [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}] \
    [expr {$urx - $llx}] [expr {$ury - $lly}] $cells]
}
close $table
line "group places in [file rootname $report_file]_groups.tsv"

close $report
if {$failures > 0} {
  error "spare report: $failures items failed"
}
puts "spare report passed"
