# Compact derivative: revision 1 laid out again in a rectangle, at the base's
# clocks. Read by the Makefile and by the layout flow.

# Sources, benches and netlist of revision 1, the patched copies that ECO 1
# makes (make eco1-sources first)
FILELIST = $(BUILD)/eco1/src/rtl/files.f
SYNTH_DIR = $(BUILD)/eco1/synth
RTL_PATCH = eco/eco1/rtl.patch
BENCH_SOURCE = $(BUILD)/eco1/src/tb/khoper_eq_tb.sv
POWER_UP_BENCH = $(BUILD)/eco1/src/tests/reset/power_up_tb.sv

# Sign-off: the frozen check holds the ports to the base's routed DEF, and
# the floorplan check must find revision 1's two new flops on a scan chain
FROZEN_START = $(BASE_DEF)
export CHECK_SCAN_NAMED = *u_regs.int_status?5?* *u_regs.int_mask?5?*

# Rectangle at 65% starting utilization, with no notch
OUTLINE_FILE = $(FLOW_DIR)outline_compact.mk
OUTLINE_ARGS = --shape rectangle --width $(COMPACT_WIDTH)
include $(OUTLINE_FILE)
undefine NOTCH_X
undefine NOTCH_Y
unexport NOTCH_X NOTCH_Y
export UTILISATION = $(COMPACT_UTILISATION)

# The soft-bit columns stand flush with the core's west and east edges, where
# a halo would only cost width
export SOFTBIT_EDGE = 0

# Spare lattice, with points along the sample port's fence too. That fence
# stands against the north edge beside the second burst buffer's halo, and
# the capture registers in the pocket between them lay 111 um from a whole
# cluster.
export SPARE_PITCH = $(COMPACT_SPARE_PITCH)
export SPARE_EDGE_FENCES = lane0 lane1 sample_port

# Placement: the logic fills about two thirds of the area that the macros,
# halos and channels leave, against under half in the L
export PLACE_DENSITY = 0.72

# Setup repair after the tree and at global route keeps 0.45 ns in hand. The
# flow's own estimate read the routed layout at +0.28 ns, where the sign-off,
# with its wire corners and neighbours' coupling, found the register bank's
# read mux 0.119 ns short (weak gates on long wires).
export SETUP_SLACK_MARGIN = 0.45

# Repair buffers of the global-route stage on a fenced path join its region,
# as in the 156 MHz grade
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_post.tcl
