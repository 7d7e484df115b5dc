# Sign-off settings that every level shares: the base layout, its ECOs, the
# 156 MHz grade and the compact derivative

# The power check's workload cadence, in core cycles a sample. 33 is the
# fastest that the burst buffers keep up with; the modem's real-time rate is
# one sample every 512 cycles, which needs a longer watchdog
# (-D cadence=512 -D watchdog_us=25000).
[vars]
cadence = "33"
watchdog_us = "5000"

# Power at the workload, typical corner, cadence 33
[[goal]]
figure = "power_mw"
max = 32.0

# Core resets in the DFE term's first reads of an 8PSK half, each followed by a
# TAPRF read that must take as long as after power-up
[[extra_bench]]
top = "taprf_reset_tb"
files = ["tests/reset/taprf_reset_tb.sv"]
plusargs = ["+test=taprf_reset", "+test=taprf_reset +verilator+rand+reset+2 +verilator+seed+5"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Ports that the specification leaves to the constraints
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["scan"]
driver = "sg13g2_buf_2"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan"]
load_ff = 10
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_en"
modes = ["scan"]
driver = "sg13g2_buf_2"
input_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_in*"
driver = "sg13g2_buf_2"
input_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_out*"
load_ff = 10
output_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_2"

# Functional ports in scan mode keep their functional budgets
[[timing.port]]
name = "smp_*"
modes = ["scan"]
driver = "sg13g2_buf_2"
input_ns = [0.0, 2.6]

[[timing.port]]
name = "st_*"
modes = ["scan"]
load_ff = 10
output_ns = [0.0, 2.9]

[[timing.port]]
name = "irq"
modes = ["scan"]
load_ff = 10
output_ns = [0.0, 2.9]

[[timing.port]]
name = "sb_*"
modes = ["scan"]
driver = "sg13g2_buf_2"
load_ff = 10
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "reg_*"
modes = ["scan"]
driver = "sg13g2_buf_2"
load_ff = 10
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flip-flops for scan flip-flops and stitches eight chains. The RTL has the scan ports already, with scan_out tied low and scan_in unread."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "Both reset pins are asynchronous. Each is released through its own rst_sync in each clock domain (u_rst_core, u_rst_core_in_fab, u_rst_fab, u_rst_fab_in_core). Each domain's copy of the other domain's reset asserts at once too, and clears only a group of flops that every flop reading them belongs to. In clk_fab the core reset clears the register bridge's fabric side (u_reg_bridge.fab_side_rst_n) and the soft-bit port's fabric side with its port B enables and read data (u_sb_port.fab_hs_rst_n). In clk_core the fabric reset clears no flop: it reaches the core only as the data input of two sync_2ff (u_ctrl.u_fab_rst_sync and u_reg_bridge.u_fab_ok_sync), whose outputs clear the soft-bit port's core side, the owner bits and the bridge's acknowledge level synchronously."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["scan"]
reason = "In scan mode every rst_sync passes its reset pin straight to the reset tree, so that the tester controls the resets. The pins are then bounded by the constraints' set_max_delay and not synchronized."

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_level", "u_reg_bridge.ack_level"]
reason = "Four-phase request and acknowledge levels of the register port, each through a sync_2ff (u_req_sync into clk_core, u_ack_sync into clk_fab)."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_we", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
reason = "Request fields, loaded before the request level rises and held while it is high. The core copies them only after the level has passed u_req_sync."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
reason = "Read data, loaded when the access ends and held while the acknowledge level is high. The fabric copies it into reg_rdata only after the level has passed u_ack_sync."

# Soft-bit ownership handshakes
# These levels also carry the ownership of the soft-bit buffers. Port A is written on
# clk_core and port B read on clk_fab, and the fabric reads a buffer only while its
# ready flag is set. That crossing lies inside the two-port SRAM, where the check does
# not look, so an entry of its own would match nothing.
[[crossing]]
scheme = "synchroniser"
from = ["u_sb_port.handover_level", "u_sb_port.takeback_level", "u_sb_port.release_ack"]
reason = "Hand-over and take-back request levels and the release acknowledge, one per timeslot, each through a sync_2ff into clk_fab. The fabric sets a buffer's ready flag, and starts port B reads of it, only after the hand-over level has passed its synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_sb_port.handover_ack", "u_sb_port.takeback_ack", "u_sb_port.release_level"]
reason = "Hand-over and take-back acknowledges and the release level, one per timeslot, each through a sync_2ff into clk_core. The take-back acknowledge rises only after ready has cleared and the last port B read has left the SRAM, so the core writes port A only once the fabric has stopped reading."

[[crossing]]
scheme = "qualified"
from = ["u_sb_port.takeback_flag"]
reason = "The ready flag as it stood when a take-back arrived. It is loaded before the take-back acknowledge rises and held until the next take-back, and the core reads it only together with the synchronized acknowledge."
