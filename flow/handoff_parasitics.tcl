# ------------------------------------------------------------------------------
# handoff_parasitics.tcl       extracted wires of the routed block by corner
# ------------------------------------------------------------------------------
# Runs in OpenROAD on the routed DEF. The router's own extraction gave about a
# quarter of the resistance that sign-off extracts (evt_valid 21.9 ohm against
# 94.2), so the views take the wires from OpenROAD's extraction with the same
# rules, as sign-off does.
source flow/settings.tcl
source flow/handoff_settings.tcl

read_physical_libraries
read_libraries
read_def $layout_dir/final.def

file mkdir $handoff_work
set channel [open $handoff_work/ports.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $channel "[get_full_name $port] [get_property $port direction]"
}
close $channel

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
set nominal $handoff_work/nominal.spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $nominal

# ------------------------------------------------------------------------------
# One file for each corner
# ------------------------------------------------------------------------------
# Sign-off scales the capacitance of one extraction by corner and keeps the
# resistance, so only the capacitance unit of the header changes. The date is
# left out, so that the files repeat.
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal

if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
  error "the extraction has no date line"
}
foreach corner [dict keys $handoff_corners] {
  set scale [handoff_capacitance $corner]
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "the extraction has no capacitance unit of 1 PF to scale"
  }
  set channel [open [handoff_spef $corner] w]
  puts -nonewline $channel $scaled
  close $channel
  puts "wrote [handoff_spef $corner], capacitance times $scale"
}
