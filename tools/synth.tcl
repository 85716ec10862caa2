# ------------------------------------------------------------------------------
# synth.tcl                 gatesyn synthesis of the cachalote level
# ------------------------------------------------------------------------------
# gatesyn tools/synth.tcl out=DIR top=NAME sdc=FILE macros=DIR threads=N
#                         resets=A,B,.. RTL..

foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set setting($key) $value
    } else {
        lappend rtl_files $word
    }
}
foreach key {out top sdc macros threads resets} {
    if {![info exists setting($key)]} {
        error "synth.tcl: $key=... is missing"
    }
}
if {![info exists rtl_files]} {
    error "synth.tcl: no RTL files"
}
set out $setting(out)
set top $setting(top)
file mkdir $out

set_thread_count $setting(threads)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------
# The flow platform's views, which the layout and sign-off read too
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The cells come first, since the first library sets the units. Macros come
# from the project's macro set alone, so a withdrawn shape fails at link.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $setting(macros)/*_slow_1p08V_125C.lib]] {
    read_liberty $lib
}

# Wires come from the technology, so no wire-load model is used
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $setting(macros)/*.lef]] {
    read_lef -library $lef
}

# The kit's flow bars its clock gates, the bus keeper and the double-strength
# reset flop. A clock gate that the RTL instantiates stays all the same.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top -ignore_assertions $rtl_files
set_reset_inputs [split $setting(resets) ,]

# Units stay as modules for the cell count, and logic is optimised across them
set_keep_hierarchy -all -across

# Every register of the RTL keeps its name and stored value, so that sign-off's
# register-by-register comparison with the RTL can follow the netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The RTL instantiates its own clock gates
set_clock_gating -off

read_sdc -read_dir /opt/signoff $setting(sdc)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $out/stages

# ------------------------------------------------------------------------------
# Netlists and reports
# ------------------------------------------------------------------------------
write_netlist -flat -paths $out/$top.v
write_netlist $out/$top.hier.v

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 4 > $out/paths.rpt
report_check_types -violators > $out/design_rules.rpt
report_cell_usage > $out/cells_by_module.rpt
report_self_check > $out/self_check.rpt
write_register_record -flat $out/registers.tsv

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
# Each cell counts for the module that holds it. Variants that the build made
# of one module (name$1, name__hash, name__hash$1) count as that module.
proc unit_of {module} {
    regsub {\$[0-9]+$} $module {} unit
    regsub {__[0-9a-f]+$} $unit {} unit
    return $unit
}

set channel [open $out/$top.hier.v]
set module ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+\\?(\S+?)\s*\(} $line -> module]} {
        set children($module) {}
        set leaves($module) {}
    } elseif {[regexp {^\s*endmodule} $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^\s*\\?([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\($} $line -> kind name]} {
        lappend leaves($module) $kind
    }
}
close $channel

# Leaves that are modules of the file are children, the rest are cells
foreach module [array names leaves] {
    set cells {}
    foreach kind $leaves($module) {
        if {[info exists leaves($kind)]} {
            lappend children($module) $kind
        } else {
            lappend cells $kind
        }
    }
    set leaves($module) $cells
}

proc count_instances {module copies} {
    global children instances
    if {![info exists instances($module)]} {
        set instances($module) 0
    }
    incr instances($module) $copies
    foreach child $children($module) {
        count_instances $child $copies
    }
}
count_instances $top 1

foreach module [array names instances] {
    set unit [unit_of $module]
    foreach key {copies cells registers macros} {
        if {![info exists total($unit,$key)]} {
            set total($unit,$key) 0
        }
    }
    set copies $instances($module)
    set total($unit,area) [expr {[info exists total($unit,area)] ? $total($unit,area) : 0.0}]
    incr total($unit,copies) $copies
    foreach kind $leaves($module) {
        set master [get_lib_cells $kind]
        incr total($unit,cells) $copies
        if {[string match RM_IHPSG13_* $kind]} {
            incr total($unit,macros) $copies
        } elseif {[regexp {^sg13g2_(s?df|dl[hl][qr])} $kind]} {
            incr total($unit,registers) $copies
        }
        if {[llength $master]} {
            set total($unit,area) [expr {$total($unit,area) + $copies * [get_property $master area]}]
        }
    }
    lappend units $unit
}

set channel [open $out/cells_by_unit.rpt w]
puts $channel [format "%-16s %6s %8s %9s %6s %12s" unit copies cells registers macros area_um2]
set sum(cells) 0
set sum(registers) 0
set sum(macros) 0
set sum(area) 0.0
foreach unit [lsort -unique $units] {
    puts $channel [format "%-16s %6d %8d %9d %6d %12.1f" $unit $total($unit,copies) \
        $total($unit,cells) $total($unit,registers) $total($unit,macros) $total($unit,area)]
    foreach key {cells registers macros area} {
        set sum($key) [expr {$sum($key) + $total($unit,$key)}]
    }
}
puts $channel [format "%-16s %6s %8d %9d %6d %12.1f" total - $sum(cells) $sum(registers) $sum(macros) $sum(area)]
close $channel
