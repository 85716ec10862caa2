# ------------------------------------------------------------------------------
# scan_stitch.tcl              scan chains stitched by location
# ------------------------------------------------------------------------------
# Sourced by place.tcl on the globally placed design.

set block [ord::get_db_block]

source flow/trace.tcl
set sync_paths [read_sync_paths $hier_netlist_file]

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain ni $scan_domains} {
    error "scan flop [$inst getName] is clocked from '$domain', which has no chain"
  }
  dict lappend flops_by_domain $domain $inst
}

# ------------------------------------------------------------------------------
# Ordering by location
# ------------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of height h run across the set, alternating in x, from south to north
# or back. A height of sqrt(3 A / n) balances the runs across the bands against
# the steps between neighbours.
proc serpentine {insts upward} {
  if {[llength $insts] == 0} {
    return {}
  }
  set points {}
  foreach inst $insts {
    lappend points [concat $inst [inst_center $inst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set band [expr {max(sqrt(3.0 * $area / [llength $points]), 3780.0)}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - [lindex $ys 0]) / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain runs north in the west half of its strip and back south in the east
# half, so both of its ends lie near the scan ports on the south edge.
proc order_strip {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [inst_center $inst] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

set chains [dict create]
foreach domain [lsort -unique $scan_domains] {
  set indexes [lsearch -all -exact $scan_domains $domain]
  set count [llength $indexes]
  if {![dict exists $flops_by_domain $domain]} {
    error "no scan flop is clocked from $domain"
  }
  set flops [dict get $flops_by_domain $domain]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [inst_center $inst] 0]}]]
  set total [llength $by_x]
  for {set k 0} {$k < $count} {incr k} {
    set from [expr {$k * $total / $count}]
    set to   [expr {($k + 1) * $total / $count - 1}]
    set order [order_strip [lmap item [lrange $by_x $from $to] {lindex $item 0}]]

    # No chain ends inside a synchronizer: the scan output would load a stage
    # that may feed only the next stage.
    set last [expr {[llength $order] - 1}]
    for {set j $last} {$j >= 0 && [unfit_chain_end [lindex $order $j]]} {incr j -1} {}
    if {$j < 0} {
      error "chain [lindex $indexes $k] holds only synchronizer stages"
    }
    if {$j != $last} {
      set moved [lindex $order $j]
      set order [concat [lreplace $order $j $j] [list $moved]]
    }
    dict set chains [lindex $indexes $k] $order
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the netlist: the buffer and the tie cell
# that served only them are removed with their nets.
proc remove_lone_driver {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0 || [$net getITermCount] != 1} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_lone_driver $input
  }
}

proc chain_wire {order} {
  set length 0
  set previous ""
  foreach inst $order {
    set here [inst_center $inst]
    if {$previous ne ""} {
      incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return $length
}

set report [open $layout_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %8s  %s" chain domain flops wire_mm "first / last"]
foreach index [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $index]
  set previous [port_net $block "$scan_in_port\[$index\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $block $inst]
  }
  # In func mode the output is held low by test_mode, so that it never shows
  # the unknown contents of a bank through the chain's last register
  set out [$block findBTerm "$scan_out_port\[$index\]"]
  set tied [$out getNet]
  $out disconnect
  remove_lone_driver $tied
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net $block $test_mode_port]
  [$gate findITerm X] connect $gated
  lassign [inst_center [lindex $order end]] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  # The port buffer is placed here, since buffer_ports passes over an output
  # that case analysis holds constant
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
  set driven [odb::dbNet_create $block "scan_out_driven_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $driven
  $out connect $driven
  lassign [inst_center $out] port_x port_y
  $buffer setLocation $port_x [expr {max($port_y, [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-6d %-9s %7d %8.1f  %s / %s" $index [lindex $scan_domains $index] \
    [llength $order] [expr {[microns $block [chain_wire $order]] / 1000.0}] \
    [plain_name [[lindex $order 0] getName]] [plain_name [[lindex $order end] getName]]]
}
close $report

set report [open $layout_dir/scan_chains.txt]
puts [read $report]
close $report
