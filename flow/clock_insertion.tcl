# ------------------------------------------------------------------------------
# clock_insertion.tcl          insertion delay of every clock at one corner
# ------------------------------------------------------------------------------
source flow/settings.tcl

set corner   [setting_from_env CLOSURE_CORNER slow]
set spef_dir [setting_from_env CLOSURE_SPEF   build/signoff/cachalote/parasitics]
set out_dir  [setting_from_env CLOSURE_OUT    build/closure]
set stage    [setting_from_env CLOSURE_STAGE  fill]

set corner_names {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
set macro_names {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
set spef $spef_dir/[dict get $corner_names $corner].spef
if {![file exists $spef]} {
  error "clock_insertion.tcl: $spef is missing; run the sign-off first"
}

read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
read_liberty $macro_dir/${macro_master}_[dict get $macro_names $corner].lib
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef

# ------------------------------------------------------------------------------
# Arrivals from each clock pin
# ------------------------------------------------------------------------------
# Late rising arrival at every register and bank clock pin, with the SDC's
# derates, from the clock pin at time 0
file mkdir $out_dir
set report [open $out_dir/clocks_$corner.txt w]
puts $report [format "%-9s %-5s %-8s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
foreach clock {core_clk fe_clk ahb_clk} {
  set arrivals(register) {}
  set arrivals(bank) {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_insertion.tcl: [get_full_name $pin] has no arrival of $clock"
    }
    set kind [expr {[get_property [get_property $pin instance] ref_name] eq $macro_master ? "bank" : "register"}]
    lappend arrivals($kind) $arrival
  }
  foreach kind {register bank} {
    set times $arrivals($kind)
    if {![llength $times]} {
      continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-9s %-5s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind \
      [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}
close $report
puts [exec cat $out_dir/clocks_$corner.txt]
