# ------------------------------------------------------------------------------
# cachalote.limits.toml            targets of the Cachalote-IMT block
# ------------------------------------------------------------------------------
kind  = "block"
kit   = "ihp-sg13g2"
cells = 31000                      # planned size; sign-off allows 1.5 times it

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.695             # 115 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3%

[[timing.clock]]
name           = "ahb_clk"
modes          = ["func"]
period_ns      = 20.0              # fabric clock, 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "fe_clk"
modes          = ["func"]
period_ns      = 25.0              # front-end event clock, 40 MHz
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0              # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "ahb_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "fe_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture: one pulse at the shift rate with scan_en low and test_mode high
[[timing.clock]]
name           = "core_clk"
modes          = ["capture"]
period_ns      = 40.0              # 25 MHz, as the shift
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "ahb_clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "fe_clk"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets by interface, functional mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "evt_*"                # event stream, west edge, fe_clk
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "h*"                   # AHB-Lite slave, north edge, ahb_clk
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "trg_*"                # trigger stream, east edge, core_clk
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_fe_cycles_per_event"      # one event accepted every fe_clk cycle, sustained
max    = 1.0

[[goal]]
figure = "bench_report_latency_cycles"    # window close to the frame record's last word
max    = 47999

# Outline fixed at RTL freeze: 3:2 at 53% starting utilization,
# die 2,551.50 x 1,701.00 um
[[goal]]
figure = "die_area_um2"
min    = 4340000
max    = 4340200
