# ------------------------------------------------------------------------------
# handoff_check.tcl            port slacks of the block through one view
# ------------------------------------------------------------------------------
# HANDOFF_VIEW is top (the stand-in top on the block's LEF and Liberty and the
# standalone SDC), flat (the extracted routed block with the standalone SDC)
# or project (the same with the layout's SDC). HANDOFF_MODE and
# HANDOFF_CORNER name the mode and corner, HANDOFF_VIEWS the folder of the
# views, HANDOFF_CHECK_DIR the folder of the results.
source flow/settings.tcl
source flow/handoff_settings.tcl

set view      $::env(HANDOFF_VIEW)
set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set views     [setting_from_env HANDOFF_VIEWS $handoff_dir]
set check_dir [setting_from_env HANDOFF_CHECK_DIR build/handoff-check]
set name      [handoff_corner_name $corner]

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------
# One line for each port and check: port, in or out, max or min, slack in ns.
# A port without a timed path of that kind gets no line.
proc write_port_slacks {file} {
  set channel [open $file w]
  foreach {direction ports from} [list in [all_inputs] -from out [all_outputs] -to] {
    foreach port $ports {
      foreach delay {max min} {
        set ends [find_timing_paths $from $port -path_delay $delay]
        if {[llength $ends]} {
          set slack [get_property [lindex $ends 0] slack]
          puts $channel [format "%s %s %s %.4f" [get_full_name $port] $direction $delay $slack]
        }
      }
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {$view eq "top"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $views/$design_name.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_$name.lib
  read_liberty $views/${design_name}_$name.lib
  read_verilog $check_dir/${design_name}_top.v
  link_design ${design_name}_top
} elseif {$view in {flat project}} {
  read_handoff_libraries $corner
  read_db $layout_dir/fill.odb
  read_spef [handoff_spef $corner]
} else {
  error "unknown view $view"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The project's SDC sets the drivers and loads of the specification itself.
# The standalone SDC leaves them to the chip, so they are set here alike on
# the flat block and on the top's ports, which carry the block's port names.
if {$view eq "project"} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $func_sdc
} else {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
  set_load 0.020 [all_outputs]
  read_sdc $views/${design_name}_$mode.sdc
}

file mkdir $check_dir
write_port_slacks $check_dir/slacks_${view}_${mode}_$corner.txt
