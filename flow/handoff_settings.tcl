# ------------------------------------------------------------------------------
# handoff_settings.tcl         corners and files of the hand-off views
# ------------------------------------------------------------------------------
# Sourced after settings.tcl by every hand-off script.

set handoff_dir   [setting_from_env HANDOFF_DIR build/handoff]
set handoff_work  $handoff_dir/work

# ------------------------------------------------------------------------------
# Sign-off corners
# ------------------------------------------------------------------------------
# Name of the corner, cell Liberty and bank Liberty of the kit. The extracted
# capacitance is scaled by corner as settings.tcl gives it, and the typical
# corner takes the nominal extraction.
set handoff_corners {
  slow  {slow_1p08V_125C  slow_1p08V_125C}
  typ   {typ_1p20V_25C    typ_1p20V_25C}
  fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}

proc handoff_corner_name {corner} {
  if {![dict exists $::handoff_corners $corner]} {
    error "unknown corner $corner, not one of: [dict keys $::handoff_corners]"
  }
  return [lindex [dict get $::handoff_corners $corner] 0]
}

proc handoff_capacitance {corner} {
  if {[dict exists $::corner_capacitance $corner]} {
    return [dict get $::corner_capacitance $corner]
  }
  return 1
}

proc read_handoff_libraries {corner} {
  set cells [handoff_corner_name $corner]
  set banks [lindex [dict get $::handoff_corners $corner] 1]
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty $::macro_dir/${::macro_master}_$banks.lib
}

proc handoff_spef {corner} {
  return $::handoff_dir/${::design_name}_[handoff_corner_name $corner].spef
}

proc handoff_sdc {mode} {
  return $::handoff_dir/${::design_name}_$mode.sdc
}

# Routed design with the wires of one corner
proc load_handoff_corner {corner} {
  read_handoff_libraries $corner
  read_db $::layout_dir/fill.odb
  read_spef [handoff_spef $corner]
}
