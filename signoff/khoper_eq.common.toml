# Sign-off settings that the base layout, its ECOs and the 156 MHz grade share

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
reason = "Both reset pins are asynchronous. Each is released through its own rst_sync in each clock domain (u_rst_core, u_rst_core_in_fab, u_rst_fab, u_rst_fab_in_core)."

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

# Power
# The block is fed where the chip's TopMetal2 straps cross its TopMetal1 supply pins.
# The block's stripes run north to south, 2.4 um wide, with VSS at x = 17.4 um and
# VDD at x = 42.6 um and both repeating every 50.4 um (VDD stops at 1,655.4 um). We
# take the chip's straps to run east to west and to alternate between VDD and VSS
# every 50.4 um, so that each net has a strap every 100.8 um, VDD from y = 25.2 um
# and VSS from y = 75.6 um above the die's south edge. Every stripe then gets a
# point at each strap of its own net that crosses it, which makes 490 VDD points on
# 33 stripes and 466 VSS points on 34 (fewer where the stripes stop at the notch).
[power]
workload = "+test=workload +cadence=$cadence +watchdog_us=$watchdog_us"
# Generated by scripts/feed_points.py from final.def, straps every 100.8 um
sources.VDD = [
  ["TopMetal1", 42.60, 25.20],
  ["TopMetal1", 42.60, 126.00],
  ["TopMetal1", 42.60, 226.80],
  ["TopMetal1", 42.60, 327.60],
  ["TopMetal1", 42.60, 428.40],
  ["TopMetal1", 42.60, 529.20],
  ["TopMetal1", 42.60, 630.00],
  ["TopMetal1", 42.60, 730.80],
  ["TopMetal1", 42.60, 831.60],
  ["TopMetal1", 42.60, 932.40],
  ["TopMetal1", 42.60, 1033.20],
  ["TopMetal1", 42.60, 1134.00],
  ["TopMetal1", 42.60, 1234.80],
  ["TopMetal1", 42.60, 1335.60],
  ["TopMetal1", 42.60, 1436.40],
  ["TopMetal1", 42.60, 1537.20],
  ["TopMetal1", 42.60, 1638.00],
  ["TopMetal1", 42.60, 1738.80],
  ["TopMetal1", 93.00, 25.20],
  ["TopMetal1", 93.00, 126.00],
  ["TopMetal1", 93.00, 226.80],
  ["TopMetal1", 93.00, 327.60],
  ["TopMetal1", 93.00, 428.40],
  ["TopMetal1", 93.00, 529.20],
  ["TopMetal1", 93.00, 630.00],
  ["TopMetal1", 93.00, 730.80],
  ["TopMetal1", 93.00, 831.60],
  ["TopMetal1", 93.00, 932.40],
  ["TopMetal1", 93.00, 1033.20],
  ["TopMetal1", 93.00, 1134.00],
  ["TopMetal1", 93.00, 1234.80],
  ["TopMetal1", 93.00, 1335.60],
  ["TopMetal1", 93.00, 1436.40],
  ["TopMetal1", 93.00, 1537.20],
  ["TopMetal1", 93.00, 1638.00],
  ["TopMetal1", 93.00, 1738.80],
  ["TopMetal1", 143.40, 25.20],
  ["TopMetal1", 143.40, 126.00],
  ["TopMetal1", 143.40, 226.80],
  ["TopMetal1", 143.40, 327.60],
  ["TopMetal1", 143.40, 428.40],
  ["TopMetal1", 143.40, 529.20],
  ["TopMetal1", 143.40, 630.00],
  ["TopMetal1", 143.40, 730.80],
  ["TopMetal1", 143.40, 831.60],
  ["TopMetal1", 143.40, 932.40],
  ["TopMetal1", 143.40, 1033.20],
  ["TopMetal1", 143.40, 1134.00],
  ["TopMetal1", 143.40, 1234.80],
  ["TopMetal1", 143.40, 1335.60],
  ["TopMetal1", 143.40, 1436.40],
  ["TopMetal1", 143.40, 1537.20],
  ["TopMetal1", 143.40, 1638.00],
  ["TopMetal1", 143.40, 1738.80],
  ["TopMetal1", 193.80, 25.20],
  ["TopMetal1", 193.80, 126.00],
  ["TopMetal1", 193.80, 226.80],
  ["TopMetal1", 193.80, 327.60],
  ["TopMetal1", 193.80, 428.40],
  ["TopMetal1", 193.80, 529.20],
  ["TopMetal1", 193.80, 630.00],
  ["TopMetal1", 193.80, 730.80],
  ["TopMetal1", 193.80, 831.60],
  ["TopMetal1", 193.80, 932.40],
  ["TopMetal1", 193.80, 1033.20],
  ["TopMetal1", 193.80, 1134.00],
  ["TopMetal1", 193.80, 1234.80],
  ["TopMetal1", 193.80, 1335.60],
  ["TopMetal1", 193.80, 1436.40],
  ["TopMetal1", 193.80, 1537.20],
  ["TopMetal1", 193.80, 1638.00],
  ["TopMetal1", 193.80, 1738.80],
  ["TopMetal1", 244.20, 25.20],
  ["TopMetal1", 244.20, 126.00],
  ["TopMetal1", 244.20, 226.80],
  ["TopMetal1", 244.20, 327.60],
  ["TopMetal1", 244.20, 428.40],
  ["TopMetal1", 244.20, 529.20],
  ["TopMetal1", 244.20, 630.00],
  ["TopMetal1", 244.20, 730.80],
  ["TopMetal1", 244.20, 831.60],
  ["TopMetal1", 244.20, 932.40],
  ["TopMetal1", 244.20, 1033.20],
  ["TopMetal1", 244.20, 1134.00],
  ["TopMetal1", 244.20, 1234.80],
  ["TopMetal1", 244.20, 1335.60],
  ["TopMetal1", 244.20, 1436.40],
  ["TopMetal1", 244.20, 1537.20],
  ["TopMetal1", 244.20, 1638.00],
  ["TopMetal1", 244.20, 1738.80],
  ["TopMetal1", 294.60, 25.20],
  ["TopMetal1", 294.60, 126.00],
  ["TopMetal1", 294.60, 226.80],
  ["TopMetal1", 294.60, 327.60],
  ["TopMetal1", 294.60, 428.40],
  ["TopMetal1", 294.60, 529.20],
  ["TopMetal1", 294.60, 630.00],
  ["TopMetal1", 294.60, 730.80],
  ["TopMetal1", 294.60, 831.60],
  ["TopMetal1", 294.60, 932.40],
  ["TopMetal1", 294.60, 1033.20],
  ["TopMetal1", 294.60, 1134.00],
  ["TopMetal1", 294.60, 1234.80],
  ["TopMetal1", 294.60, 1335.60],
  ["TopMetal1", 294.60, 1436.40],
  ["TopMetal1", 294.60, 1537.20],
  ["TopMetal1", 294.60, 1638.00],
  ["TopMetal1", 294.60, 1738.80],
  ["TopMetal1", 345.00, 25.20],
  ["TopMetal1", 345.00, 126.00],
  ["TopMetal1", 345.00, 226.80],
  ["TopMetal1", 345.00, 327.60],
  ["TopMetal1", 345.00, 428.40],
  ["TopMetal1", 345.00, 529.20],
  ["TopMetal1", 345.00, 630.00],
  ["TopMetal1", 345.00, 730.80],
  ["TopMetal1", 345.00, 831.60],
  ["TopMetal1", 345.00, 932.40],
  ["TopMetal1", 345.00, 1033.20],
  ["TopMetal1", 345.00, 1134.00],
  ["TopMetal1", 345.00, 1234.80],
  ["TopMetal1", 345.00, 1335.60],
  ["TopMetal1", 345.00, 1436.40],
  ["TopMetal1", 345.00, 1537.20],
  ["TopMetal1", 345.00, 1638.00],
  ["TopMetal1", 345.00, 1738.80],
  ["TopMetal1", 395.40, 25.20],
  ["TopMetal1", 395.40, 126.00],
  ["TopMetal1", 395.40, 226.80],
  ["TopMetal1", 395.40, 327.60],
  ["TopMetal1", 395.40, 428.40],
  ["TopMetal1", 395.40, 529.20],
  ["TopMetal1", 395.40, 630.00],
  ["TopMetal1", 395.40, 730.80],
  ["TopMetal1", 395.40, 831.60],
  ["TopMetal1", 395.40, 932.40],
  ["TopMetal1", 395.40, 1033.20],
  ["TopMetal1", 395.40, 1134.00],
  ["TopMetal1", 395.40, 1234.80],
  ["TopMetal1", 395.40, 1335.60],
  ["TopMetal1", 395.40, 1436.40],
  ["TopMetal1", 395.40, 1537.20],
  ["TopMetal1", 395.40, 1638.00],
  ["TopMetal1", 395.40, 1738.80],
  ["TopMetal1", 445.80, 25.20],
  ["TopMetal1", 445.80, 126.00],
  ["TopMetal1", 445.80, 226.80],
  ["TopMetal1", 445.80, 327.60],
  ["TopMetal1", 445.80, 428.40],
  ["TopMetal1", 445.80, 529.20],
  ["TopMetal1", 445.80, 630.00],
  ["TopMetal1", 445.80, 730.80],
  ["TopMetal1", 445.80, 831.60],
  ["TopMetal1", 445.80, 932.40],
  ["TopMetal1", 445.80, 1033.20],
  ["TopMetal1", 445.80, 1134.00],
  ["TopMetal1", 445.80, 1234.80],
  ["TopMetal1", 445.80, 1335.60],
  ["TopMetal1", 445.80, 1436.40],
  ["TopMetal1", 445.80, 1537.20],
  ["TopMetal1", 445.80, 1638.00],
  ["TopMetal1", 445.80, 1738.80],
  ["TopMetal1", 496.20, 25.20],
  ["TopMetal1", 496.20, 126.00],
  ["TopMetal1", 496.20, 226.80],
  ["TopMetal1", 496.20, 327.60],
  ["TopMetal1", 496.20, 428.40],
  ["TopMetal1", 496.20, 529.20],
  ["TopMetal1", 496.20, 630.00],
  ["TopMetal1", 496.20, 730.80],
  ["TopMetal1", 496.20, 831.60],
  ["TopMetal1", 496.20, 932.40],
  ["TopMetal1", 496.20, 1033.20],
  ["TopMetal1", 496.20, 1134.00],
  ["TopMetal1", 496.20, 1234.80],
  ["TopMetal1", 496.20, 1335.60],
  ["TopMetal1", 496.20, 1436.40],
  ["TopMetal1", 496.20, 1537.20],
  ["TopMetal1", 496.20, 1638.00],
  ["TopMetal1", 496.20, 1738.80],
  ["TopMetal1", 546.60, 25.20],
  ["TopMetal1", 546.60, 126.00],
  ["TopMetal1", 546.60, 226.80],
  ["TopMetal1", 546.60, 327.60],
  ["TopMetal1", 546.60, 428.40],
  ["TopMetal1", 546.60, 529.20],
  ["TopMetal1", 546.60, 630.00],
  ["TopMetal1", 546.60, 730.80],
  ["TopMetal1", 546.60, 831.60],
  ["TopMetal1", 546.60, 932.40],
  ["TopMetal1", 546.60, 1033.20],
  ["TopMetal1", 546.60, 1134.00],
  ["TopMetal1", 546.60, 1234.80],
  ["TopMetal1", 546.60, 1335.60],
  ["TopMetal1", 546.60, 1436.40],
  ["TopMetal1", 546.60, 1537.20],
  ["TopMetal1", 546.60, 1638.00],
  ["TopMetal1", 546.60, 1738.80],
  ["TopMetal1", 597.00, 25.20],
  ["TopMetal1", 597.00, 126.00],
  ["TopMetal1", 597.00, 226.80],
  ["TopMetal1", 597.00, 327.60],
  ["TopMetal1", 597.00, 428.40],
  ["TopMetal1", 597.00, 529.20],
  ["TopMetal1", 597.00, 630.00],
  ["TopMetal1", 597.00, 730.80],
  ["TopMetal1", 597.00, 831.60],
  ["TopMetal1", 597.00, 932.40],
  ["TopMetal1", 597.00, 1033.20],
  ["TopMetal1", 597.00, 1134.00],
  ["TopMetal1", 597.00, 1234.80],
  ["TopMetal1", 597.00, 1335.60],
  ["TopMetal1", 597.00, 1436.40],
  ["TopMetal1", 597.00, 1537.20],
  ["TopMetal1", 597.00, 1638.00],
  ["TopMetal1", 597.00, 1738.80],
  ["TopMetal1", 647.40, 25.20],
  ["TopMetal1", 647.40, 126.00],
  ["TopMetal1", 647.40, 226.80],
  ["TopMetal1", 647.40, 327.60],
  ["TopMetal1", 647.40, 428.40],
  ["TopMetal1", 647.40, 529.20],
  ["TopMetal1", 647.40, 630.00],
  ["TopMetal1", 647.40, 730.80],
  ["TopMetal1", 647.40, 831.60],
  ["TopMetal1", 647.40, 932.40],
  ["TopMetal1", 647.40, 1033.20],
  ["TopMetal1", 647.40, 1134.00],
  ["TopMetal1", 647.40, 1234.80],
  ["TopMetal1", 647.40, 1335.60],
  ["TopMetal1", 647.40, 1436.40],
  ["TopMetal1", 647.40, 1537.20],
  ["TopMetal1", 647.40, 1638.00],
  ["TopMetal1", 647.40, 1738.80],
  ["TopMetal1", 697.80, 25.20],
  ["TopMetal1", 697.80, 126.00],
  ["TopMetal1", 697.80, 226.80],
  ["TopMetal1", 697.80, 327.60],
  ["TopMetal1", 697.80, 428.40],
  ["TopMetal1", 697.80, 529.20],
  ["TopMetal1", 697.80, 630.00],
  ["TopMetal1", 697.80, 730.80],
  ["TopMetal1", 697.80, 831.60],
  ["TopMetal1", 697.80, 932.40],
  ["TopMetal1", 697.80, 1033.20],
  ["TopMetal1", 697.80, 1134.00],
  ["TopMetal1", 697.80, 1234.80],
  ["TopMetal1", 697.80, 1335.60],
  ["TopMetal1", 697.80, 1436.40],
  ["TopMetal1", 697.80, 1537.20],
  ["TopMetal1", 697.80, 1638.00],
  ["TopMetal1", 697.80, 1738.80],
  ["TopMetal1", 748.20, 25.20],
  ["TopMetal1", 748.20, 126.00],
  ["TopMetal1", 748.20, 226.80],
  ["TopMetal1", 748.20, 327.60],
  ["TopMetal1", 748.20, 428.40],
  ["TopMetal1", 748.20, 529.20],
  ["TopMetal1", 748.20, 630.00],
  ["TopMetal1", 748.20, 730.80],
  ["TopMetal1", 748.20, 831.60],
  ["TopMetal1", 748.20, 932.40],
  ["TopMetal1", 748.20, 1033.20],
  ["TopMetal1", 748.20, 1134.00],
  ["TopMetal1", 748.20, 1234.80],
  ["TopMetal1", 748.20, 1335.60],
  ["TopMetal1", 748.20, 1436.40],
  ["TopMetal1", 748.20, 1537.20],
  ["TopMetal1", 748.20, 1638.00],
  ["TopMetal1", 748.20, 1738.80],
  ["TopMetal1", 798.60, 25.20],
  ["TopMetal1", 798.60, 126.00],
  ["TopMetal1", 798.60, 226.80],
  ["TopMetal1", 798.60, 327.60],
  ["TopMetal1", 798.60, 428.40],
  ["TopMetal1", 798.60, 529.20],
  ["TopMetal1", 798.60, 630.00],
  ["TopMetal1", 798.60, 730.80],
  ["TopMetal1", 798.60, 831.60],
  ["TopMetal1", 798.60, 932.40],
  ["TopMetal1", 798.60, 1033.20],
  ["TopMetal1", 798.60, 1134.00],
  ["TopMetal1", 798.60, 1234.80],
  ["TopMetal1", 798.60, 1335.60],
  ["TopMetal1", 798.60, 1436.40],
  ["TopMetal1", 798.60, 1537.20],
  ["TopMetal1", 798.60, 1638.00],
  ["TopMetal1", 798.60, 1738.80],
  ["TopMetal1", 849.00, 25.20],
  ["TopMetal1", 849.00, 126.00],
  ["TopMetal1", 849.00, 226.80],
  ["TopMetal1", 849.00, 327.60],
  ["TopMetal1", 849.00, 428.40],
  ["TopMetal1", 849.00, 529.20],
  ["TopMetal1", 849.00, 630.00],
  ["TopMetal1", 849.00, 730.80],
  ["TopMetal1", 849.00, 831.60],
  ["TopMetal1", 849.00, 932.40],
  ["TopMetal1", 849.00, 1033.20],
  ["TopMetal1", 849.00, 1134.00],
  ["TopMetal1", 849.00, 1234.80],
  ["TopMetal1", 849.00, 1335.60],
  ["TopMetal1", 849.00, 1436.40],
  ["TopMetal1", 849.00, 1537.20],
  ["TopMetal1", 849.00, 1638.00],
  ["TopMetal1", 849.00, 1738.80],
  ["TopMetal1", 899.40, 25.20],
  ["TopMetal1", 899.40, 126.00],
  ["TopMetal1", 899.40, 226.80],
  ["TopMetal1", 899.40, 327.60],
  ["TopMetal1", 899.40, 428.40],
  ["TopMetal1", 899.40, 529.20],
  ["TopMetal1", 899.40, 630.00],
  ["TopMetal1", 899.40, 730.80],
  ["TopMetal1", 899.40, 831.60],
  ["TopMetal1", 899.40, 932.40],
  ["TopMetal1", 899.40, 1033.20],
  ["TopMetal1", 899.40, 1134.00],
  ["TopMetal1", 899.40, 1234.80],
  ["TopMetal1", 899.40, 1335.60],
  ["TopMetal1", 899.40, 1436.40],
  ["TopMetal1", 899.40, 1537.20],
  ["TopMetal1", 899.40, 1638.00],
  ["TopMetal1", 899.40, 1738.80],
  ["TopMetal1", 949.80, 25.20],
  ["TopMetal1", 949.80, 126.00],
  ["TopMetal1", 949.80, 226.80],
  ["TopMetal1", 949.80, 327.60],
  ["TopMetal1", 949.80, 428.40],
  ["TopMetal1", 949.80, 529.20],
  ["TopMetal1", 949.80, 630.00],
  ["TopMetal1", 949.80, 730.80],
  ["TopMetal1", 949.80, 831.60],
  ["TopMetal1", 949.80, 932.40],
  ["TopMetal1", 949.80, 1033.20],
  ["TopMetal1", 949.80, 1134.00],
  ["TopMetal1", 949.80, 1234.80],
  ["TopMetal1", 949.80, 1335.60],
  ["TopMetal1", 949.80, 1436.40],
  ["TopMetal1", 949.80, 1537.20],
  ["TopMetal1", 949.80, 1638.00],
  ["TopMetal1", 949.80, 1738.80],
  ["TopMetal1", 1000.20, 25.20],
  ["TopMetal1", 1000.20, 126.00],
  ["TopMetal1", 1000.20, 226.80],
  ["TopMetal1", 1000.20, 327.60],
  ["TopMetal1", 1000.20, 428.40],
  ["TopMetal1", 1000.20, 529.20],
  ["TopMetal1", 1000.20, 630.00],
  ["TopMetal1", 1000.20, 730.80],
  ["TopMetal1", 1000.20, 831.60],
  ["TopMetal1", 1000.20, 932.40],
  ["TopMetal1", 1000.20, 1033.20],
  ["TopMetal1", 1000.20, 1134.00],
  ["TopMetal1", 1000.20, 1234.80],
  ["TopMetal1", 1000.20, 1335.60],
  ["TopMetal1", 1000.20, 1436.40],
  ["TopMetal1", 1000.20, 1537.20],
  ["TopMetal1", 1000.20, 1638.00],
  ["TopMetal1", 1000.20, 1738.80],
  ["TopMetal1", 1050.60, 25.20],
  ["TopMetal1", 1050.60, 126.00],
  ["TopMetal1", 1050.60, 226.80],
  ["TopMetal1", 1050.60, 327.60],
  ["TopMetal1", 1050.60, 428.40],
  ["TopMetal1", 1050.60, 529.20],
  ["TopMetal1", 1050.60, 630.00],
  ["TopMetal1", 1050.60, 730.80],
  ["TopMetal1", 1050.60, 831.60],
  ["TopMetal1", 1050.60, 932.40],
  ["TopMetal1", 1101.00, 25.20],
  ["TopMetal1", 1101.00, 126.00],
  ["TopMetal1", 1101.00, 226.80],
  ["TopMetal1", 1101.00, 327.60],
  ["TopMetal1", 1101.00, 428.40],
  ["TopMetal1", 1101.00, 529.20],
  ["TopMetal1", 1101.00, 630.00],
  ["TopMetal1", 1101.00, 730.80],
  ["TopMetal1", 1101.00, 831.60],
  ["TopMetal1", 1101.00, 932.40],
  ["TopMetal1", 1151.40, 25.20],
  ["TopMetal1", 1151.40, 126.00],
  ["TopMetal1", 1151.40, 226.80],
  ["TopMetal1", 1151.40, 327.60],
  ["TopMetal1", 1151.40, 428.40],
  ["TopMetal1", 1151.40, 529.20],
  ["TopMetal1", 1151.40, 630.00],
  ["TopMetal1", 1151.40, 730.80],
  ["TopMetal1", 1151.40, 831.60],
  ["TopMetal1", 1151.40, 932.40],
  ["TopMetal1", 1201.80, 25.20],
  ["TopMetal1", 1201.80, 126.00],
  ["TopMetal1", 1201.80, 226.80],
  ["TopMetal1", 1201.80, 327.60],
  ["TopMetal1", 1201.80, 428.40],
  ["TopMetal1", 1201.80, 529.20],
  ["TopMetal1", 1201.80, 630.00],
  ["TopMetal1", 1201.80, 730.80],
  ["TopMetal1", 1201.80, 831.60],
  ["TopMetal1", 1201.80, 932.40],
  ["TopMetal1", 1252.20, 25.20],
  ["TopMetal1", 1252.20, 126.00],
  ["TopMetal1", 1252.20, 226.80],
  ["TopMetal1", 1252.20, 327.60],
  ["TopMetal1", 1252.20, 428.40],
  ["TopMetal1", 1252.20, 529.20],
  ["TopMetal1", 1252.20, 630.00],
  ["TopMetal1", 1252.20, 730.80],
  ["TopMetal1", 1252.20, 831.60],
  ["TopMetal1", 1252.20, 932.40],
  ["TopMetal1", 1302.60, 25.20],
  ["TopMetal1", 1302.60, 126.00],
  ["TopMetal1", 1302.60, 226.80],
  ["TopMetal1", 1302.60, 327.60],
  ["TopMetal1", 1302.60, 428.40],
  ["TopMetal1", 1302.60, 529.20],
  ["TopMetal1", 1302.60, 630.00],
  ["TopMetal1", 1302.60, 730.80],
  ["TopMetal1", 1302.60, 831.60],
  ["TopMetal1", 1302.60, 932.40],
  ["TopMetal1", 1353.00, 25.20],
  ["TopMetal1", 1353.00, 126.00],
  ["TopMetal1", 1353.00, 226.80],
  ["TopMetal1", 1353.00, 327.60],
  ["TopMetal1", 1353.00, 428.40],
  ["TopMetal1", 1353.00, 529.20],
  ["TopMetal1", 1353.00, 630.00],
  ["TopMetal1", 1353.00, 730.80],
  ["TopMetal1", 1353.00, 831.60],
  ["TopMetal1", 1353.00, 932.40],
  ["TopMetal1", 1403.40, 25.20],
  ["TopMetal1", 1403.40, 126.00],
  ["TopMetal1", 1403.40, 226.80],
  ["TopMetal1", 1403.40, 327.60],
  ["TopMetal1", 1403.40, 428.40],
  ["TopMetal1", 1403.40, 529.20],
  ["TopMetal1", 1403.40, 630.00],
  ["TopMetal1", 1403.40, 730.80],
  ["TopMetal1", 1403.40, 831.60],
  ["TopMetal1", 1403.40, 932.40],
  ["TopMetal1", 1453.80, 25.20],
  ["TopMetal1", 1453.80, 126.00],
  ["TopMetal1", 1453.80, 226.80],
  ["TopMetal1", 1453.80, 327.60],
  ["TopMetal1", 1453.80, 428.40],
  ["TopMetal1", 1453.80, 529.20],
  ["TopMetal1", 1453.80, 630.00],
  ["TopMetal1", 1453.80, 730.80],
  ["TopMetal1", 1453.80, 831.60],
  ["TopMetal1", 1453.80, 932.40],
  ["TopMetal1", 1504.20, 25.20],
  ["TopMetal1", 1504.20, 126.00],
  ["TopMetal1", 1504.20, 226.80],
  ["TopMetal1", 1504.20, 327.60],
  ["TopMetal1", 1504.20, 428.40],
  ["TopMetal1", 1504.20, 529.20],
  ["TopMetal1", 1504.20, 630.00],
  ["TopMetal1", 1504.20, 730.80],
  ["TopMetal1", 1504.20, 831.60],
  ["TopMetal1", 1504.20, 932.40],
  ["TopMetal1", 1554.60, 25.20],
  ["TopMetal1", 1554.60, 126.00],
  ["TopMetal1", 1554.60, 226.80],
  ["TopMetal1", 1554.60, 327.60],
  ["TopMetal1", 1554.60, 428.40],
  ["TopMetal1", 1554.60, 529.20],
  ["TopMetal1", 1554.60, 630.00],
  ["TopMetal1", 1554.60, 730.80],
  ["TopMetal1", 1554.60, 831.60],
  ["TopMetal1", 1554.60, 932.40],
  ["TopMetal1", 1605.00, 25.20],
  ["TopMetal1", 1605.00, 126.00],
  ["TopMetal1", 1605.00, 226.80],
  ["TopMetal1", 1605.00, 327.60],
  ["TopMetal1", 1605.00, 428.40],
  ["TopMetal1", 1605.00, 529.20],
  ["TopMetal1", 1605.00, 630.00],
  ["TopMetal1", 1605.00, 730.80],
  ["TopMetal1", 1605.00, 831.60],
  ["TopMetal1", 1605.00, 932.40],
  ["TopMetal1", 1655.40, 25.20],
  ["TopMetal1", 1655.40, 126.00],
  ["TopMetal1", 1655.40, 226.80],
  ["TopMetal1", 1655.40, 327.60],
  ["TopMetal1", 1655.40, 428.40],
  ["TopMetal1", 1655.40, 529.20],
  ["TopMetal1", 1655.40, 630.00],
  ["TopMetal1", 1655.40, 730.80],
  ["TopMetal1", 1655.40, 831.60],
  ["TopMetal1", 1655.40, 932.40],
]
sources.VSS = [
  ["TopMetal1", 17.40, 75.60],
  ["TopMetal1", 17.40, 176.40],
  ["TopMetal1", 17.40, 277.20],
  ["TopMetal1", 17.40, 378.00],
  ["TopMetal1", 17.40, 478.80],
  ["TopMetal1", 17.40, 579.60],
  ["TopMetal1", 17.40, 680.40],
  ["TopMetal1", 17.40, 781.20],
  ["TopMetal1", 17.40, 882.00],
  ["TopMetal1", 17.40, 982.80],
  ["TopMetal1", 17.40, 1083.60],
  ["TopMetal1", 17.40, 1184.40],
  ["TopMetal1", 17.40, 1285.20],
  ["TopMetal1", 17.40, 1386.00],
  ["TopMetal1", 17.40, 1486.80],
  ["TopMetal1", 17.40, 1587.60],
  ["TopMetal1", 17.40, 1688.40],
  ["TopMetal1", 67.80, 75.60],
  ["TopMetal1", 67.80, 176.40],
  ["TopMetal1", 67.80, 277.20],
  ["TopMetal1", 67.80, 378.00],
  ["TopMetal1", 67.80, 478.80],
  ["TopMetal1", 67.80, 579.60],
  ["TopMetal1", 67.80, 680.40],
  ["TopMetal1", 67.80, 781.20],
  ["TopMetal1", 67.80, 882.00],
  ["TopMetal1", 67.80, 982.80],
  ["TopMetal1", 67.80, 1083.60],
  ["TopMetal1", 67.80, 1184.40],
  ["TopMetal1", 67.80, 1285.20],
  ["TopMetal1", 67.80, 1386.00],
  ["TopMetal1", 67.80, 1486.80],
  ["TopMetal1", 67.80, 1587.60],
  ["TopMetal1", 67.80, 1688.40],
  ["TopMetal1", 118.20, 75.60],
  ["TopMetal1", 118.20, 176.40],
  ["TopMetal1", 118.20, 277.20],
  ["TopMetal1", 118.20, 378.00],
  ["TopMetal1", 118.20, 478.80],
  ["TopMetal1", 118.20, 579.60],
  ["TopMetal1", 118.20, 680.40],
  ["TopMetal1", 118.20, 781.20],
  ["TopMetal1", 118.20, 882.00],
  ["TopMetal1", 118.20, 982.80],
  ["TopMetal1", 118.20, 1083.60],
  ["TopMetal1", 118.20, 1184.40],
  ["TopMetal1", 118.20, 1285.20],
  ["TopMetal1", 118.20, 1386.00],
  ["TopMetal1", 118.20, 1486.80],
  ["TopMetal1", 118.20, 1587.60],
  ["TopMetal1", 118.20, 1688.40],
  ["TopMetal1", 168.60, 75.60],
  ["TopMetal1", 168.60, 176.40],
  ["TopMetal1", 168.60, 277.20],
  ["TopMetal1", 168.60, 378.00],
  ["TopMetal1", 168.60, 478.80],
  ["TopMetal1", 168.60, 579.60],
  ["TopMetal1", 168.60, 680.40],
  ["TopMetal1", 168.60, 781.20],
  ["TopMetal1", 168.60, 882.00],
  ["TopMetal1", 168.60, 982.80],
  ["TopMetal1", 168.60, 1083.60],
  ["TopMetal1", 168.60, 1184.40],
  ["TopMetal1", 168.60, 1285.20],
  ["TopMetal1", 168.60, 1386.00],
  ["TopMetal1", 168.60, 1486.80],
  ["TopMetal1", 168.60, 1587.60],
  ["TopMetal1", 168.60, 1688.40],
  ["TopMetal1", 219.00, 75.60],
  ["TopMetal1", 219.00, 176.40],
  ["TopMetal1", 219.00, 277.20],
  ["TopMetal1", 219.00, 378.00],
  ["TopMetal1", 219.00, 478.80],
  ["TopMetal1", 219.00, 579.60],
  ["TopMetal1", 219.00, 680.40],
  ["TopMetal1", 219.00, 781.20],
  ["TopMetal1", 219.00, 882.00],
  ["TopMetal1", 219.00, 982.80],
  ["TopMetal1", 219.00, 1083.60],
  ["TopMetal1", 219.00, 1184.40],
  ["TopMetal1", 219.00, 1285.20],
  ["TopMetal1", 219.00, 1386.00],
  ["TopMetal1", 219.00, 1486.80],
  ["TopMetal1", 219.00, 1587.60],
  ["TopMetal1", 219.00, 1688.40],
  ["TopMetal1", 269.40, 75.60],
  ["TopMetal1", 269.40, 176.40],
  ["TopMetal1", 269.40, 277.20],
  ["TopMetal1", 269.40, 378.00],
  ["TopMetal1", 269.40, 478.80],
  ["TopMetal1", 269.40, 579.60],
  ["TopMetal1", 269.40, 680.40],
  ["TopMetal1", 269.40, 781.20],
  ["TopMetal1", 269.40, 882.00],
  ["TopMetal1", 269.40, 982.80],
  ["TopMetal1", 269.40, 1083.60],
  ["TopMetal1", 269.40, 1184.40],
  ["TopMetal1", 269.40, 1285.20],
  ["TopMetal1", 269.40, 1386.00],
  ["TopMetal1", 269.40, 1486.80],
  ["TopMetal1", 269.40, 1587.60],
  ["TopMetal1", 269.40, 1688.40],
  ["TopMetal1", 319.80, 75.60],
  ["TopMetal1", 319.80, 176.40],
  ["TopMetal1", 319.80, 277.20],
  ["TopMetal1", 319.80, 378.00],
  ["TopMetal1", 319.80, 478.80],
  ["TopMetal1", 319.80, 579.60],
  ["TopMetal1", 319.80, 680.40],
  ["TopMetal1", 319.80, 781.20],
  ["TopMetal1", 319.80, 882.00],
  ["TopMetal1", 319.80, 982.80],
  ["TopMetal1", 319.80, 1083.60],
  ["TopMetal1", 319.80, 1184.40],
  ["TopMetal1", 319.80, 1285.20],
  ["TopMetal1", 319.80, 1386.00],
  ["TopMetal1", 319.80, 1486.80],
  ["TopMetal1", 319.80, 1587.60],
  ["TopMetal1", 319.80, 1688.40],
  ["TopMetal1", 370.20, 75.60],
  ["TopMetal1", 370.20, 176.40],
  ["TopMetal1", 370.20, 277.20],
  ["TopMetal1", 370.20, 378.00],
  ["TopMetal1", 370.20, 478.80],
  ["TopMetal1", 370.20, 579.60],
  ["TopMetal1", 370.20, 680.40],
  ["TopMetal1", 370.20, 781.20],
  ["TopMetal1", 370.20, 882.00],
  ["TopMetal1", 370.20, 982.80],
  ["TopMetal1", 370.20, 1083.60],
  ["TopMetal1", 370.20, 1184.40],
  ["TopMetal1", 370.20, 1285.20],
  ["TopMetal1", 370.20, 1386.00],
  ["TopMetal1", 370.20, 1486.80],
  ["TopMetal1", 370.20, 1587.60],
  ["TopMetal1", 370.20, 1688.40],
  ["TopMetal1", 420.60, 75.60],
  ["TopMetal1", 420.60, 176.40],
  ["TopMetal1", 420.60, 277.20],
  ["TopMetal1", 420.60, 378.00],
  ["TopMetal1", 420.60, 478.80],
  ["TopMetal1", 420.60, 579.60],
  ["TopMetal1", 420.60, 680.40],
  ["TopMetal1", 420.60, 781.20],
  ["TopMetal1", 420.60, 882.00],
  ["TopMetal1", 420.60, 982.80],
  ["TopMetal1", 420.60, 1083.60],
  ["TopMetal1", 420.60, 1184.40],
  ["TopMetal1", 420.60, 1285.20],
  ["TopMetal1", 420.60, 1386.00],
  ["TopMetal1", 420.60, 1486.80],
  ["TopMetal1", 420.60, 1587.60],
  ["TopMetal1", 420.60, 1688.40],
  ["TopMetal1", 471.00, 75.60],
  ["TopMetal1", 471.00, 176.40],
  ["TopMetal1", 471.00, 277.20],
  ["TopMetal1", 471.00, 378.00],
  ["TopMetal1", 471.00, 478.80],
  ["TopMetal1", 471.00, 579.60],
  ["TopMetal1", 471.00, 680.40],
  ["TopMetal1", 471.00, 781.20],
  ["TopMetal1", 471.00, 882.00],
  ["TopMetal1", 471.00, 982.80],
  ["TopMetal1", 471.00, 1083.60],
  ["TopMetal1", 471.00, 1184.40],
  ["TopMetal1", 471.00, 1285.20],
  ["TopMetal1", 471.00, 1386.00],
  ["TopMetal1", 471.00, 1486.80],
  ["TopMetal1", 471.00, 1587.60],
  ["TopMetal1", 471.00, 1688.40],
  ["TopMetal1", 521.40, 75.60],
  ["TopMetal1", 521.40, 176.40],
  ["TopMetal1", 521.40, 277.20],
  ["TopMetal1", 521.40, 378.00],
  ["TopMetal1", 521.40, 478.80],
  ["TopMetal1", 521.40, 579.60],
  ["TopMetal1", 521.40, 680.40],
  ["TopMetal1", 521.40, 781.20],
  ["TopMetal1", 521.40, 882.00],
  ["TopMetal1", 521.40, 982.80],
  ["TopMetal1", 521.40, 1083.60],
  ["TopMetal1", 521.40, 1184.40],
  ["TopMetal1", 521.40, 1285.20],
  ["TopMetal1", 521.40, 1386.00],
  ["TopMetal1", 521.40, 1486.80],
  ["TopMetal1", 521.40, 1587.60],
  ["TopMetal1", 521.40, 1688.40],
  ["TopMetal1", 571.80, 75.60],
  ["TopMetal1", 571.80, 176.40],
  ["TopMetal1", 571.80, 277.20],
  ["TopMetal1", 571.80, 378.00],
  ["TopMetal1", 571.80, 478.80],
  ["TopMetal1", 571.80, 579.60],
  ["TopMetal1", 571.80, 680.40],
  ["TopMetal1", 571.80, 781.20],
  ["TopMetal1", 571.80, 882.00],
  ["TopMetal1", 571.80, 982.80],
  ["TopMetal1", 571.80, 1083.60],
  ["TopMetal1", 571.80, 1184.40],
  ["TopMetal1", 571.80, 1285.20],
  ["TopMetal1", 571.80, 1386.00],
  ["TopMetal1", 571.80, 1486.80],
  ["TopMetal1", 571.80, 1587.60],
  ["TopMetal1", 571.80, 1688.40],
  ["TopMetal1", 622.20, 75.60],
  ["TopMetal1", 622.20, 176.40],
  ["TopMetal1", 622.20, 277.20],
  ["TopMetal1", 622.20, 378.00],
  ["TopMetal1", 622.20, 478.80],
  ["TopMetal1", 622.20, 579.60],
  ["TopMetal1", 622.20, 680.40],
  ["TopMetal1", 622.20, 781.20],
  ["TopMetal1", 622.20, 882.00],
  ["TopMetal1", 622.20, 982.80],
  ["TopMetal1", 622.20, 1083.60],
  ["TopMetal1", 622.20, 1184.40],
  ["TopMetal1", 622.20, 1285.20],
  ["TopMetal1", 622.20, 1386.00],
  ["TopMetal1", 622.20, 1486.80],
  ["TopMetal1", 622.20, 1587.60],
  ["TopMetal1", 622.20, 1688.40],
  ["TopMetal1", 672.60, 75.60],
  ["TopMetal1", 672.60, 176.40],
  ["TopMetal1", 672.60, 277.20],
  ["TopMetal1", 672.60, 378.00],
  ["TopMetal1", 672.60, 478.80],
  ["TopMetal1", 672.60, 579.60],
  ["TopMetal1", 672.60, 680.40],
  ["TopMetal1", 672.60, 781.20],
  ["TopMetal1", 672.60, 882.00],
  ["TopMetal1", 672.60, 982.80],
  ["TopMetal1", 672.60, 1083.60],
  ["TopMetal1", 672.60, 1184.40],
  ["TopMetal1", 672.60, 1285.20],
  ["TopMetal1", 672.60, 1386.00],
  ["TopMetal1", 672.60, 1486.80],
  ["TopMetal1", 672.60, 1587.60],
  ["TopMetal1", 672.60, 1688.40],
  ["TopMetal1", 723.00, 75.60],
  ["TopMetal1", 723.00, 176.40],
  ["TopMetal1", 723.00, 277.20],
  ["TopMetal1", 723.00, 378.00],
  ["TopMetal1", 723.00, 478.80],
  ["TopMetal1", 723.00, 579.60],
  ["TopMetal1", 723.00, 680.40],
  ["TopMetal1", 723.00, 781.20],
  ["TopMetal1", 723.00, 882.00],
  ["TopMetal1", 723.00, 982.80],
  ["TopMetal1", 723.00, 1083.60],
  ["TopMetal1", 723.00, 1184.40],
  ["TopMetal1", 723.00, 1285.20],
  ["TopMetal1", 723.00, 1386.00],
  ["TopMetal1", 723.00, 1486.80],
  ["TopMetal1", 723.00, 1587.60],
  ["TopMetal1", 723.00, 1688.40],
  ["TopMetal1", 773.40, 75.60],
  ["TopMetal1", 773.40, 176.40],
  ["TopMetal1", 773.40, 277.20],
  ["TopMetal1", 773.40, 378.00],
  ["TopMetal1", 773.40, 478.80],
  ["TopMetal1", 773.40, 579.60],
  ["TopMetal1", 773.40, 680.40],
  ["TopMetal1", 773.40, 781.20],
  ["TopMetal1", 773.40, 882.00],
  ["TopMetal1", 773.40, 982.80],
  ["TopMetal1", 773.40, 1083.60],
  ["TopMetal1", 773.40, 1184.40],
  ["TopMetal1", 773.40, 1285.20],
  ["TopMetal1", 773.40, 1386.00],
  ["TopMetal1", 773.40, 1486.80],
  ["TopMetal1", 773.40, 1587.60],
  ["TopMetal1", 773.40, 1688.40],
  ["TopMetal1", 823.80, 75.60],
  ["TopMetal1", 823.80, 176.40],
  ["TopMetal1", 823.80, 277.20],
  ["TopMetal1", 823.80, 378.00],
  ["TopMetal1", 823.80, 478.80],
  ["TopMetal1", 823.80, 579.60],
  ["TopMetal1", 823.80, 680.40],
  ["TopMetal1", 823.80, 781.20],
  ["TopMetal1", 823.80, 882.00],
  ["TopMetal1", 823.80, 982.80],
  ["TopMetal1", 823.80, 1083.60],
  ["TopMetal1", 823.80, 1184.40],
  ["TopMetal1", 823.80, 1285.20],
  ["TopMetal1", 823.80, 1386.00],
  ["TopMetal1", 823.80, 1486.80],
  ["TopMetal1", 823.80, 1587.60],
  ["TopMetal1", 823.80, 1688.40],
  ["TopMetal1", 874.20, 75.60],
  ["TopMetal1", 874.20, 176.40],
  ["TopMetal1", 874.20, 277.20],
  ["TopMetal1", 874.20, 378.00],
  ["TopMetal1", 874.20, 478.80],
  ["TopMetal1", 874.20, 579.60],
  ["TopMetal1", 874.20, 680.40],
  ["TopMetal1", 874.20, 781.20],
  ["TopMetal1", 874.20, 882.00],
  ["TopMetal1", 874.20, 982.80],
  ["TopMetal1", 874.20, 1083.60],
  ["TopMetal1", 874.20, 1184.40],
  ["TopMetal1", 874.20, 1285.20],
  ["TopMetal1", 874.20, 1386.00],
  ["TopMetal1", 874.20, 1486.80],
  ["TopMetal1", 874.20, 1587.60],
  ["TopMetal1", 874.20, 1688.40],
  ["TopMetal1", 924.60, 75.60],
  ["TopMetal1", 924.60, 176.40],
  ["TopMetal1", 924.60, 277.20],
  ["TopMetal1", 924.60, 378.00],
  ["TopMetal1", 924.60, 478.80],
  ["TopMetal1", 924.60, 579.60],
  ["TopMetal1", 924.60, 680.40],
  ["TopMetal1", 924.60, 781.20],
  ["TopMetal1", 924.60, 882.00],
  ["TopMetal1", 924.60, 982.80],
  ["TopMetal1", 924.60, 1083.60],
  ["TopMetal1", 924.60, 1184.40],
  ["TopMetal1", 924.60, 1285.20],
  ["TopMetal1", 924.60, 1386.00],
  ["TopMetal1", 924.60, 1486.80],
  ["TopMetal1", 924.60, 1587.60],
  ["TopMetal1", 924.60, 1688.40],
  ["TopMetal1", 975.00, 75.60],
  ["TopMetal1", 975.00, 176.40],
  ["TopMetal1", 975.00, 277.20],
  ["TopMetal1", 975.00, 378.00],
  ["TopMetal1", 975.00, 478.80],
  ["TopMetal1", 975.00, 579.60],
  ["TopMetal1", 975.00, 680.40],
  ["TopMetal1", 975.00, 781.20],
  ["TopMetal1", 975.00, 882.00],
  ["TopMetal1", 975.00, 982.80],
  ["TopMetal1", 975.00, 1083.60],
  ["TopMetal1", 975.00, 1184.40],
  ["TopMetal1", 975.00, 1285.20],
  ["TopMetal1", 975.00, 1386.00],
  ["TopMetal1", 975.00, 1486.80],
  ["TopMetal1", 975.00, 1587.60],
  ["TopMetal1", 975.00, 1688.40],
  ["TopMetal1", 1025.40, 75.60],
  ["TopMetal1", 1025.40, 176.40],
  ["TopMetal1", 1025.40, 277.20],
  ["TopMetal1", 1025.40, 378.00],
  ["TopMetal1", 1025.40, 478.80],
  ["TopMetal1", 1025.40, 579.60],
  ["TopMetal1", 1025.40, 680.40],
  ["TopMetal1", 1025.40, 781.20],
  ["TopMetal1", 1025.40, 882.00],
  ["TopMetal1", 1075.80, 75.60],
  ["TopMetal1", 1075.80, 176.40],
  ["TopMetal1", 1075.80, 277.20],
  ["TopMetal1", 1075.80, 378.00],
  ["TopMetal1", 1075.80, 478.80],
  ["TopMetal1", 1075.80, 579.60],
  ["TopMetal1", 1075.80, 680.40],
  ["TopMetal1", 1075.80, 781.20],
  ["TopMetal1", 1075.80, 882.00],
  ["TopMetal1", 1126.20, 75.60],
  ["TopMetal1", 1126.20, 176.40],
  ["TopMetal1", 1126.20, 277.20],
  ["TopMetal1", 1126.20, 378.00],
  ["TopMetal1", 1126.20, 478.80],
  ["TopMetal1", 1126.20, 579.60],
  ["TopMetal1", 1126.20, 680.40],
  ["TopMetal1", 1126.20, 781.20],
  ["TopMetal1", 1126.20, 882.00],
  ["TopMetal1", 1176.60, 75.60],
  ["TopMetal1", 1176.60, 176.40],
  ["TopMetal1", 1176.60, 277.20],
  ["TopMetal1", 1176.60, 378.00],
  ["TopMetal1", 1176.60, 478.80],
  ["TopMetal1", 1176.60, 579.60],
  ["TopMetal1", 1176.60, 680.40],
  ["TopMetal1", 1176.60, 781.20],
  ["TopMetal1", 1176.60, 882.00],
  ["TopMetal1", 1227.00, 75.60],
  ["TopMetal1", 1227.00, 176.40],
  ["TopMetal1", 1227.00, 277.20],
  ["TopMetal1", 1227.00, 378.00],
  ["TopMetal1", 1227.00, 478.80],
  ["TopMetal1", 1227.00, 579.60],
  ["TopMetal1", 1227.00, 680.40],
  ["TopMetal1", 1227.00, 781.20],
  ["TopMetal1", 1227.00, 882.00],
  ["TopMetal1", 1277.40, 75.60],
  ["TopMetal1", 1277.40, 176.40],
  ["TopMetal1", 1277.40, 277.20],
  ["TopMetal1", 1277.40, 378.00],
  ["TopMetal1", 1277.40, 478.80],
  ["TopMetal1", 1277.40, 579.60],
  ["TopMetal1", 1277.40, 680.40],
  ["TopMetal1", 1277.40, 781.20],
  ["TopMetal1", 1277.40, 882.00],
  ["TopMetal1", 1327.80, 75.60],
  ["TopMetal1", 1327.80, 176.40],
  ["TopMetal1", 1327.80, 277.20],
  ["TopMetal1", 1327.80, 378.00],
  ["TopMetal1", 1327.80, 478.80],
  ["TopMetal1", 1327.80, 579.60],
  ["TopMetal1", 1327.80, 680.40],
  ["TopMetal1", 1327.80, 781.20],
  ["TopMetal1", 1327.80, 882.00],
  ["TopMetal1", 1378.20, 75.60],
  ["TopMetal1", 1378.20, 176.40],
  ["TopMetal1", 1378.20, 277.20],
  ["TopMetal1", 1378.20, 378.00],
  ["TopMetal1", 1378.20, 478.80],
  ["TopMetal1", 1378.20, 579.60],
  ["TopMetal1", 1378.20, 680.40],
  ["TopMetal1", 1378.20, 781.20],
  ["TopMetal1", 1378.20, 882.00],
  ["TopMetal1", 1428.60, 75.60],
  ["TopMetal1", 1428.60, 176.40],
  ["TopMetal1", 1428.60, 277.20],
  ["TopMetal1", 1428.60, 378.00],
  ["TopMetal1", 1428.60, 478.80],
  ["TopMetal1", 1428.60, 579.60],
  ["TopMetal1", 1428.60, 680.40],
  ["TopMetal1", 1428.60, 781.20],
  ["TopMetal1", 1428.60, 882.00],
  ["TopMetal1", 1479.00, 75.60],
  ["TopMetal1", 1479.00, 176.40],
  ["TopMetal1", 1479.00, 277.20],
  ["TopMetal1", 1479.00, 378.00],
  ["TopMetal1", 1479.00, 478.80],
  ["TopMetal1", 1479.00, 579.60],
  ["TopMetal1", 1479.00, 680.40],
  ["TopMetal1", 1479.00, 781.20],
  ["TopMetal1", 1479.00, 882.00],
  ["TopMetal1", 1529.40, 75.60],
  ["TopMetal1", 1529.40, 176.40],
  ["TopMetal1", 1529.40, 277.20],
  ["TopMetal1", 1529.40, 378.00],
  ["TopMetal1", 1529.40, 478.80],
  ["TopMetal1", 1529.40, 579.60],
  ["TopMetal1", 1529.40, 680.40],
  ["TopMetal1", 1529.40, 781.20],
  ["TopMetal1", 1529.40, 882.00],
  ["TopMetal1", 1579.80, 75.60],
  ["TopMetal1", 1579.80, 176.40],
  ["TopMetal1", 1579.80, 277.20],
  ["TopMetal1", 1579.80, 378.00],
  ["TopMetal1", 1579.80, 478.80],
  ["TopMetal1", 1579.80, 579.60],
  ["TopMetal1", 1579.80, 680.40],
  ["TopMetal1", 1579.80, 781.20],
  ["TopMetal1", 1579.80, 882.00],
  ["TopMetal1", 1630.20, 75.60],
  ["TopMetal1", 1630.20, 176.40],
  ["TopMetal1", 1630.20, 277.20],
  ["TopMetal1", 1630.20, 378.00],
  ["TopMetal1", 1630.20, 478.80],
  ["TopMetal1", 1630.20, 579.60],
  ["TopMetal1", 1630.20, 680.40],
  ["TopMetal1", 1630.20, 781.20],
  ["TopMetal1", 1630.20, 882.00],
  ["TopMetal1", 1680.60, 75.60],
  ["TopMetal1", 1680.60, 176.40],
  ["TopMetal1", 1680.60, 277.20],
  ["TopMetal1", 1680.60, 378.00],
  ["TopMetal1", 1680.60, 478.80],
  ["TopMetal1", 1680.60, 579.60],
  ["TopMetal1", 1680.60, 680.40],
  ["TopMetal1", 1680.60, 781.20],
  ["TopMetal1", 1680.60, 882.00],
]
