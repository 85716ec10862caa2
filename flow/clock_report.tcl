# ------------------------------------------------------------------------------
# clock_report.tcl             insertion delay and skew of core_clk
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/trace.tcl

set stage          [setting_from_env CLOCK_STAGE fill]
set latency_limit  [setting_from_env CLOCK_LATENCY_LIMIT 3.0]
set skew_limit     [setting_from_env CLOCK_SKEW_LIMIT 0.6]

read_libraries
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
load_timing

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A routed database is extracted; a placed one gets the placement estimate.
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Every register and bank clock pin on the rising edge of the clock. Both
# figures use the late arrival at each pin, so the derate adds to the delay
# but not to the skew.
set failures 0
set sinks [all_registers -rise_clock $clock_port -edge_triggered -clock_pins]
set banks 0
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL  [get_full_name $pin] has no arrival of $clock_port"
    incr failures
    continue
  }
  set inst [get_property $pin instance]
  if {[get_property $inst ref_name] eq $macro_master} {
    set kind bank
    incr banks
  } elseif {[behind_gate [sta::sta_to_db_inst $inst]]} {
    set kind gated
  } else {
    set kind register
  }
  lappend arrivals [list $arrival $kind [get_full_name $pin]]
}

set bank_count [llength [concat $west_column $east_column]]
if {$banks != $bank_count} {
  puts "FAIL  $banks of the $bank_count bank clock pins are clocked by $clock_port"
  incr failures
}
if {[llength $arrivals] == 0} {
  puts "FAIL  $clock_port reaches no sink"
  exit 1
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0]   earliest earliest_kind earliest_pin
lassign [lindex $arrivals end] latest   latest_kind   latest_pin
set skew [expr {$latest - $earliest}]

puts [format "%s on %s.odb, slow corner, %s" $clock_port $stage $parasitics]
puts [format "  %-9s %6s %9s %9s" sinks count "min (ns)" "max (ns)"]
foreach kind {register gated bank} {
  set times [lmap item $arrivals {if {[lindex $item 1] ne $kind} continue; lindex $item 0}]
  if {[llength $times] == 0} {
    continue
  }
  puts [format "  %-9s %6d %9.3f %9.3f" $kind [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach {label items} [list earliest [lrange $arrivals 0 4] latest [lreverse [lrange $arrivals end-4 end]]] {
  foreach item $items {
    lassign $item time kind pin
    puts [format "  %-9s %s at %.3f ns (%s)" $label $pin $time $kind]
  }
}

if {$latest <= $latency_limit} {
  puts [format "ok    insertion delay %.3f ns is at most %.3f ns" $latest $latency_limit]
} else {
  puts [format "FAIL  insertion delay %.3f ns is over %.3f ns" $latest $latency_limit]
  incr failures
}
if {$skew <= $skew_limit} {
  puts [format "ok    skew %.3f ns is within %.3f ns" $skew $skew_limit]
} else {
  puts [format "FAIL  skew %.3f ns is over %.3f ns" $skew $skew_limit]
  incr failures
}

# ------------------------------------------------------------------------------
# Bank clock lead
# ------------------------------------------------------------------------------
# Each bank's clock pin against the mean arrival of its own read capture
# flops; the read path gains what the bank leads by
set lead_least [setting_from_env CLOCK_BANK_LEAD_LEAST 0.1]
foreach pin $sinks {
  set inst [get_property $pin instance]
  if {[get_property $inst ref_name] ne $macro_master} {
    continue
  }
  set bank [lindex [split [get_full_name $inst] .] 0]
  set captures [get_pins -quiet -of_objects [get_cells -quiet $bank.rdata*] -filter "name == CLK"]
  if {[llength $captures] == 0} {
    puts "FAIL  bank $bank has no read capture flops"
    incr failures
    continue
  }
  set sum 0.0
  foreach capture $captures {
    set sum [expr {$sum + [get_property $capture arrival_max_rise]}]
  }
  set lead [expr {$sum / [llength $captures] - [get_property $pin arrival_max_rise]}]
  if {$lead >= $lead_least} {
    puts [format "ok    bank %s leads its %d capture flops by %.3f ns, at least %.3f ns" \
      $bank [llength $captures] $lead $lead_least]
  } else {
    puts [format "FAIL  bank %s leads its %d capture flops by %.3f ns, under %.3f ns" \
      $bank [llength $captures] $lead $lead_least]
    incr failures
  }
}

if {$failures > 0} {
  puts "$failures clock checks failed"
  exit 1
}
