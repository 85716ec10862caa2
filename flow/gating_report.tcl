# ------------------------------------------------------------------------------
# gating_report.tcl            registers behind clock gates, routed block
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/trace.tcl

set stage       [setting_from_env GATING_STAGE fill]
set share_limit [setting_from_env GATING_SHARE_LIMIT 0.75]
set report_file [setting_from_env GATING_REPORT $layout_dir/reports/gating.rpt]
set members_file [setting_from_env GATING_MEMBERS $layout_dir/reports/gating_members.tsv]

read_libraries
read_db $layout_dir/$stage.odb
set block [ord::get_db_block]

# The fault target cuts every gate's output, as a block without clock gates
if {[setting_from_env GATING_FAULT 0]} {
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL"} {
      $output disconnect
    }
  }
  puts "note: every clock gate's output is cut for the fault target"
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# A register is a cell with a clock pin and a data pin; gates, banks and
# clock buffers are not registers.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
                && [$master findMTerm D] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# Registers on a clock net, through clock buffers
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      lappend found {*}[registers_below [[$inst findITerm X] getNet]]
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $inst
    }
  }
  return $found
}

# Spare flops are unclocked until a metal-only change uses them, so they are
# counted apart and left out of the share
set registers 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[is_spare $inst] && [source_port [$inst findITerm CLK]] eq ""} {
    incr spare_flops
  } else {
    incr registers
  }
}
if {$registers == 0} {
  puts "FAIL  the database holds no register"
  exit 1
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------
set rows {}
set gated 0
set members [open $members_file w]
puts $members "gate\tregister"
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set below [expr {$net eq "NULL" ? {} : [registers_below $net]}]
  set count [llength $below]
  foreach register $below {
    puts $members "[plain_name [$inst getName]]\t[plain_name [$register getName]]"
  }
  set domain [source_port [$inst findITerm CLK]]
  lappend rows [list [plain_name [$inst getName]] [[$inst getMaster] getName] $domain $count]
  incr gated $count
}

close $members
set share [expr {double($gated) / $registers}]
set channel [open $report_file w]
puts $channel [format "Clock gates of %s.odb" $stage]
puts $channel ""
puts $channel [format "%-44s %-16s %-9s %9s" gate cell clock registers]
foreach row [lsort -index 0 $rows] {
  puts $channel [format "%-44s %-16s %-9s %9d" {*}$row]
}
puts $channel ""
puts $channel [format "gates            %6d" [llength $rows]]
puts $channel [format "registers        %6d" $registers]
puts $channel [format "spare flops      %6d  (unclocked, not counted)" $spare_flops]
puts $channel [format "behind a gate    %6d" $gated]
puts $channel [format "share            %6.1f%%" [expr {100.0 * $share}]]
close $channel
puts [format "%d clock gates hold %d of %d registers (%.1f%%), report in %s" \
  [llength $rows] $gated $registers [expr {100.0 * $share}] $report_file]
puts "$spare_flops spare flops with a tied clock are listed apart and not counted"

set failures 0
foreach row $rows {
  if {[lindex $row 3] == 0} {
    puts "FAIL  clock gate [lindex $row 0] clocks no register"
    incr failures
  }
}
if {$share >= $share_limit} {
  puts [format "ok    %.1f%% of the registers are behind a clock gate, at least %.1f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
} else {
  puts [format "FAIL  %.1f%% of the registers are behind a clock gate, under %.1f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
  incr failures
}
if {$failures > 0} {
  puts "$failures gating checks failed"
  exit 1
}
