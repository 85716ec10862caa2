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

# Sinks come off the pin's net. The banks' clock pins are joined to the
# register tree after it, because the tree builder clocks macros apart from
# the registers, about 1 ns early.
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks     {}
set bank_pins {}
set gates     {}
set gate_net  [odb::dbNet_create $block clock_gates]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  set inst [$iterm getInst]
  if {[$inst getMaster] eq [$db findMaster $macro_master]} {
    lappend bank_pins $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
    $iterm connect $gate_net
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
foreach tap $taps {
  lassign $tap bank tap_x tap_y tap_net
  if {![dict exists $tap_load $bank]} {
    error "the tap of $bank is nearest to no register"
  }
  puts [format "tap of %s at (%.1f, %.1f) um with %d registers" $bank $tap_x $tap_y [dict get $tap_load $bank]]
}
set tap_nets [lmap tap $taps {[lindex $tap 3] getName}]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The tree builder times each gated net as a tree of its own. Each gate
# therefore stands at the centre of its registers and is clocked from the end
# of the trunk by a branch beside the H-tree, so that its tree below ends
# about when the taps' trees do.
place_clock_buffer clock_trunk_gates $hub_x [expr {$hub_y + $height}] \
  [[[$block findInst clock_trunk_[expr {$stages - 1}]] findITerm X] getNet] $gate_net
lappend trunk_nets clock_gates

set tree_nets [list {*}$tap_nets fe_clk ahb_clk]
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  lappend tree_nets [$gated getName]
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
  $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  puts [format "clock gate %s with %d registers at (%.1f, %.1f) um" [plain_name [$gate getName]] $count \
    [microns $block [expr {$sum_x / $count}]] [microns $block [expr {$sum_y / $count}]]]
}

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|arm|tap)_} [$inst getName]] || $inst in $gates} {
    $inst setPlacementStatus FIRM
  }
}

# Trunk, arms and taps get double width and spacing. The tap and gate nets
# stay free for the tree builder and the balancing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name [concat $trunk_nets $tap_nets] {
  assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch [get_nets [lsearch -all -inline -not -exact $trunk_nets clock_gates]]
set_dont_touch [get_cells -regexp {clock_(trunk|arm|tap)_.*}]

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

# ------------------------------------------------------------------------------
# Bank clock pins
# ------------------------------------------------------------------------------
# Each bank's clock pin joins its nearest capture flop behind a new buffer of
# the flop's leaf cell, so both are clocked one light stage after the leaf's
# other registers and no leaf exceeds the fanout of 8.
foreach pin $bank_pins {
  set macro   [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set nearest ""
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} {
        continue
      }
      set gap [expr {abs([[[$load getInst] getBBox] xMin] - $pin_x)}]
      if {$nearest eq "" || $gap < $best} {
        set nearest [$load getInst]
        set best $gap
      }
    }
  }
  set leaf [net_driver [[$nearest findITerm CLK] getNet]]
  regsub -all {\W} [plain_name [$macro getName]] _ name
  insert_buffer -buffer_cell [[[$leaf getInst] getMaster] getName] \
    -load_pins [get_pins [$nearest getName]/CLK] \
    -location [list [microns $block $pin_x] [microns $block [[$nearest getBBox] yMin]]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  $pin connect [[$nearest findITerm CLK] getNet]
}

# ------------------------------------------------------------------------------
# Balance of the trees
# ------------------------------------------------------------------------------
# The builder balances each tap's tree and each gated net's tree on its own,
# not against each other. Each group of registers that is clocked early by
# more than half a stage against the latest group therefore gets buffers
# ahead of it, one at a time: ahead of a tap's tree or a gate's clock pin.
# The fe_clk and ahb_clk trees join in too, because in shift mode the tester
# drives the three clocks in phase and the crossings are timed for hold.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } else {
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

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group name, the net or clock gate that new buffers go ahead of, its place
# in um, and its registers
set groups {}
foreach name [list {*}$tap_nets {*}[lmap port {fe_clk ahb_clk} {[[$block findBTerm $port] getNet] getName}]] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set box [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getBBox] : [$driver getBBox]}]
  lappend groups [list $name net [lmap value [box_center $box] {microns $block $value}] [tree_sinks $net]]
}
foreach gate $gates {
  lappend groups [list [$gate getName] gate [lmap value [box_center [$gate getBBox]] {microns $block $value}] \
    [tree_sinks [[$gate findITerm GCLK] getNet]]]
}

estimate_parasitics -placement
set latest 0.0
foreach group $groups {
  set latest [expr {max($latest, [mean_arrival [lindex $group 3]])}]
}

foreach group $groups {
  lassign $group target kind place registers
  regsub -all {\W} [plain_name $target] _ name
  set stage_delay $gate_buffer_delay
  for {set k 0} {$k < $balance_stages} {incr k} {
    set before [mean_arrival $registers]
    if {$latest - $before < 0.5 * $stage_delay} {
      break
    }
    if {$kind eq "net"} {
      set loads [lmap iterm [[$block findNet $target] getITerms] {
        if {[$iterm isOutputSignal]} continue
        pin_of $iterm
      }]
    } else {
      set loads [get_pins "$target/CLK"]
    }
    set buffer [insert_buffer -buffer_cell $gate_buffer -load_pins $loads -location $place \
      -buffer_name ${name}_delay -net_name ${name}_delay]
    estimate_parasitics -placement

    # The size that brings the group nearest the latest one stays
    set nearest ""
    foreach cell $balance_buffers {
      replace_cell $buffer $cell
      set gap [expr {abs($latest - [mean_arrival $registers])}]
      if {$nearest eq "" || $gap < $best} {
        set nearest $cell
        set best $gap
      }
    }
    replace_cell $buffer $nearest
    set stage_delay [expr {[mean_arrival $registers] - $before}]
  }
  puts [format "clock group %s: %d buffers, registers at %.3f ns against %.3f ns" \
    [plain_name $target] $k [mean_arrival $registers] $latest]
}

detailed_placement
save_stage cts_tree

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
