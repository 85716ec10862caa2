# ------------------------------------------------------------------------------
# cts.tcl                      clock tree and timing repair behind it
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/trace.tcl

read_corner_libraries
read_db $layout_dir/place.odb
load_scenes

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The trunk runs from the pin south into the east column's top channel, west
# along the channel's middle to the spine's centre line, and south to the hub
# at the centre of the spine. Its buffers stand every trunk_step um.
set core       [$block getCoreArea]
set pin_box    [[$block findBTerm $clock_port] getBBox]
set pin_x      [microns $block [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_top   [microns $block [$core yMax]]
set west_edge  0.0
set east_top   0.0
foreach bank $west_column {
  set west_edge [expr {max($west_edge, [microns $block [[[find_macro $block $bank] getBBox] xMax]])}]
}
set east_edge [microns $block [$core xMax]]
foreach bank $east_column {
  set box [[find_macro $block $bank] getBBox]
  set east_edge [expr {min($east_edge, [microns $block [$box xMin]])}]
  set east_top  [expr {max($east_top, [microns $block [$box yMax]])}]
}
set hub_x   [expr {($west_edge + $east_edge) / 2}]
set hub_y   [microns $block [expr {([$core yMin] + [$core yMax]) / 2}]]
set run_y   [expr {($east_top + $core_top) / 2}]
set corners [list $pin_x $core_top $pin_x $run_y $hub_x $run_y $hub_x $hub_y]

proc point_along {corners distance} {
  foreach {x0 y0} [lrange $corners 0 1] break
  foreach {x1 y1} [lrange $corners 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $length == 0} {
      set share [expr {$length > 0 ? $distance / $length : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

set length 0.0
foreach {x0 y0 x1 y1} [list {*}[lrange $corners 0 3] {*}[lrange $corners 2 5] {*}[lrange $corners 4 7]] {
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil($length / $trunk_step))}]

set master  [$db findMaster $trunk_buffer]
set width   [microns $block [$master getWidth]]
set height  [microns $block [$master getHeight]]

# Buffer of the trunk or H-tree centred on a point, from input to output net
proc place_clock_buffer {name x y input output} {
  set block [ord::get_db_block]
  place_inst -name $name -cell $::trunk_buffer -status PLACED \
    -location [list [expr {$x - $::width / 2}] [expr {$y - $::height / 2}]]
  set buffer [$block findInst $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks come off the pin's net. The banks' clock pins are joined to the
# register tree after it, because the tree builder clocks macros apart from
# the registers, about 1 ns early. The clock gates are fed from the taps.
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks     {}
set bank_pins {}
set gates     {}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  set inst [$iterm getInst]
  if {[$inst getMaster] eq [$db findMaster $macro_master]} {
    lappend bank_pins $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  } else {
    lappend sinks $iterm
  }
}

# Nets take another name than their buffers, which a netlist reader requires
set hub_net [odb::dbNet_create $block clock_hub]
set input   $clock_net
set trunk_nets {}
for {set k 0} {$k <= $stages} {incr k} {
  lassign [point_along $corners [expr {$k * $length / $stages}]] x y
  set y [expr {min($y, $core_top - $height)}]
  set output [expr {$k == $stages ? $hub_net : [odb::dbNet_create $block clock_trunk_${k}_out]}]
  place_clock_buffer clock_trunk_$k $x $y $input $output
  lappend trunk_nets [$output getName]
  set input $output
}
lappend trunk_nets [$clock_net getName]
puts [format "trunk of %.0f um in %d stages to the hub at (%.1f, %.1f) um" $length $stages $hub_x $hub_y]

# ------------------------------------------------------------------------------
# H-tree
# ------------------------------------------------------------------------------
# From the hub one arm runs west and one east along the spine's middle to the
# spine's edges, and from each arm a bar runs north and south along the edge
# to a tap at the mouth of every channel of its column. Each register goes to
# its nearest tap, so a tap serves its channel and the spine in front of it.
set taps {}
foreach side {west east} {
  set arm_x [expr {$side eq "west" ? $west_edge + $macro_halo : $east_edge - $macro_halo}]
  set arm_net [odb::dbNet_create $block clock_arm_${side}_out]
  place_clock_buffer clock_arm_$side $arm_x $hub_y $hub_net $arm_net
  lappend trunk_nets [$arm_net getName]
  foreach bank [set ${side}_column] {
    lassign [bank_channel $block $bank] llx lly urx ury
    set tap_y [expr {($lly + $ury) / 2}]
    set tap_net [odb::dbNet_create $block clock_tap_${bank}_out]
    place_clock_buffer clock_tap_$bank $arm_x $tap_y $arm_net $tap_net
    lappend taps [list $bank $arm_x $tap_y $tap_net]
  }
}

set tap_load [dict create]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  foreach tap $taps {
    lassign $tap bank tap_x tap_y tap_net
    set gap [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $gap < $best} {
      set nearest $tap
      set best $gap
    }
  }
  $iterm connect [lindex $nearest 3]
  dict incr tap_load [lindex $nearest 0]
}
set tap_nets {}
foreach tap $taps {
  lassign $tap bank tap_x tap_y tap_net
  if {![dict exists $tap_load $bank]} {
    error "the tap of $bank is nearest to no register"
  }
  puts [format "tap of %s at (%.1f, %.1f) um with %d registers" $bank $tap_x $tap_y [dict get $tap_load $bank]]
  lappend tap_nets [$tap_net getName]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Each gate stands at the centre of its registers and is clocked from its
# nearest tap. A tap feeds its gates through a branch buffer of its own,
# beside the tap buffer and driven from the same arm, so that a gate's clock
# pin is reached about one tree level ahead of the tap's registers and its
# tree below ends about when the tap's tree does.
set all_gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend all_gates $inst
  }
}

set tap_gates [dict create]
foreach gate $all_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock gate [plain_name [$gate getName]] drives no register"
  }
  $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  set x [microns $block [expr {$sum_x / $count}]]
  set y [microns $block [expr {$sum_y / $count}]]
  if {$gate ni $gates} {
    puts [format "clock gate %s with %d registers at (%.1f, %.1f) um on %s" \
      [plain_name [$gate getName]] $count $x $y [source_port [$gate findITerm CLK]]]
    continue
  }
  set nearest ""
  foreach tap $taps {
    lassign $tap bank tap_x tap_y tap_net
    set gap [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $gap < $best} {
      set nearest $bank
      set best $gap
    }
  }
  dict lappend tap_gates $nearest $gate
  puts [format "clock gate %s with %d registers at (%.1f, %.1f) um from the tap of %s" \
    [plain_name [$gate getName]] $count $x $y $nearest]
}

# The gate branches of a column hang on an arm of their own beside the
# column's arm, so that no arm drives more than the fanout of 8.
set gate_arms [dict create]
foreach side {west east} {
  set arm_x [expr {$side eq "west" ? $west_edge + $macro_halo : $east_edge - $macro_halo}]
  set gate_arm_net [odb::dbNet_create $block clock_gatearm_${side}_out]
  place_clock_buffer clock_gatearm_$side $arm_x [expr {$hub_y + $height}] $hub_net $gate_arm_net
  lappend trunk_nets [$gate_arm_net getName]
  foreach bank [set ${side}_column] {
    dict set gate_arms $bank $gate_arm_net
  }
}

set gate_nets {}
foreach tap $taps {
  lassign $tap bank tap_x tap_y tap_net
  if {![dict exists $tap_gates $bank]} {
    continue
  }
  set branch_net [odb::dbNet_create $block clock_gates_${bank}_out]
  place_clock_buffer clock_gates_$bank $tap_x [expr {$tap_y + $height}] [dict get $gate_arms $bank] $branch_net
  foreach gate [dict get $tap_gates $bank] {
    [$gate findITerm CLK] connect $branch_net
  }
  lappend gate_nets [$branch_net getName]
  puts [format "gate branch of %s with %d clock gates" $bank [llength [dict get $tap_gates $bank]]]
}

# The gates of fe_clk and ahb_clk hang on a branch of their own from the
# port, beside the pin, so that a buffer that delays the port's
# ungated tree in the balancing below does not delay the gated ones too.
# The branch joins the port only after the tree is built, or the builder
# would take it as a sink of the port's tree.
set side_buffers {}
set port_branches {}
foreach port {fe_clk ahb_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set port_gates {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      lappend port_gates $iterm
    }
  }
  if {[llength $port_gates] == 0} {
    continue
  }
  lassign [box_center [[$block findBTerm $port] getBBox]] pin_x pin_y
  set branch_net [odb::dbNet_create $block clock_gates_${port}_out]
  place_clock_buffer clock_gates_$port [microns $block $pin_x] [microns $block $pin_y] $port_net $branch_net
  [$block findInst clock_gates_$port] swapMaster [$db findMaster $gate_buffer]
  [[$block findInst clock_gates_$port] findITerm A] disconnect
  lappend port_branches clock_gates_$port $port
  foreach iterm $port_gates {
    $iterm disconnect
    $iterm connect $branch_net
  }
  lappend gate_nets [$branch_net getName]
  lappend side_buffers clock_gates_$port
  puts [format "gate branch of %s with %d clock gates" $port [llength $port_gates]]
}

# Every gated net gets a tree, those of the fe_clk and ahb_clk gates too
set tree_nets [list {*}$tap_nets {*}$gate_nets fe_clk ahb_clk]
foreach gate $all_gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
puts [format "%d clock gates, %d of them on %s" [llength $all_gates] [llength $gates] $clock_port]

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|arm|tap|gates|gatearm)_} [$inst getName]] || $inst in $all_gates} {
    $inst setPlacementStatus FIRM
  }
}

# Trunk, arms and taps get double width and spacing. The tap and gate nets
# stay free for the tree builder and the balancing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name [concat $trunk_nets $tap_nets] {
  assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells -regexp {clock_(trunk|arm|tap|gates|gatearm)_.*}]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The tree builder works below the taps and behind the clock gates, and
# builds the trees of the two slower clocks from their pins. No tree is made to end
# late to spare hold buffers, because the groups are balanced below and hold
# is repaired after.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_slew $cts_max_slew -max_skew $cts_max_skew -no_tree_balance

foreach {name port} $port_branches {
  set branch [$block findInst $name]
  $branch setDoNotTouch 0
  [$branch findITerm A] connect [[$block findBTerm $port] getNet]
  $branch setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Bank clock pins
# ------------------------------------------------------------------------------
# Each bank's clock pin gets a buffer of its own beside the pin, driven from
# the tap of the bank's channel, and is balanced below as a group of its own.
# The read capture flops under the pins stand behind their bank's clock gate,
# which a bank's clock must never follow, since it writes while its capture
# is closed. The tap reaches the pin about a tree level ahead of the tap's
# registers, and the balancing brings it to the bank clock lead ahead of the
# latest group.
set bank_nets {}
foreach pin $bank_pins {
  set macro   [$pin getInst]
  set pin_box [$pin getBBox]
  regsub -all {\W} [plain_name [$macro getName]] _ name
  set bank    [lindex [split [plain_name [$macro getName]] .] 0]
  set tap_net [$block findNet clock_tap_${bank}_out]
  if {$tap_net eq "NULL"} {
    error "no tap of $bank for its clock pin"
  }
  set bank_net [odb::dbNet_create $block ${name}_clock_pin]
  place_clock_buffer ${name}_clock [microns $block [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [microns $block [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] $tap_net $bank_net
  [$block findInst ${name}_clock] swapMaster [$db findMaster $gate_buffer]
  $pin connect $bank_net
  lappend bank_nets [$bank_net getName]
  lappend side_buffers ${name}_clock
  puts "bank $bank clocked from its tap"
}
detailed_placement

# ------------------------------------------------------------------------------
# Balance of the trees
# ------------------------------------------------------------------------------
# The builder balances each tap's tree and each gated net's tree on its own,
# not against each other. Each group of registers that is clocked early by
# more than balance_share of a stage against the latest group therefore gets buffers
# ahead of it, one a round: ahead of a tap's tree or a gate's clock pin.
# The fe_clk and ahb_clk trees join in too, because in shift mode the tester
# drives the three clocks in phase and the crossings are timed for hold.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in $::side_buffers} {
      continue
    } elseif {[is_buffer [$inst getMaster]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {[$inst findITerm GCLK] eq "NULL"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [pin_of $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}


# Group name, the net or clock gate that new buffers go ahead of, its place
# in um, and its registers
set groups {}
foreach name [list {*}$tap_nets {*}$bank_nets {*}[lmap port {fe_clk ahb_clk} {[[$block findBTerm $port] getNet] getName}]] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set box [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getBBox] : [$driver getBBox]}]
  lappend groups [list $name net [lmap value [box_center $box] {microns $block $value}] [tree_sinks $net]]
}
foreach gate $all_gates {
  lappend groups [list [$gate getName] gate [lmap value [box_center [$gate getBBox]] {microns $block $value}] \
    [tree_sinks [[$gate findITerm GCLK] getNet]]]
}

estimate_parasitics -placement
set latest 0.0
foreach group $groups {
  set latest [expr {max($latest, [mean_arrival [lindex $group 3]])}]
}
puts [format "latest group at %.3f ns" $latest]

# Bank clock pins aim ahead of the latest group by the bank clock lead
set stage_delay [dict create]
set added [dict create]
set aim [dict create]
foreach group $groups {
  set target [lindex $group 0]
  dict set stage_delay $target $gate_buffer_delay
  dict set added $target 0
  dict set aim $target [expr {$target in $bank_nets ? $latest - $bank_clock_lead : $latest}]
}

for {set round 0} {$round < $balance_stages} {incr round} {
  set inserted {}
  foreach group $groups {
    lassign $group target kind place registers
    set before [mean_arrival $registers]
    if {[dict get $aim $target] - $before < $balance_share * [dict get $stage_delay $target]} {
      continue
    }
    regsub -all {\W} [plain_name $target] _ name
    if {$kind eq "net"} {
      set loads [lmap iterm [[$block findNet $target] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $side_buffers} continue
        pin_of $iterm
      }]
    } else {
      set loads [get_pins "$target/CLK"]
    }
    set buffer [insert_buffer -buffer_cell $gate_buffer -load_pins $loads -location $place \
      -buffer_name ${name}_delay -net_name ${name}_delay]
    dict incr added $target
    lappend inserted [list $group $buffer $before]
  }
  if {[llength $inserted] == 0} {
    break
  }
  estimate_parasitics -placement

  # The size that brings the group nearest the latest one stays
  foreach item $inserted {
    lassign $item group buffer before
    set registers [lindex $group 3]
    set nearest ""
    foreach cell $balance_buffers {
      replace_cell $buffer $cell
      set gap [expr {abs([dict get $aim [lindex $group 0]] - [mean_arrival $registers])}]
      if {$nearest eq "" || $gap < $best} {
        set nearest $cell
        set best $gap
      }
    }
    replace_cell $buffer $nearest
    dict set stage_delay [lindex $group 0] [expr {max(0.02, [mean_arrival $registers] - $before)}]
  }
  puts [format "balance round %d: %d buffers" $round [llength $inserted]]
}

foreach group $groups {
  lassign $group target kind place registers
  puts [format "clock group %s: %d registers, %d buffers, at %.3f ns against %.3f ns" \
    [plain_name $target] [llength $registers] [dict get $added $target] [mean_arrival $registers] \
    [dict get $aim $target]]
}

detailed_placement

# ------------------------------------------------------------------------------
# Scan chains in clock order
# ------------------------------------------------------------------------------
# A link to a far group is long, so the repair buffers those links that
# break a slew or capacitance limit.
source flow/scan_order.tcl
estimate_parasitics -placement
repair_design
detailed_placement
save_stage scan_order

# ------------------------------------------------------------------------------
# Timing behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_corner_timing cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect
save_stage cts 1

estimate_parasitics -placement
report_corner_timing cts
report_stage_timing cts
