# ------------------------------------------------------------------------------
# trace.tcl                    netlist tracing for scan and its checks
# ------------------------------------------------------------------------------

set clock_cache [dict create]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# A register clocked through a clock gate, looking through buffers
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm GCLK] ne "NULL"} {
      return 1
    }
    if {![is_buffer [$source getMaster]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Input port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  set seen {}
  set port ""
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set name [$net getName]
    if {[dict exists $::clock_cache $name]} {
      set port [dict get $::clock_cache $name]
      break
    }
    lappend seen $name
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
          break
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  foreach name $seen {
    dict set ::clock_cache $name $port
  }
  return $port
}

proc clock_domain {inst} {
  return [source_port [$inst findITerm CLK]]
}

# Instance that drives a net, looking through buffers
proc source_inst {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Instance paths of the sync_2ff and rst_sync modules, read from the
# hierarchical netlist of synthesis
proc read_sync_paths {file} {
  set paths [dict create]
  if {![file exists $file]} {
    puts "note: $file is missing, so synchronizers are found by their wiring alone"
    return $paths
  }
  set channel [open $file]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(;#]+)} $line -> module]} {
      set children($module) {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*\\?([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\($} $line -> kind name]} {
      lappend children($module) $kind $name
    }
  }
  close $channel
  if {![info exists children($::design_name)]} {
    error "$file holds no module $::design_name"
  }

  set pending [list $::design_name ""]
  while {[llength $pending] > 0} {
    set pending [lassign $pending module prefix]
    foreach {kind name} $children($module) {
      set path [expr {$prefix eq "" ? $name : "$prefix.$name"}]
      regsub {(\$\d+|__[0-9a-f]+)$} $kind {} unit
      if {$unit in {sync_2ff rst_sync}} {
        dict set paths $path $unit
      } elseif {[info exists children($kind)]} {
        lappend pending $kind $path
      }
    }
  }
  return $paths
}

# Synchronizer instance that holds a register, or empty
proc sync_group {inst} {
  set name [plain_name [$inst getName]]
  set group ""
  for {set dot [string first . $name]} {$dot >= 0} {set dot [string first . $name [expr {$dot + 1}]]} {
    set prefix [string range $name 0 [expr {$dot - 1}]]
    if {[dict exists $::sync_paths $prefix]} {
      set group $prefix
    }
  }
  return $group
}

# A first stage takes D from another domain or from a tie cell, or sits in a
# synchronizer and takes D from outside it.
proc is_first_stage {inst} {
  set source [source_inst [[$inst findITerm D] getNet]]
  set group [sync_group $inst]
  if {$source eq "NULL"} {
    return [expr {$group ne ""}]
  }
  set master [$source getMaster]
  if {[regexp {^sg13g2_tie} [$master getName]]} {
    return 1
  }
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    if {[clock_domain $source] ne [clock_domain $inst]} {
      return 1
    }
    return [expr {$group ne "" && [sync_group $source] ne $group}]
  }
  return [expr {$group ne ""}]
}

# A chain end may not be a first stage nor any stage of a synchronizer. The
# stage registers of sync_2ff and rst_sync are also caught by name, since a
# synchronizer inside a generate loop is missed by the path lookup.
proc unfit_chain_end {inst} {
  set name [plain_name [$inst getName]]
  return [expr {[is_first_stage $inst] || [sync_group $inst] ne ""
                || [regexp {(^|\.)stage\[[0-9]+\]} $name] || ![has_reset $inst]
                || [captures_bank $inst]}]
}

# A capture flop under a bank's read data holds the bank's unknown contents
# until the bank is cleared, so it too stays off the end of a chain.
proc captures_bank {inst} {
  set source [source_inst [[$inst findITerm D] getNet]]
  return [expr {$source ne "NULL" && [[$source getMaster] isBlock]}]
}

# A register has a reset unless its reset pin is missing or tied, through
# buffers and inverters, to a tie cell. A chain ends on a register with a
# reset, so that scan_out is known after reset in func mode.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  # Repair strings long buffer trees on the tied nets, so the walk is long
  for {set step 0} {$step < 400 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^sg13g2_tie} [$master getName]]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "reset pin of [$inst getName] was not traced to its source"
}
