# Layout settings of khoper_eq, by stage of the flow

export DESIGN_NAME = khoper_eq
export DESIGN_NICKNAME = khoper_eq
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)plan.mk
include $(FLOW_DIR)outline.mk
include $(FLOW_DIR)clock_tree.mk

# Views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)rows.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Placement. Timing-driven global placement is kept on, because the scan
# flops are in before it and the chains are stitched after it by script.
export PLACE_DENSITY = 0.60
export TERM_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)region_buffers.tcl

# Clock tree, with the sizes of clock_tree.mk. Each clock gate is first
# moved to its registers.
export PRE_CTS_TCL = $(FLOW_DIR)cts_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Setup repair aims 0.45 ns above the flow's estimate, as the compact
# derivative does (run compact-correlation). With none, the sign-off read
# -0.087 ns on the register bank's read data (u_regs.addr to bus_rdata)
# where the flow read more than +0.26 ns, and ECO 1's taps made it -0.142 ns.
export SETUP_SLACK_MARGIN = 0.45

# Routing. The kit's decap cells break Metal1 rule M1.b, so the rows are
# filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# A speed grade other than the base adds its own settings
ifneq ($(filter-out base,$(SPEED_GRADE)),)
include $(FLOW_DIR)grade_$(SPEED_GRADE).mk
endif

# So does a derivative
ifneq ($(filter-out none,$(DERIVATIVE)),)
include $(FLOW_DIR)derivative_$(DERIVATIVE).mk
endif
