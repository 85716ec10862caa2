# ------------------------------------------------------------------------------
# cachalote.sdc             timing constraints, modes func, shift and capture
# ------------------------------------------------------------------------------
# The sign-off run names the mode in SIGNOFF_MODE; every other reader gets func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "cachalote.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# The block is sold in two grades of one layout. CACHALOTE_GRADE names the
# grade, as a Tcl or environment variable; the flow closes the fast grade and
# sign-off times the base grade on the same layout. Only the functional core
# period follows the grade: ports keep their absolute budgets, and the setup
# uncertainty stays at the specification's 0.261 ns (3% of 8.695 ns), which
# is 3.4% of 7.692 ns, 30 ps more than 3% at the fast grade.
set grade 130
if {[info exists ::CACHALOTE_GRADE] && $::CACHALOTE_GRADE ne ""} {
    set grade $::CACHALOTE_GRADE
} elseif {[info exists ::env(CACHALOTE_GRADE)] && $::env(CACHALOTE_GRADE) ne ""} {
    set grade $::env(CACHALOTE_GRADE)
}
set core_period_of_grade {130 7.692 115 8.695}
if {![dict exists $core_period_of_grade $grade]} {
    error "cachalote.sdc: unknown speed grade $grade"
}
set core_period [dict get $core_period_of_grade $grade]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
#                    period        setup   hold
set clock_table [subst {
    func    core_clk  $core_period  0.261   0.05
    func    ahb_clk   20.0     0.6     0.05
    func    fe_clk    25.0     0.75    0.05
    shift   core_clk  40.0     1.2     0.05
    shift   ahb_clk   40.0     1.2     0.05
    shift   fe_clk    40.0     1.2     0.05
    capture core_clk  40.0     1.2     0.05
    capture ahb_clk   40.0     1.2     0.05
    capture fe_clk    40.0     1.2     0.05
}]
foreach {row_mode name period setup hold} $clock_table {
    if {$row_mode ne $mode} {
        continue
    }
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold $hold [get_clocks $name]
    set period_of($name) $period
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: scan muxes pass the functional data, and every reset
# reaches its registers through its own synchronizer.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: every scan flop loads from its chain, clock gates are open, and
# the raw reset pins bypass the synchronizers.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]

    # The tester holds every reset inactive while it shifts, and test_mode
    # routes the pins straight to the registers
    set_case_analysis 1 [get_ports {core_rst_n fe_rst_n ahb_rst_n}]
}

# Capture mode: one clock pulses with scan_en low, so every scan flop and
# clock gate takes its functional input. scan_en is timed as an input.
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports {core_rst_n fe_rst_n ahb_rst_n}]
}

# ------------------------------------------------------------------------------
# Drivers, loads and design rules
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Event stream, fe_clk, west edge
# ------------------------------------------------------------------------------
set outside [at_mean_arrival fe_clk]
set evt_inputs [get_ports {evt_data[*] evt_valid}]
set evt_outputs [get_ports evt_ready]

set_input_delay {*}$outside -max 11.0 $evt_inputs
set_input_delay {*}$outside -min 0.0 $evt_inputs
set_output_delay {*}$outside -max 10.0 $evt_outputs
set_output_delay {*}$outside -min 0.0 $evt_outputs

# ------------------------------------------------------------------------------
# AHB-Lite slave, ahb_clk, north edge
# ------------------------------------------------------------------------------
set outside [at_mean_arrival ahb_clk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]

set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 9.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# The fabric releases ahb_rst_n from a register of its own on ahb_clk, so its
# release is timed as recovery and removal with the AHB input budget
if {$mode eq "func"} {
    set_input_delay {*}$outside -max 10.0 [get_ports ahb_rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports ahb_rst_n]
}

# ------------------------------------------------------------------------------
# Trigger stream, core_clk, east edge
# ------------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set trg_inputs [get_ports trg_ready]
set trg_outputs [get_ports {trg_data[*] trg_valid trg_last}]

set_input_delay {*}$outside -max 3.9 $trg_inputs
set_input_delay {*}$outside -min 0.0 $trg_inputs
set_output_delay {*}$outside -max 4.3 $trg_outputs
set_output_delay {*}$outside -min 0.0 $trg_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# core_rst_n and fe_rst_n assert at any time and are released through rst_sync.
# Each is bounded to one core period, the shortest destination period, so an
# assertion reaches every synchronizer it clears within a cycle.
if {$mode eq "func"} {
    set async_resets [get_ports {core_rst_n fe_rst_n}]
    set_max_delay -ignore_clock_latency $period_of(core_clk) -from $async_resets

    # Hold has no meaning on an asynchronous input, and the bound above stays
    set_false_path -hold -from $async_resets
}

# ------------------------------------------------------------------------------
# Crossings between core_clk, fe_clk and ahb_clk (func)
# ------------------------------------------------------------------------------
# The three clocks are asynchronous in func. Every crossing lands in a
# synchronizer or is held data qualified by one, and is bounded to one core
# period, the shorter clock of every pair. A Gray pointer's bits then skew by
# less than one period of either clock, and held data settles before the
# synchronized toggle that qualifies it. In shift and capture the tester
# drives the three clocks in phase, so the paths between them are timed as
# synchronous. A capture pulses one clock alone, for which that is the safe
# side: a crossing's launch is then still since the last shift edge.
if {$mode eq "func"} {
    foreach {launch capture} {
        fe_clk   core_clk
        core_clk fe_clk
        ahb_clk  core_clk
        core_clk ahb_clk
    } {
        # Crossing bound, in place of the period of the unrelated clocks
        set_max_delay -ignore_clock_latency $period_of(core_clk) \
            -from [get_clocks $launch] -to [get_clocks $capture]

        # Hold across asynchronous clocks has no meaning; the bound stays
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 5 run on core_clk, chain 6 on fe_clk and chain 7 on ahb_clk.
# The tester takes a quarter of the 40 ns shift period on each side.
set chain_clocks {
    core_clk 0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5
    fe_clk   6
    ahb_clk  7
}

if {$mode in {shift capture}} {
    foreach {name index} $chain_clocks {
        set outside [at_mean_arrival $name]
        set_input_delay {*}$outside -max 10.0 [get_ports scan_in[$index]]
        set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$index]]
        set_output_delay {*}$outside -max 10.0 [get_ports scan_out[$index]]
        set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$index]]
    }
}

# In func the scan cells still time their scan data pins, since the timer does
# not see their muxes held by scan_en. The scan inputs are then bounded like
# asynchronous ports to one core period. The scan outputs are gated by
# test_mode, which holds them at 0 in func, so they have no path to bound.
if {$mode eq "func"} {
    set_max_delay -ignore_clock_latency $period_of(core_clk) -from [get_ports scan_in[*]]

    # Nothing shifts in func, so the scan inputs have no hold check
    set_false_path -hold -from [get_ports scan_in[*]]
}

# In capture scan_en falls after the last shift edge and rises after the
# capture edge, each within a quarter of the period, whichever domain pulses
if {$mode eq "capture"} {
    set added {}
    foreach name {core_clk fe_clk ahb_clk} {
        set outside [at_mean_arrival $name]
        set_input_delay {*}$outside -max 10.0 {*}$added [get_ports scan_en]
        set_input_delay {*}$outside -min 0.0 {*}$added [get_ports scan_en]
        set added -add_delay
    }
}
