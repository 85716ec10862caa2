# ------------------------------------------------------------------------------
# floorplan.tcl                outline, macro columns and pins
# ------------------------------------------------------------------------------
source flow/settings.tcl

read_physical_libraries
read_libraries
read_verilog $netlist_file
link_design $design_name

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Area from the netlist
# ------------------------------------------------------------------------------
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$frozen_cell_area ne ""} {
  set cell_area $frozen_cell_area
}
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Die height H for a core area A = (1.5 H - 2 mx)(H - 2 my), with insets mx and my
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $row_site]] ne "NULL"} {
    break
  }
}
set row_h     [microns $block [$site getHeight]]
set site_w    [microns $block [$site getWidth]]
set mx        $core_inset_x
set my        $core_inset_y
if {$outline_width eq ""} {
  set core_goal [expr {($macro_area + $cell_area) / $target_utilization}]
  set b         [expr {2.0 * $mx + $aspect_ratio * 2.0 * $my}]
  set c         [expr {4.0 * $mx * $my - $core_goal}]
  set die_h     [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]

  set rows      [expr {round(($die_h - 2.0 * $my) / $row_h)}]
  set core_h    [expr {$rows * $row_h}]
  set die_h     [expr {$core_h + 2.0 * $my}]
  set die_w     [expr {$aspect_ratio * $die_h}]
} else {
  # Fixed width, and the rows of the taller column's slots
  set rows 0
  foreach column [list $west_column $east_column] {
    set column_rows 0
    foreach bank $column {
      incr column_rows [dict get $slot_rows $bank]
    }
    set rows [expr {max($rows, $column_rows)}]
  }
  set core_h    [expr {$rows * $row_h}]
  set die_h     [expr {$core_h + 2.0 * $my}]
  set die_w     $outline_width
}
set core_w    [snap_down [expr {$die_w - 2.0 * $mx}] $site_w]

set core_llx  $mx
set core_lly  $my
set core_urx  [expr {$mx + $core_w}]
set core_ury  [expr {$my + $core_h}]

initialize_floorplan -site $row_site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

set utilization [expr {($macro_area + $cell_area) / ($core_w * $core_h)}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_w $die_h $core_w $core_h [expr {100.0 * $utilization}]]

odb::dbDoubleProperty_create $block floorplan_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area_um2 $macro_area

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------
# Each column has five slots of pitch p. A west macro (pins south) sits at the
# top of its slot with the channel below it, an east macro (MX, pins north) at
# the bottom with the channel above it.
set macro_w [microns $block [[[find_macro $block [lindex $west_column 0]] getMaster] getWidth]]
set macro_h [microns $block [[[find_macro $block [lindex $west_column 0]] getMaster] getHeight]]

set west_x $core_llx
set east_x [expr {$core_llx + [snap_down [expr {$core_w - $macro_w}] $site_w]}]

if {[dict size $slot_rows] == 0} {
  set slot    [snap_down [expr {$core_h / 5.0}] $row_h]
  set channel [snap_down [expr {$slot - $macro_h}] $row_h]
  if {$channel < $channel_min} {
    error [format "channel of %.2f um is under %.2f um: the core is too low for the columns" \
      $channel $channel_min]
  }
  puts [format "slot %.2f um, channel %.2f um" $slot $channel]

  foreach bank $west_column {
    set k [expr {4 - [lsearch -exact $west_column $bank]}]
    set y [expr {$core_lly + $k * $slot + $channel}]
    set inst [find_macro $block $bank]
    place_macro -macro_name [$inst getName] -location [list $west_x $y] \
      -orientation $west_orientation -exact
    $inst setPlacementStatus FIRM
  }
  foreach bank $east_column {
    set k [expr {4 - [lsearch -exact $east_column $bank]}]
    set y [expr {$core_lly + $k * $slot}]
    set inst [find_macro $block $bank]
    place_macro -macro_name [$inst getName] -location [list $east_x $y] \
      -orientation $east_orientation -exact
    $inst setPlacementStatus FIRM
  }
} else {
  # Slots stacked from the south edge, in rows. A west bank stands at the top
  # of its slot with its channel below, an east bank at the bottom with its
  # channel above, as in the uniform columns.
  set macro_rows [expr {int(ceil($macro_h / $row_h - 1e-9))}]
  foreach column [list $west_column $east_column] x [list $west_x $east_x] \
      orientation [list $west_orientation $east_orientation] {
    set below 0
    foreach bank [lreverse $column] {
      set slot_row_count [dict get $slot_rows $bank]
      set channel [expr {($slot_row_count - $macro_rows) * $row_h}]
      if {$channel < $channel_min} {
        error [format "channel of %s of %.2f um is under %.2f um" $bank $channel $channel_min]
      }
      set offset [expr {$column eq $west_column ? $slot_row_count - $macro_rows : 0}]
      set y [expr {$core_lly + ($below + $offset) * $row_h}]
      set inst [find_macro $block $bank]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      puts [format "%-7s slot of %d rows, channel %.2f um, at y %.2f um" $bank $slot_row_count $channel $y]
      incr below $slot_row_count
    }
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc bbox_um {block inst} {
  set box [$inst getBBox]
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
               [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

# Spreads ports evenly over a span of one edge, centred on the layer's tracks.
proc place_edge_pins {names edge from to layer} {
  if {[llength $names] == 0} {
    return
  }
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set die_w [microns $block [$die xMax]]
  set die_h [microns $block [$die yMax]]
  set width [microns $block [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set pitch [expr {($to - $from) / [llength $names]}]
  if {$edge in {west east}} {
    set step $::track_pitch_y
    set size [list $::pin_length $width]
  } else {
    set step $::track_pitch_x
    set size [list $width $::pin_length]
  }
  if {$pitch < 2 * $step} {
    error "edge $edge: [llength $names] pins do not fit between $from and $to um"
  }
  set i 0
  foreach name $names {
    set along [expr {round(($from + ($i + 0.5) * $pitch) / $step) * $step}]
    set inside [expr {0.5 * $::pin_length}]
    switch $edge {
      west  { set location [list $inside $along] }
      east  { set location [list [expr {$die_w - $inside}] $along] }
      south { set location [list $along $inside] }
      north { set location [list $along [expr {$die_h - $inside}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr i
  }
}

set pins [dict create west {} north {} corner {} east {} south {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [port_edge [$bterm getName]]
  if {$edge eq ""} {
    error "port [$bterm getName] has no edge"
  }
  dict lappend pins $edge [$bterm getName]
}

# West: mouth of the channel between sg_a1 and sg_b0
set upper [bbox_um $block [find_macro $block sg_a1]]
set lower [bbox_um $block [find_macro $block sg_b0]]
place_edge_pins [lsort -dictionary [dict get $pins west]] west \
  [expr {[lindex $lower 3] + $macro_halo}] [expr {[lindex $upper 1] - $macro_halo}] \
  $pin_layer_west_east

# East: mouth of the central east channel, between sky1_0 and sky0_1
set upper [bbox_um $block [find_macro $block sky0_1]]
set lower [bbox_um $block [find_macro $block sky1_0]]
place_edge_pins [lsort -dictionary [dict get $pins east]] east \
  [expr {[lindex $lower 3] + $macro_halo}] [expr {[lindex $upper 1] - $macro_halo}] \
  $pin_layer_west_east

# North and south: middle half of the spine
set spine_llx  [expr {$west_x + $macro_w + $macro_halo}]
set spine_urx  [expr {$east_x - $macro_halo}]
set spine_w    [expr {$spine_urx - $spine_llx}]
set span_from  [expr {$spine_llx + 0.25 * $spine_w}]
set span_to    [expr {$spine_urx - 0.25 * $spine_w}]
place_edge_pins [lsort -dictionary [dict get $pins north]] north $span_from $span_to $pin_layer_north_south
set south_pins {scan_en test_mode}
for {set i 0} {$i < [llength $scan_domains]} {incr i} {
  lappend south_pins "$scan_in_port\[$i\]" "$scan_out_port\[$i\]"
}
if {[lsort $south_pins] ne [lsort [dict get $pins south]]} {
  error "south ports differ from the scan ports: [dict get $pins south]"
}
place_edge_pins $south_pins south $span_from $span_to $pin_layer_north_south

# Northeast corner: core_clk over the east column's top channel, core_rst_n
# eight tracks west of it
set clock_x [expr {$core_urx - $macro_halo}]
place_edge_pins {core_rst_n core_clk} north \
  [expr {$clock_x - 8 * $track_pitch_x - 0.5 * 8 * $track_pitch_x}] \
  [expr {$clock_x + 0.5 * 8 * $track_pitch_x}] $pin_layer_north_south

# ------------------------------------------------------------------------------
# Routing layers and checkpoint
# ------------------------------------------------------------------------------
set_routing_layers -signal $min_signal_layer-$max_signal_layer

save_stage floorplan 1
