# 512-word soft-bit derivative: revision 1 with the soft-bit store in two
# 2P 512x32 macros, laid out in its own rectangle at the base's clocks. Read
# by the Makefile and by the layout flow.

# Sources: revision 1's patched copies (make eco1-sources), with the 512-word
# wrapper in place of the 256-word one and KHOPER_SB512 defined. make
# derivative-sources writes the source list and the design description.
export RTL_DEFINES = KHOPER_SB512
export RTL_EXTRA = softbit_pair.sv
RTL_SWAP = softbit_buf.sv=softbit_pair.sv
FILELIST = $(BUILD)/khoper_eq_sb512/files.f
SYNTH_DIR = $(BUILD)/khoper_eq_sb512/synth
RTL_PATCH = eco/eco1/rtl.patch
BENCH_SOURCE = $(BUILD)/eco1/src/tb/khoper_eq_tb.sv
POWER_UP_BENCH = $(BUILD)/eco1/src/tests/reset/power_up_tb.sv
GATE_DUTY_LIMITS = tests/gates/duty_limits_sb512.txt

# Kit memories: the two burst buffers and the two soft-bit macros
MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAMS = $(MACROS)

# Sign-off: the frozen check holds the ports to the base's routed DEF, and
# the floorplan check must find revision 1's two new flops on a scan chain.
# Its negative run moves the east soft-bit macro into the gap, lays a soft
# blockage there and adds a third macro.
FROZEN_START = $(BASE_DEF)
export CHECK_SCAN_NAMED = *u_regs.int_status?5?* *u_regs.int_mask?5?*
BROKEN_MACRO_RULES = macros.count: macros.sb1: macros.row: keepout.channels:

# Rectangle at 65% starting utilization, with no notch
OUTLINE_FILE = $(FLOW_DIR)outline_sb512.mk
OUTLINE_ARGS = --shape rectangle --width $(SB512_WIDTH)
include $(OUTLINE_FILE)
undefine NOTCH_X
undefine NOTCH_Y
unexport NOTCH_X NOTCH_Y
export UTILISATION = $(SB512_UTILISATION)

# The soft-bit macros stand flush with the core's west and east edges
export SOFTBIT_EDGE = 0

# The density table takes the rectangle as an L whose notch is the die's
# upper right corner, which has no area
DENSITY = $(BUILD)/khoper_eq_sb512/density
DENSITY_NOTCH = $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA))

# Spare lattice as in the compact derivative, with points along the sample
# port's fence
export SPARE_PITCH = $(SB512_SPARE_PITCH)
export SPARE_EDGE_FENCES = lane0 lane1 sample_port

# Placement
export PLACE_DENSITY = 0.72

# Estimates at the sign-off's wire corners, and a setup margin that covers
# 99% of the remaining difference on the compact's 200 worst core endpoints
# (run compact-correlation). The routed readings scale the extracted
# capacitance by the same factors as layer_rc.tcl.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)layer_rc.tcl
export WIRE_CORNER_SCALES = slow:1.12 fast:0.88
export SETUP_SLACK_MARGIN = 0.35

# Core clock tree (the design plan's clock tree of the 512-word derivative).
# After the tree is built, fenced leaf cells join their fence, late gates move
# along the trunk, and early branches, then early leaf nets, get buffers
# until every register ends within the window below the target, a quantile
# of the branches' latest arrivals. The SRAM clock pins aim 0.15 ns
# before the registers' window.
export CTS_ESTIMATE_RULES = 1
export CTS_TREE_SLEW = 0.1
export CTS_BALANCE_CLOCK = clk_core
export CTS_BALANCE_QUANTILE = 0.95
export CTS_BALANCE_WINDOW = 0.10
export CTS_BALANCE_TOLERANCE = 0.04
export CTS_BALANCE_CELL = sg13g2_buf_1
export CTS_BALANCE_LEAF_CELL = sg13g2_buf_4
export CTS_BALANCE_REACH = 300
export CTS_BALANCE_WIRE_DELAY = 0.0003
export CTS_BALANCE_ROUNDS = 10
export CTS_BALANCE_FINE_BAND = 0.01
export CTS_BALANCE_FINE_PASSES = 12
export CTS_BALANCE_DUTIES = $(FLOW_DIR)../tests/gates/duty_limits_sb512.txt

# Skew trim on the routed layout (flow/route_trim.tcl): the leaf cells, or
# the balancing buffers ahead of them, within 0.02 ns of the latest register
# get the next drive up, and those within 0.02 ns of the earliest the next
# drive down, where hold has 0.13 ns
export POST_DETAIL_ROUTE_TCL = $(if $(filter 1,$(ROUTE_TRIM)),$(FLOW_DIR)route_trim.tcl)
export ROUTE_TRIM_BAND = 0.01
export ROUTE_TRIM_ROUNDS = 20
export ROUTE_TRIM_LEAVES = 6
export ROUTE_TRIM_HOLD_MARGIN = 0.13

# The sign-off scripts hold the routed clock skew to the plan's 0.2 ns, and
# see that check fail on a table with one late register
CLOCK_SKEW_LIMIT = 0.2
LEVEL_SIGNOFF_SCRIPTS = clock-skew-negative

# Hold repair to 0.13 ns: with the balanced tree the sign-off read +0.069 ns
# at the fast corner in scan mode, from scan_in[4] to its chain's first flop,
# where the flow's margin of 0.1 ns had seen it met
export HOLD_SLACK_MARGIN = 0.13

# Repair buffers of the global-route stage on a fenced path join its region
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_post.tcl
