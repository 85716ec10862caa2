# ------------------------------------------------------------------------------
# hold_cells.tcl               what the ECO stage's new cells serve
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/trace.tcl

set report_file [setting_from_env HOLD_CELLS_REPORT $layout_dir/reports/hold_cells.rpt]

# Cells of the routed database before the ECO stage, from its DEF
set before [dict create]
set channel [open $layout_dir/route.def]
set in_components 0
while {[gets $channel text] >= 0} {
  if {[string match "COMPONENTS *" $text]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $text]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $text -> name master]} {
    dict set before $name $master
  }
}
close $channel
if {[dict size $before] == 0} {
  error "$layout_dir/route.def lists no component"
}

read_db $layout_dir/eco.odb
set block [ord::get_db_block]

# Kind of a load pin at the end of a chain of new buffers
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {\[\d+\]$} $pin "" bus
    return "bank $bus"
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return "clock gate $pin"
  }
  if {[is_scan_flop $master]} {
    switch -- $pin {
      SCD     { return "flop scan data" }
      D       { return "flop data" }
      RESET_B { return "flop reset" }
      default { return "flop $pin" }
    }
  }
  return "logic [$master getName]/$pin"
}

proc ends_below {net seen} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]] && ![dict exists $::before [$inst getName]]
        && [lsearch -exact $seen [$inst getName]] < 0} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend ends {*}[ends_below [$output getNet] [concat $seen [$inst getName]]]
        continue
      }
    }
    lappend ends $iterm
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port [$bterm getName]"
  }
  return $ends
}

# Clock gate above a register, through clock buffers, or "" for none
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[$source findITerm GCLK] ne "NULL"} {
      return [$source getName]
    }
    if {![is_buffer [$source getMaster]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Launching register of a chain link, back through buffers and the
# inverter pairs that repair puts on long links
proc launch_of {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {![is_buffer [$source getMaster]] && ![regexp {^sg13g2_inv_} [[$source getMaster] getName]]} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Scan links by the clocks of their two ends
proc link_kind {launch capture} {
  if {$launch eq "" || ![is_scan_flop [$launch getMaster]]} {
    return "from no register"
  }
  if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
    return "same leaf net"
  }
  set from [gate_above $launch]
  set to [gate_above $capture]
  if {$from eq $to} {
    return [expr {$from eq "" ? "both ungated, other leaves" : "same gate, other leaves"}]
  }
  if {$from eq "" || $to eq ""} {
    return "gated and ungated"
  }
  return "different gates"
}

set links [dict create]
set by_kind [dict create]
set by_unit [dict create]
set by_master [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne $master} {
      incr resized
    }
    continue
  }
  incr added
  dict incr by_master $master
  set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [lindex [$inst getITerms] end]}]
  set kinds {}
  set units {}
  if {[$output getNet] ne "NULL"} {
    foreach end [ends_below [$output getNet] [list $name]] {
      if {[string match "port *" $end]} {
        lappend kinds "output port"
        lappend units port
      } else {
        lappend kinds [end_kind $end]
        if {[end_kind $end] eq "flop scan data"} {
          set capture [$end getInst]
          dict set links [$capture getName] [link_kind [launch_of [$end getNet]] $capture]
        }
        lappend units [lindex [split [plain_name [[$end getInst] getName]] "."] 0]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  dict incr by_kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed: [join $kinds {, }]"}]
  foreach unit [lsort -unique $units] {
    dict incr by_unit $unit
  }
}

set report [open $report_file w]
puts $report "Cells that the ECO stage added to route.odb: $added ($resized resized)"
puts $report ""
puts $report "by the kind of pin that each one's output reaches, through other new buffers"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] {
  puts $report [format "  %6d  %s" $count $kind]
}
puts $report ""
puts $report "by the unit of the pins reached (a cell can reach several)"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts $report [format "  %6d  %s" $count $unit]
}
puts $report ""
puts $report "scan links that new cells reach, by the clocks of their two ends"
set link_counts [dict create]
dict for {name kind} $links {
  dict incr link_counts $kind
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $link_counts] {
  puts $report [format "  %6d  %s" $count $kind]
}
puts $report ""
puts $report "every scan link of the chains, by the clocks of its two ends"
set all_links [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]] || [is_spare $inst]} {
    continue
  }
  set launch [launch_of [[$inst findITerm SCD] getNet]]
  if {$launch eq "" || ![is_scan_flop [$launch getMaster]]} {
    dict incr all_links "from a scan input"
    continue
  }
  dict incr all_links [link_kind $launch $inst]
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $all_links] {
  puts $report [format "  %6d  %s" $count $kind]
}
puts $report ""
puts $report "by cell"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts $report [format "  %6d  %s" $count $master]
}
close $report
puts [exec cat $report_file]
