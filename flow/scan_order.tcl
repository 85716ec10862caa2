# ------------------------------------------------------------------------------
# scan_order.tcl               scan chains stitched again in clock order
# ------------------------------------------------------------------------------
# Sourced by cts.tcl once the tree is built and balanced, with the clock
# groups of the balancing in $groups.

set sync_paths [read_sync_paths $hier_netlist_file]

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------------------
# Registers by clock group
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set arrival_of    [dict create]
set group_of      [dict create]
set domain_groups [dict create]
foreach group $groups {
  lassign $group target kind place registers
  set flops {}
  foreach iterm $registers {
    set inst [$iterm getInst]
    if {![is_scan_flop [$inst getMaster]] || [is_spare $inst]} {
      continue
    }
    if {[dict exists $group_of [$inst getName]]} {
      error "[$inst getName] is in two clock groups"
    }
    lappend flops $inst
    dict set group_of [$inst getName] [plain_name $target]
    dict set arrival_of [$inst getName] [get_property [pin_of $iterm] arrival_max_rise]
  }
  if {![llength $flops]} {
    continue
  }
  set domain [clock_domain [lindex $flops 0]]
  set sum 0.0
  foreach flop $flops {
    if {[clock_domain $flop] ne $domain} {
      error "clock group [plain_name $target] holds registers of $domain and [clock_domain $flop]"
    }
    set sum [expr {$sum + [lindex [inst_point $flop] 0]}]
  }
  dict lappend domain_groups $domain [list [plain_name $target] [expr {$sum / [llength $flops]}] $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]] && ![is_spare $inst]} {
    incr scan_flops
    if {![dict exists $group_of [$inst getName]]} {
      error "scan flop [$inst getName] is in no clock group"
    }
  }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Nearest first, from a point, over items of {point payload}
proc nearest_tour {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [distance $here [lindex $items 0 0]]
    for {set k 1} {$k < [llength $items]} {incr k} {
      set gap [distance $here [lindex $items $k 0]]
      if {$gap < $best_distance} {
        set best $k
        set best_distance $gap
      }
    }
    lappend order [lindex $items $best 1]
    set here [lindex $items $best 0]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Leaves one after the other, registers of a leaf nearest first
proc order_piece {flops here} {
  set by_leaf [dict create]
  foreach flop $flops {
    set driver [net_driver [[$flop findITerm CLK] getNet]]
    dict lappend by_leaf [[$driver getInst] getName] $flop
  }
  set order {}
  while {[dict size $by_leaf]} {
    set leaves {}
    dict for {leaf members} $by_leaf {
      set xs [lmap member $members {lindex [inst_point $member] 0}]
      set ys [lmap member $members {lindex [inst_point $member] 1}]
      lappend leaves [list [list [mean_of $xs] [mean_of $ys]] $leaf]
    }
    set leaf [lindex [nearest_tour $leaves $here] 0]
    set members [dict get $by_leaf $leaf]
    dict unset by_leaf $leaf
    set visited [nearest_tour [lmap member $members {list [inst_point $member] $member}] $here]
    lappend order {*}$visited
    set here [inst_point [lindex $visited end]]
  }
  return $order
}

set chains [dict create]
foreach domain [lsort -unique $scan_domains] {
  set indexes [lsearch -all -exact $scan_domains $domain]
  if {![dict exists $domain_groups $domain]} {
    error "no scan flop is clocked from $domain"
  }

  # Groups from west to east, each one's registers from west to east
  set listed {}
  foreach item [lsort -real -index 1 [dict get $domain_groups $domain]] {
    lassign $item name x flops
    foreach flop [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [inst_point $flop] 0]}]] {
      lappend listed [lindex $flop 0]
    }
  }

  set total [llength $listed]
  set count [llength $indexes]
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $indexes $k]
    set segment [lrange $listed [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]

    # Pieces of groups from the latest mean arrival to the earliest
    set pieces [dict create]
    foreach flop $segment {
      dict lappend pieces [dict get $group_of [$flop getName]] $flop
    }
    set ranked {}
    dict for {name flops} $pieces {
      lappend ranked [list $name [mean_of [lmap flop $flops {dict get $arrival_of [$flop getName]}]] $flops]
    }
    set box [[$block findBTerm "$scan_in_port\[$index\]"] getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set order {}
    foreach item [lsort -real -decreasing -index 1 $ranked] {
      set visited [order_piece [lindex $item 2] $here]
      lappend order {*}$visited
      set here [inst_point [lindex $visited end]]
    }

    dict set chains $index $order
  }

  # A chain of registers without a reset takes the nearest register that may
  # end a chain from another chain of its domain, in exchange for its last
  foreach index $indexes {
    set order [dict get $chains $index]
    if {[llength [lsearch -all -inline -not [lmap flop $order {unfit_chain_end $flop}] 1]]} {
      continue
    }
    set here [inst_point [lindex $order end]]
    set best ""
    foreach other $indexes {
      set lender [dict get $chains $other]
      set fit [lsearch -all -not [lmap flop $lender {unfit_chain_end $flop}] 1]
      if {$other == $index || [llength $fit] < 2} {
        continue
      }
      foreach j $fit {
        set gap [distance $here [inst_point [lindex $lender $j]]]
        if {$best eq "" || $gap < $best_gap} {
          set best [list $other $j]
          set best_gap $gap
        }
      }
    }
    if {$best eq ""} {
      error "no chain of $domain can give chain $index a register that may end it"
    }
    lassign $best other j
    set lender [dict get $chains $other]
    set borrowed [lindex $lender $j]
    dict set chains $other [lreplace $lender $j $j [lindex $order end]]
    dict set chains $index [lreplace $order end end $borrowed]
    puts "chain $index ends on [plain_name [$borrowed getName]] of chain $other"
  }
}

# No chain ends inside a synchronizer, on a register without a reset or on a
# bank's capture flop
dict for {index order} $chains {
  set last [expr {[llength $order] - 1}]
  for {set j $last} {$j >= 0 && [unfit_chain_end [lindex $order $j]]} {incr j -1} {}
  if {$j < 0} {
    error "chain $index holds no register that may end it"
  }
  if {$j != $last} {
    set moved [lindex $order $j]
    dict set chains $index [concat [lreplace $order $j $j] [list $moved]]
  }
}

# ------------------------------------------------------------------------------
# Chain ends of the placement stage
# ------------------------------------------------------------------------------
# The head is the net behind the scan input's port buffer, and the tail the
# input of the AND gate ahead of the scan output's buffer.
set heads [dict create]
set tails [dict create]
foreach index [dict keys $chains] {
  set port_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set head $port_net
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer [$inst getMaster]]} {
      set head [[$inst findITerm X] getNet]
    }
  }
  dict set heads $index $head

  set out_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
  set buffer [[net_driver $out_net] getInst]
  set gate [[net_driver [[$buffer findITerm A] getNet]] getInst]
  if {[[$gate getMaster] getName] ne $scan_out_gate} {
    error "scan_out\[$index\] is not driven through its AND gate"
  }
  dict set tails $index $gate
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# A buffer that served only the old link is removed, back to the port buffer
proc dissolve {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]] || [$inst isDoNotTouch]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getBTermCount] > 0} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set old_nets {}
dict for {index order} $chains {
  set pin [[dict get $tails $index] findITerm A]
  lappend old_nets [[$pin getNet] getName]
  $pin disconnect
  foreach flop $order {
    set pin [$flop findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
  }
}
set removed [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dissolve $net
  }
}
set removed [expr {$removed - [llength [$block getInsts]]}]

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

dict for {index order} $chains {
  set previous [dict get $heads $index]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $block $flop]
  }
  set gate [dict get $tails $index]
  [$gate findITerm A] connect $previous
  lassign [inst_point [lindex $order end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
puts "scan chains stitched again in clock order, $removed buffers of the old links removed"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# scan_order.txt has the columns of the placement stage's scan_chains.txt.
# The links between groups are counted by the order of their mean arrivals.
file mkdir $layout_dir/reports
set table [open $layout_dir/scan_order.txt w]
set detail [open $layout_dir/reports/scan_order.rpt w]
puts $table [format "%-6s %-9s %7s %8s  %s" chain domain flops wire_mm "first / last"]
puts $detail [format "%-6s %-9s %7s %7s %8s %8s %9s %8s" chain domain flops groups crossing later_to "worst_ns" wire_mm]
set placed 0
dict for {index order} $chains {
  set wire 0
  set crossings 0
  set rising 0
  set worst 0.0
  set previous ""
  foreach flop $order {
    if {$previous ne ""} {
      incr wire [distance [inst_point $previous] [inst_point $flop]]
      set from [dict get $group_of [$previous getName]]
      set to [dict get $group_of [$flop getName]]
      set step [expr {[dict get $arrival_of [$flop getName]] - [dict get $arrival_of [$previous getName]]}]
      set worst [expr {max($worst, $step)}]
      if {$from ne $to} {
        incr crossings
        if {$step > 0} {
          incr rising
        }
      }
    }
    set previous $flop
  }
  incr placed [llength $order]
  set groups_seen [llength [lsort -unique [lmap flop $order {dict get $group_of [$flop getName]}]]]
  set wire_mm [expr {[microns $block $wire] / 1000.0}]
  puts $table [format "%-6d %-9s %7d %8.1f  %s / %s" $index [lindex $scan_domains $index] [llength $order] \
    $wire_mm [plain_name [[lindex $order 0] getName]] [plain_name [[lindex $order end] getName]]]
  puts $detail [format "%-6d %-9s %7d %7d %8d %8d %9.3f %8.1f" $index [lindex $scan_domains $index] \
    [llength $order] $groups_seen $crossings $rising $worst $wire_mm]
}
puts $detail ""
puts $detail "crossing: links between clock groups; later_to: of those, links whose"
puts $detail "capturing register is clocked later than the launching one (slow corner,"
puts $detail "placement parasitics); worst_ns: the latest capture against its launch"
puts $detail "over every link of the chain"
close $table
close $detail
if {$placed != $scan_flops} {
  error "$placed registers on chains, $scan_flops scan flops"
}
puts [exec cat $layout_dir/scan_order.txt]
puts [exec cat $layout_dir/reports/scan_order.rpt]
