# ------------------------------------------------------------------------------
# cachalote.common.toml     ports, scan and crossings of every run
# ------------------------------------------------------------------------------
# Each configuration includes its level's locked limits beside this file

# ------------------------------------------------------------------------------
# Port budgets beyond the locked limits
# ------------------------------------------------------------------------------
# The fabric releases ahb_rst_n on ahb_clk, with the budget of the AHB inputs
[[timing.port]]
name     = "ahb_rst_n"
modes    = ["func"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_2"
load_ff  = 20

# In shift and capture the functional interfaces keep their func budgets
[[timing.port]]
name      = "evt_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "h*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "trg_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Scan chains against their own clock at 25 MHz, and scan_en in capture
# against each clock
[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 20

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains after global placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Event queue, fe_clk to core_clk: Gray pointers each way through four stages
[[crossing]]
scheme = "synchroniser"
from   = ["u_evt_fifo.write_gray", "u_evt_fifo.read_gray"]
stages = 4
reason = "Gray-coded queue pointers, one bit changes per push or pop"

# Register bridge, ahb_clk to core_clk: request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_toggle", "u_reg_bridge.acknowledge_toggle"]
stages = 4
reason = "toggles of the four-phase register handshake"

# Reset state of each domain, seen two stages ahead of its pointer or toggle
[[crossing]]
scheme = "synchroniser"
from   = ["u_evt_fifo.core_live", "u_evt_fifo.fe_live", "u_reg_bridge.core_live", "u_reg_bridge.ahb_live"]
reason = "reset state of the far domain, so each side clears its half of the crossing"

# Data held still while the synchronized pointer or toggle qualifies it
[[crossing]]
scheme = "qualified"
from   = ["u_evt_fifo.g_entry*"]
reason = "queue entries, each behind its own clock gate, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.held_addr", "u_reg_bridge.held_write", "u_reg_bridge.held_wdata",
          "u_reg_bridge.response_data", "u_reg_bridge.response_error"]
reason = "access and response held from before their toggle until its acknowledge"

# Outside resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fe_rst_n"]
modes  = ["func"]
reason = "outside pins that assert at any time and are released through rst_sync"

[[crossing]]
scheme = "static"
from   = ["core_rst_n", "fe_rst_n", "ahb_rst_n"]
modes  = ["shift", "capture"]
reason = "the tester holds every reset inactive while it shifts and captures, by case analysis, and test_mode routes the pins straight to the registers"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["evt_data[22]", "evt_data[23]", "evt_data[24]", "evt_data[25]", "evt_data[26]",
          "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]",
          "htrans[0]"]
reason = "bits 31 to 22 of an event carry the front end's time tag, which the block does not use; htrans[0] only tells SEQ from NONSEQ, which the slave answers alike"
