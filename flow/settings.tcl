# ------------------------------------------------------------------------------
# settings.tcl                 layout settings shared by every stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_name   cachalote

# Outline of the build: the released block, or a derivative whose outline
# settings stand in flow/outline_NAME.tcl, read last
set outline_name  [setting_from_env LAYOUT_OUTLINE released]
set platform_dir  [setting_from_env PLATFORM_DIR [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set layout_dir    [setting_from_env LAYOUT_DIR build/pnr]
set netlist_file  [setting_from_env NETLIST     build/synth/cachalote.v]
set macro_dir     [setting_from_env MACRO_DIR   build/macros]
set func_sdc      [setting_from_env FUNC_SDC    constraints/cachalote.sdc]

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set slow_lib      $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib      $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set target_utilization     0.53
set aspect_ratio           1.5
set row_site               CoreSite

# Cell area in um2 of the netlist at RTL freeze, which sets the frozen outline
# of 2,551.50 x 1,701.00 um. A later netlist keeps that outline.
set frozen_cell_area       747070.128

# Core inset of 21 vertical track pitches (0.48) and three rows (27 horizontal
# track pitches of 0.42), so the core corner lies on the row and track grids.
set core_inset_x           10.08
set core_inset_y           11.34
set track_pitch_x          0.48
set track_pitch_y          0.42

set macro_master           RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo             20.0
set channel_min            100.0
set west_column            {sg_a0 sg_a1 sg_b0 sg_b1 sky2_0}
set east_column            {sky0_0 sky0_1 sky1_0 sky1_1 sky2_1}
set west_orientation       R0
set east_orientation       MX

# ------------------------------------------------------------------------------
# Pins and routing layers
# ------------------------------------------------------------------------------
set pin_layer_west_east    Metal3
set pin_layer_north_south  Metal4
set pin_length             1.0
set min_signal_layer       Metal2
set max_signal_layer       Metal5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Chains 0 to 5 shift in core_clk, chain 6 in fe_clk and chain 7 in ahb_clk.
set scan_domains           {core_clk core_clk core_clk core_clk core_clk core_clk fe_clk ahb_clk}
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out
set test_mode_port         test_mode
set scan_out_gate          sg13g2_and2_1
set scan_out_buffer        sg13g2_buf_1
set scan_cell_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
# Synchronizer instances come from the hierarchical netlist beside the flat one
set hier_netlist_file      [file rootname $netlist_file].hier.v

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density          0.60
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Read capture flops stand in this many rows under each bank's pins
set capture_rows           2

# Soft blockage over each channel, reaching this far into the spine (um)
set mouth_depth_spine      40.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Kinds and counts of one group; its tie cells are added at most
# spare_tie_fanout inputs each, for the kit's fanout limit of 8
set spare_group {
  sg13g2_sdfrbpq_1      1
  sg13g2_mux2_1         1
  sg13g2_nand2_1        2
  sg13g2_nor2_1         1
  sg13g2_inv_1          1
  sg13g2_a21oi_1        1
  sg13g2_o21ai_1        1
  sg13g2_buf_2          1
  sg13g2_dlygate4sd3_1  1
}
set spare_tie_cell         sg13g2_tielo
set spare_tie_fanout       8
set spare_prefix           spare_

# Every register within spare_reach um of each cell of a group; centres are
# chosen for spare_centre_reach, leaving room for the spread of the cells.
# At 125 um one register of the layout with the memory test ended 151.1 um
# from its group's farthest cell (run r23), where legalization spread the
# group further in the denser spine.
set spare_reach            150.0
set spare_centre_reach     120.0
set spare_candidate_step   15.0
set spare_edge_reach       100.0
set spare_edge_ports       {west evt_* north h* east trg_* south scan_*}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Trunk from the clock pin to the tap at the spine's centre, buffered every
# trunk_step um, on Metal4 and Metal5 at double width and spacing
set clock_port             core_clk
set clock_layers           Metal4-Metal5
set trunk_buffer           sg13g2_buf_16
set trunk_step             1100.0

# The kit's fanout limit of 8 holds on clock nets too. With tree buffers
# at most 250 um apart, a tree from the pin reached 2.9 ns of insertion delay.
set cts_cluster_size       8
set cts_buffer_distance    500.0
set cts_max_skew           0.3
set cts_max_slew           0.3
set cts_buffers            {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer        sg13g2_buf_16

# Stage that delays an early tree, its delay in ns before it is measured, the
# sizes tried for it, and the most stages ahead of one tree
set gate_buffer            sg13g2_buf_4
set gate_buffer_delay      0.1
set balance_buffers        {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set balance_stages         32

# A group gets another stage while it is early by more than this share of
# its last stage's delay
set balance_share          0.5

# Each bank's clock pin is balanced this far ahead of the latest register
# group, for the read path at 130 MHz (useful skew)
set bank_clock_lead        0.3

# Repair margins. The banks' input hold at the slow corner is 1.05 ns, above
# a flop's clock-to-output, so every bank input gets hold cells. The repair
# leaves a path alone once it has the setup margin: at 0.1 ns the test pipe's
# adders stayed 0.4 to 0.5 ns short of the banks' read path, which binds.
set setup_margin           0.4
set hold_margin            0.1

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set layer_adjustments      {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Capacitance of the extracted wires at each corner against the nominal
# extraction, as sign-off takes it
set corner_capacitance     {slow 1.12 fast 0.88}

set antenna_diode          sg13g2_antennanp
set antenna_margin         10
set route_threads          4
set route_time_limit       5400

# Decap cells break the kit's rule M1.b, so the rows get plain fill alone
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Global-route estimates put too much wire on the last stretch into the bank
# inputs, whose hold binds, and sign-off times the fast corner with 12% less
# capacitance than the nominal extraction. Bank inputs repaired to the hold
# margin on global routes kept 0.01 ns or less at sign-off, so the routed block
# is timed again on its extracted wires and repaired to the hold margin above.
# Setup is repaired there below this margin only.
set eco_setup_margin       0.1

# The ECO stage's hold repair aims this far past its margin, because the
# detailed routing of the new cells moved the worst hold end by up to 4 ps
# when the repair mended only the ends under the margin
set eco_hold_allowance     0.02

# ------------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------------
proc read_libraries {} {
  read_liberty $::slow_lib
  read_liberty $::macro_dir/${::macro_master}_slow_1p08V_125C.lib
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# both, in func, shift and capture mode. Each mode reads the one SDC.
proc read_corner_libraries {} {
  foreach corner {slow fast} {
    read_liberty [set ::${corner}_lib]
    read_liberty [corner_macro_lib $corner]
  }
}

proc corner_macro_lib {corner} {
  set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  return $::macro_dir/${::macro_master}_$name.lib
}

proc read_modes {} {
  unset -nocomplain ::env(SIGNOFF_MODE)
  read_sdc -mode func $::func_sdc
  foreach mode {shift capture} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::func_sdc
  }
  unset ::env(SIGNOFF_MODE)
}

set scenes {
  slow          func     slow
  fast          func     fast
  shift_slow    shift    slow
  shift_fast    shift    fast
  capture_slow  capture  slow
  capture_fast  capture  fast
}

proc load_scenes {} {
  read_modes
  foreach {scene mode corner} $::scenes {
    define_scene $scene -mode $mode -liberty [list [set ::${corner}_lib] [corner_macro_lib $corner]]
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_layers
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::macro_dir/$::macro_master.lef
}

proc load_stage {stage} {
  read_libraries
  read_db $::layout_dir/$stage.odb
}

proc load_timing {} {
  read_sdc $::func_sdc
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_layers
}

# Sign-off extracts the routed wires once and scales their capacitance by
# corner. The flow's extraction is scaled alike, and each scene gets the
# wires of its corner.
proc read_corner_parasitics {stage} {
  extract_parasitics -ext_model_file $::rcx_rules
  set nominal $::layout_dir/$stage.spef
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach {corner scale} $::corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "$nominal has no capacitance unit of 1 PF to scale"
    }
    set file $::layout_dir/${stage}_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel $scaled
    close $channel
    foreach {scene mode scene_corner} $::scenes {
      if {$scene_corner eq $corner} {
        read_spef -corner $scene $file
      }
    }
    file delete $file
  }
}

proc report_stage_timing {stage} {
  file mkdir $::layout_dir/reports
  set file $::layout_dir/reports/$stage.timing.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -format summary >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts [exec head -4 $file]
}

# Setup at the slow corner and hold at each corner of both modes, by path group
proc report_corner_timing {stage} {
  file mkdir $::layout_dir/reports
  set file $::layout_dir/reports/$stage.corners.rpt
  set checks {slow max slow min fast min shift_slow min shift_fast min capture_slow max capture_slow min
              capture_fast min}
  close [open $file w]
  foreach {scene delay} $checks {
    set channel [open $file a]
    puts $channel "$scene $delay"
    close $channel
    report_checks -path_delay $delay -scenes $scene -format slack_only >> $file
  }
  report_tns -max >> $file
  report_tns -min >> $file
  foreach {scene delay} $checks {
    report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format summary >> $file
  }
  puts [exec head -60 $file]
}

proc save_stage {stage {with_def 0}} {
  file mkdir $::layout_dir
  write_db $::layout_dir/$stage.odb
  if {$with_def} {
    write_def $::layout_dir/$stage.def
  }
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Macro of a bank, by master and by a path level named as the bank
proc find_macro {block bank} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    set levels [split [plain_name [$inst getName]] "./"]
    if {[lindex $levels end] eq "u_macro" && [lsearch -exact $levels $bank] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] macros of bank $bank"
  }
  return [lindex $found 0]
}

# Channel that a bank's pins face, {llx lly urx ury} in um, between the bank's
# pin edge and the next bank of its column or the core edge
proc bank_channel {block bank} {
  set core  [$block getCoreArea]
  set macro [find_macro $block $bank]
  set box   [$macro getBBox]
  set west  [expr {$bank in $::west_column}]
  set column [expr {$west ? $::west_column : $::east_column}]
  set facing [expr {$west ? [$core yMin] : [$core yMax]}]
  foreach other $column {
    set other_box [[find_macro $block $other] getBBox]
    if {$west && [$other_box yMax] <= [$box yMin]} {
      set facing [expr {max($facing, [$other_box yMax])}]
    } elseif {!$west && [$other_box yMin] >= [$box yMax]} {
      set facing [expr {min($facing, [$other_box yMin])}]
    }
  }
  if {$west} {
    set channel [list [$core xMin] $facing [$box xMax] [$box yMin]]
  } else {
    set channel [list [$box xMin] [$box yMax] [$core xMax] $facing]
  }
  return [lmap value $channel {microns $block $value}]
}

# Edge group of a port: the floorplan places it and the check holds it there
proc port_edge {name} {
  if {[regexp {^evt_} $name] || $name in {fe_clk fe_rst_n}} {
    return west
  } elseif {[regexp {^h} $name] || $name in {ahb_clk ahb_rst_n}} {
    return north
  } elseif {$name in {core_clk core_rst_n}} {
    return corner
  } elseif {[regexp {^trg_} $name]} {
    return east
  } elseif {[regexp {^scan_} $name] || $name eq "test_mode"} {
    return south
  }
  return ""
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc dbu {block value} {
  return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc is_spare {inst} {
  return [string match "${::spare_prefix}*" [$inst getName]]
}

# ------------------------------------------------------------------------------
# Derivative
# ------------------------------------------------------------------------------
# A fixed outline (die width, and bank slots in rows from south to north) in
# place of the frozen 3:2 outline
set outline_width          ""
set slot_rows              {}
if {$outline_name ne "released"} {
  source flow/outline_$outline_name.tcl
}
