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

# The grade that the constraints were read at
if {$mode eq "func"} {
  puts $summary [format "core_clk period %.3f ns (grade %s)" \
    [get_property [get_clocks core_clk] period] [setting_from_env CACHALOTE_GRADE 130]]
  puts $summary ""
}

# Register to register by the unit of the capturing register
set units {u_evt_fifo u_shadow_acc u_frame_ctrl u_mask_ring u_corr_ctrl u_test_pipe
           u_peak_find u_trg_out u_regfile u_reg_bridge u_ahb_slave}
foreach unit $units {
  set unit_flops [get_cells -quiet -filter "ref_name != $macro_master" $unit.*]
  set unit_flops [get_cells -quiet -filter "is_sequential == 1" $unit_flops]
  if {[llength $unit_flops]} {
    lappend groups $unit [list -from $flops -to $unit_flops]
  }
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
# Setup endpoints under 0 and under 0.1 ns, by class
# ------------------------------------------------------------------------------
# A path's class: bank read (from a bank's output), bank input (into a bank),
# gate enable (into a clock gate), trigger port (from trg_ready or to a trg_
# output), other ports, else register to register by the capturing unit
proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string match *u_macro/A_DOUT* $start]} { return bank_read }
  if {[string match *u_macro/* $end]} { return bank_input }
  set end_pin [get_property $path endpoint]
  if {[get_property $end_pin is_port] == 0 &&
      [string match sg13g2_*lgcp_* [get_property [get_property $end_pin instance] ref_name]]} {
    return gate_enable
  }
  if {[string match trg_* $start] || [string match trg_* $end]} { return trigger_port }
  if {[string first / $start] < 0 || [string first / $end] < 0} { return other_port }
  return [lindex [split $end .] 0]
}

puts $summary ""
puts $summary "setup endpoints by class: under 0 ns, under 0.1 ns, worst slack"
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0.1]
set count_under {}
set count_near {}
set worst_of {}
foreach path $near {
  set class [path_class $path]
  set slack [get_property $path slack]
  dict incr count_near $class
  if {$slack < 0} {
    dict incr count_under $class
  }
  if {![dict exists $worst_of $class] || $slack < [dict get $worst_of $class]} {
    dict set worst_of $class $slack
  }
}
foreach class [lsort [dict keys $count_near]] {
  set under [expr {[dict exists $count_under $class] ? [dict get $count_under $class] : 0}]
  puts $summary [format "  %-14s %6d %6d %8.3f" $class $under [dict get $count_near $class] \
    [dict get $worst_of $class]]
}
puts $summary [format "  %-14s %6d %6d" total [tcl::mathop::+ 0 {*}[dict values $count_under]] \
  [llength $near]]

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------
# The setup slack of each stage-to-stage link is the time that a metastable
# stage has to resolve beyond a normal clock-to-output, with uncertainty and
# derates taken off. Each synchronizer gives its first link and the sum over
# its links.
if {$mode eq "func"} {
  puts $summary ""
  puts $summary "synchronizers: clock, stages, first link slack, sum over links"
  set sync_stages {}
  foreach cell [get_cells -quiet -filter "is_sequential == 1" *stage*] {
    if {[regexp {^(.*\.)stage\[([0-9]+)\]} [get_full_name $cell] -> sync_name index]} {
      dict set sync_stages $sync_name $index $cell
    }
  }
  foreach sync_name [lsort [dict keys $sync_stages]] {
    set stages [dict size [dict get $sync_stages $sync_name]]
    set first [dict get $sync_stages $sync_name 0]
    set clock [get_full_name [get_property [get_pins -of_objects $first -filter "name == CLK"] clocks]]
    set links {}
    for {set index 0} {$index < $stages - 1} {incr index} {
      set path [find_timing_paths -from [dict get $sync_stages $sync_name $index] \
        -to [dict get $sync_stages $sync_name [expr {$index + 1}]] -path_delay max]
      lappend links [get_property $path slack]
    }
    puts $summary [format "  %-40s %-8s %d %7.3f %7.3f" [string trimright $sync_name .] $clock $stages \
      [lindex $links 0] [tcl::mathop::+ {*}$links]]
  }
}

# ------------------------------------------------------------------------------
# Ten worst setup endpoints, with their class
# ------------------------------------------------------------------------------
puts $summary ""
puts $summary "ten worst setup endpoints: slack, class, startpoint, endpoint"
set worst [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange [lsort -command compare_slack $worst] 0 9] {
  puts $summary [format "  %7.3f  %-14s %-40s %s" [get_property $path slack] [path_class $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
puts [exec cat $prefix.summary]
