# ------------------------------------------------------------------------------
# closure_paths.tcl            worst paths of one mode and corner, routed
# ------------------------------------------------------------------------------
source flow/settings.tcl

set mode       [setting_from_env CLOSURE_MODE   func]
set corner     [setting_from_env CLOSURE_CORNER slow]
set spef_dir   [setting_from_env CLOSURE_SPEF   build/signoff/cachalote/parasitics]
set out_dir    [setting_from_env CLOSURE_OUT    build/closure]
set stage      [setting_from_env CLOSURE_STAGE  fill]

# Sign-off's extraction of the same routed block, one corner per session
set spef [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set spef $spef_dir/$spef.spef
if {![file exists $spef]} {
  error "closure_paths.tcl: $spef is missing; run the sign-off first"
}

read_liberty [set ${corner}_lib]
read_liberty [corner_macro_lib $corner]
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
if {$mode ne "func"} {
  set ::env(SIGNOFF_MODE) $mode
}
read_sdc $func_sdc
read_spef $spef

file mkdir $out_dir
set prefix $out_dir/${mode}_$corner
set summary [open $prefix.summary w]

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------
set banks [get_cells -filter "ref_name == $macro_master" *]
set flops [get_cells -filter "ref_name != $macro_master" [all_registers -edge_triggered]]
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *]
set groups [list \
  worst    {} \
  evt_in   [list -from [get_ports {evt_data[*] evt_valid}]] \
  evt_out  [list -to [get_ports evt_ready]] \
  ahb_in   [list -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]] \
  ahb_out  [list -to [get_ports {hreadyout hrdata[*] hresp}]] \
  trg_in   [list -from [get_ports trg_ready]] \
  trg_out  [list -to [get_ports {trg_data[*] trg_valid trg_last}]] \
  bank_in  [list -to $banks] \
  bank_out [list -from $banks] \
  logic    [list -from $flops -to [get_clocks core_clk]] \
  gate_en  [list -to [get_pins -of_objects $gates -filter "direction == input"]]]
if {$mode in {shift capture}} {
  lappend groups scan_in [list -from [get_ports scan_in*]] scan_out [list -to [get_ports scan_out*]]
}

# The fall and rise of scan_en at the scan enable pins and at the gates'
# test enables
if {$mode eq "capture"} {
  set scan_enables [get_pins -of_objects $flops -filter "lib_pin_name == SCE"]
  set test_enables [get_pins -of_objects $gates -filter "lib_pin_name == SCE"]
  lappend groups scan_en_se [list -from [get_ports scan_en] -to $scan_enables] \
    scan_en_te [list -from [get_ports scan_en] -to $test_enables]
}

proc compare_slack {a b} {
  return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

puts $summary [format "%-9s %-5s %7s  %-40s %s" group check slack startpoint endpoint]
foreach {name arguments} $groups {
  foreach {check delay} {setup max hold min} {
    # One path for each group; the worst of them stands for the set
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      puts $summary [format "%-9s %-5s %7s  no path" $name $check -]
      continue
    }
    set path [lindex [lsort -command compare_slack $paths] 0]
    puts $summary [format "%-9s %-5s %7.3f  %-40s %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks {*}$arguments -path_delay $delay -fields {slew cap} -digits 3 \
      > $prefix.$name.$check.rpt
  }
}

# ------------------------------------------------------------------------------
# Setup of the main clock by endpoint
# ------------------------------------------------------------------------------
puts $summary ""
puts $summary "core_clk setup, worst endpoints"
close $summary
report_checks -path_delay max -to [get_clocks core_clk] -group_path_count 12 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format summary >> $prefix.summary
puts [exec cat $prefix.summary]
