# ------------------------------------------------------------------------------
# scan_insert.tcl              replace every flop by its scan twin
# ------------------------------------------------------------------------------
source flow/settings.tcl

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "port $scan_enable_port is missing"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $scan_enable
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# The masters differ in pin count, which dbInst swapMaster refuses, so each
# flop is rebuilt under its own name with its connections copied.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_cell_map $old_master]} {
    continue
  }
  set master [$db findMaster [dict get $scan_cell_map $old_master]]
  if {$master eq "NULL"} {
    error "scan cell [dict get $scan_cell_map $old_master] is not in the libraries"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------------------
# Leftover flops
# ------------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
      && [$master findMTerm SCE] eq "NULL"} {
    puts "flop without a scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
puts "$swapped flops replaced by scan flops"

save_stage scan
